Sign-off run 06: the closure layout
===================================

Run 06 is the whole sign-off of layout 10 at commit 8c34b7d: the RTL with
aged batches and the two-step round-robin (ef5d7be), chains ordered by clock
leaf, memory clocks fed at tree depth 2, hold margin 8 ps, placement at 58%
density, the overflow stop and the post-route ECO stage (which found nothing
to repair). It ran with ``--record`` and rewrote ``runs/signoff.csv``; a
second run of the bench check alone with ``--record`` then added the figures
of ``single_port_rate``, which was added to the bench after run 06 began.

::

   SIGNOFF PASS lyrebird_sch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  goals        5 of 5 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1425 s
           note: the deck ran on 39 of the die's 192 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1779 s

The run took 29 minutes 49 seconds at ``-j 4``, with CI running beside it for
the first 7 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04 (layout 07)
     - Run 06 (layout 10)
   * - Setup WNS, func, SS / TT / FF
     - +163.7 / +366.3 / +415.1 ps
     - +157.1 / +383.6 / +428.7 ps
   * - Setup WNS, shift and capture, SS / TT / FF
     - +805.6 / +940.7 / +1016.1 ps
     - +835.0 / +957.5 / +1023.4 ps
   * - Hold WNS, every mode, SS / TT / FF
     - +21.4 / +11.5 / +2.6 ps
     - +21.4 / +10.5 / +6.3 ps
   * - Placed cells, cell area, utilisation
     - 52,735, 8,175.6 um2, 62.2 %
     - 49,260, 7,927.9 um2, 60.6 %
   * - Synthesised cells (sign-off's count), registers
     - 43,935, 10,726
     - 43,835, 10,735
   * - Wire length
     - 324,466 um
     - 343,237 um
   * - Power (workload, TT), static IR drop
     - 55.98 mW, 1.87 %
     - 56.20 mW, 1.87 % (13.1 mV)
   * - Coverage, lines and branches
     - 98.9 %, 97.5 %
     - 99.9 %, 98.9 %
   * - Mutants caught, all and control
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20
   * - DRC windows checked
     - 36 of 176
     - 39 of 192

The new goal on hold slack (at least 6 ps) passed with 6.3 ps at FF, and the
outline goal with the frozen 16,882 um2. Wire length grew 6 %, mostly from
the chains ordered by clock leaf. The six surviving mutants were those of run
04; the bench of this run did not yet hold ``single_port_rate``, which
catches the enqueue conflict mutant on a copy of the RTL.

Not judged here: the memories' timing rests on a typical-only view derated by
10 %, and their power on their Liberty and the stated 1.5 mW, so both are
estimates. The project's own checks ran in the release run.
