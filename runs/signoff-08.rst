Sign-off 08: release 1.2 candidate, with the record
====================================================

The whole sign-off ran with ``--record`` on the database of layout 12
(commit eb1e9a1): the release 1.1 netlist with 36 spare groups and every
port buffer at its pin. It took 24 minutes with ``-j 4``::

   SIGNOFF PASS lyrebird_sch: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` wrote 38 figures to ``runs/signoff.csv``. The ``[frozen]`` table
compared the layout with release 1.0's outline, rows and pins
(``signoff/release-1.0.def``): 0 changes to ports, pins, pin order and
outline. The goals passed: power 22.281 mW (at most 30), hold 7.4 ps (at
least 6), die 16,882 um2 (at most 16,883) and the three bench goals. No
check needed an entry for the spare cells: ``structure`` listed only the two
unread inputs, and ``equiv``, ``rtl``, ``lvs`` and ``gatesim`` passed with
the spare flops and open outputs in the netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (signoff-07)
     - Sign-off 08
   * - Power (mW)
     - 22.28
     - 22.28
   * - Sequential, clock, leakage (mW)
     - 4.32, 2.15, not read
     - 4.40, 2.08, 1.11
   * - IR drop
     - 0.61 % (4.2 mV)
     - 0.61 % (4.2 mV)
   * - Setup at SS, TT, FF in func (ps)
     - +180.1, +365.3, +413.5
     - +188.9, +363.6, +413.4 (first written as +430.7, +497.3)
   * - Setup at SS, TT, FF in shift and capture (ps)
     - +788.2, +925.6, +1000.1
     - +841.1, +959.2, +1023.3
   * - Hold at SS, TT, FF, every mode (ps)
     - +26.8, +14.4, +7.7
     - +24.1, +14.5, +7.4
   * - ``sch_clk`` insertion at SS (mean), skew (ps)
     - 225.1, 54.8
     - 226.5, 42.5
   * - Placed cells, utilisation
     - 50,024, 60.8 %
     - 51,246 (50,532 without the 714 spares), 61.7 %
   * - Cell area (um2)
     - 7,950.8
     - 8,100.6
   * - Synthesised cells (sign-off count), registers
     - 44,946, 10,735
     - 44,946, 10,735
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - Lines and branches covered
     - 99.9 %, 98.9 %
     - 99.9 %, 98.9 %
   * - DRC: violations in the 39 of 192 windows, stock markers
     - 0, 26,523 in 14 rules
     - 0, 27,521 in 14 rules

The worst hold, as in release 1.0, is ``scan_in[15]`` in functional mode
under the scan-port budget. The worst setup at TT and FF moved to the
request inputs (``cpu_req_valid`` to ``u_cpu_ingress.port_desc[10]``), since
the input buffers now stand at the pins. Not run here: the project's own
checks, the hand-off views and the model, which the release run covers.
