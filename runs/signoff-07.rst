Sign-off 07: release 1.1 candidate, with the record
====================================================

The whole sign-off ran with ``--record`` on the database of layout 11
(commit 4a9b1ec): memory clock gates, the queue room rule, clock gates on the
open rows and order tables, ICGx5 on the memory pins, the M6 reserve of a
fifth, a BUFx12 tree. It took 31 minutes with ``-j 4``::

   SIGNOFF PASS lyrebird_sch: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` wrote 38 figures to ``runs/signoff.csv``. The ``[frozen]`` table
compared the layout with release 1.0's outline, rows and pins
(``signoff/release-1.0.def``): 0 changes to ports, pins, pin order and
outline. The goals passed: power 22.275 mW (at most 30), hold 7.7 ps (at
least 6), die 16,882 um2 (at most 16,883) and the three bench goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff-06)
     - Sign-off 07
   * - Power (mW)
     - 56.20
     - 22.28
   * - Macro power, with the stated 1.5 mW each (mW)
     - 47.49
     - 14.71
   * - Sequential, clock (mW)
     - 5.03, 2.63
     - 4.32, 2.15
   * - IR drop
     - 1.87 % (13.1 mV)
     - 0.61 % (4.2 mV)
   * - Setup at SS, TT, FF in func (ps)
     - +157.1, +383.6, +428.7
     - +180.1, +365.3, +413.5
   * - Setup at SS, TT, FF in shift and capture (ps)
     - +835.0, +957.5, +1023.4
     - +788.2, +925.6, +1000.1
   * - Hold at SS, TT, FF, every mode (ps)
     - +21.4, +10.5, +6.3
     - +26.8, +14.4, +7.7
   * - ``sch_clk`` insertion at SS (mean), skew (ps)
     - 222.2, not read
     - 225.1, 54.8
   * - Placed cells, utilisation
     - 49,260, 60.6 %
     - 50,024, 60.8 %
   * - Synthesised cells (sign-off count), registers
     - 43,835, 10,735
     - 44,946, 10,735
   * - Mutants caught, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 19 of 20
   * - Lines and branches covered
     - 99.9 %, 98.9 %
     - 99.9 %, 98.9 %
   * - DRC: violations in the 39 of 192 windows, stock markers
     - 0, 26,264 in 15 rules
     - 0, 26,523 in 14 rules

The three mutant survivors are among the five listed in
``doc/verification.rst``. The DRC deck again ran on 39 of the die's 192
windows; the stock markers lie in rules that stock blocks break too, which
sign-off does not judge. Not run here: the project's own checks, the
hand-off views and the model, which the release run covers.
