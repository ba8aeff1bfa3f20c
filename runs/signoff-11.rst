Sign-off 11: the layout of release 3.2's first fix
==================================================

This layout carries the first fix of run record "Reset order 01" (commit
70ea28d) and ID 0x0000_1320 on release 3.1's outline, with the bench held at
its form that reads that ID. It was built with ``make signoff
SIGNOFF_MODE=--record`` at commit 9f52758, 8 layout threads and ``-j 4``;
synthesis and layout took under two minutes, the whole run 38 minutes. It
signed off, but the review of that RTL then found a stale restart answer
(DR-98), so the layout was not released; release 3.2 is the layout of run
``signoff-12``.

A first start with ``SIGNOFF_MODE="--release --record"`` stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the figures were recorded in this run, and a release-mode run compares
with them.

Layout
------

Global routing ended with no overflow after repair, and detailed routing
with 0 violations after six iterations (4,079, 825, 395, 256, 116, 0). The
scripted ECO found two hold endpoints at the fast corner, added three
buffers and routed them clean. The flow's own final timing: setup +40.61 ps
at the slow corner and +162.21 ps at the fast one, hold +22.14 and
+7.36 ps.

Sign-off
--------

::

    SIGNOFF PASS lyrebird_sch: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  crossings    9 of 9 items passed
    PASS  slack        63 of 63 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed
    N/A   record       43 figures were written to runs/signoff.csv, not compared

``signoff/pending`` is empty. The mutant survivors are 8, 10, 98 and 110 of
the default draw, the four explained in the verification plan's open points
(release 2.0's analysis); the draw of this RTL holds no mutant of the restart
exchange. Line coverage 99.90 %, branch coverage 98.73 %, mutants caught
93.3 % (control draw 90.0 %).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1 (signoff-10)
     - Release 3.2 (this run)
   * - Setup at SS, ``func`` (outputs), ``shift``
     - +33.4 (+114.3), +461.1 ps
     - +42.0 (+93.4), +509.0 ps
   * - Worst setup path at SS in ``func``
     - into a memory
     - ``u_arbiter.grant_bl32`` to ``u_arbiter.read_zero[0]``
   * - Hold at SS, TT, FF
     - +21.1, +12.8, +7.8 ps
     - +22.0, +11.7, +6.0 ps (goal at least 6 ps)
   * - Hold cells (``scripts/hold_buffers.tcl``)
     - 473 (65 on memory inputs, 49 on scan links)
     - 291 (9 on memory inputs, 34 on scan links)
   * - Placed cells, synthesised cells, registers
     - 49,150, 44,333, 10,821
     - 48,997, 44,395, 10,822
   * - Standard cell area, utilisation
     - 7,984.6 um\ :sup:`2`, 69.0 %
     - 7,966.8 um\ :sup:`2`, 68.9 %
   * - Power on the workload at TT
     - 25.33 mW
     - 25.39 mW (15.07 mW in the memories)
   * - Static IR drop, VDD and VSS
     - 0.58 %, 0.59 % (4.2 mV)
     - 0.59 %, 0.61 % (4.24 mV)
   * - Sign-off's mean clock arrival at SS, ``sch_clk`` and ``cfg_clk``
     - 204.7, 129.2 ps
     - 210.1, 144.6 ps
   * - DRC
     - 0 violations, 26,415 stock markers
     - 0 violations, 26,048 stock markers
   * - Wire length
     - 352,976 um
     - 341,668 um

The hold margin at FF, +6.0 ps, is the block's goal for chip-level timing
(at least 6 ps) with 0.03 ps to spare; the worst path is the scan link
``scan_in[9]`` to ``u_gpu_mapper.mapped_entry[60]``.

Own steps
---------

``make signoff`` ran its 16 steps and all passed: the views (every SDC
figure within 1.0 ps of the source's, every model arc within 2.0 ps of the
routed block) and their bad cases, the clock insertion table, the scan
flush (16 chains over 10,816 flops), the four-state reset check on RTL and
netlist, the four-state reset order check on the RTL (40 points), the
memory clock probe, the SLVT share (5.4 %, 2,627 of 49,005), the floorplan
check on the placed and the routed DEF, the withdrawn memory, the Murphi
models, the spare check (534 of 534 spares on tie nets within M2 and M3,
which release 3.1 failed on one tie net that reached M4) and the port
buffers. The views' mean register arrival at SS is 209.7 ps on ``sch_clk``
and 144.1 ps on ``cfg_clk``.

Not run: DRC draws with other seeds on this stream, unless the run table
lists them.
