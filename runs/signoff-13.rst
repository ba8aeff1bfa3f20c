Sign-off 13: release 3.2's layout and its sign-off
==================================================

Release 3.2 carries the second fix of run record "Reset order 01" (commit
b296ed3) and ID 0x0000_1320 on release 3.1's outline, with global routing
keeping a fifth of M4 back and the routed ECO padding hold to 11 ps (run
record "Sign-off 12"). It was built with ``make signoff
SIGNOFF_MODE=--record`` at commit 86b9bd9, 8 layout threads and ``-j 4``;
the working tree then held only uncommitted documents and run records.

Layout
------

Global routing ended with no overflow after repair (tightest area 121 % at
(53.6, 95.8) um) and detailed routing with 0 violations. Before the ECO the
flow read hold +4.0 ps at the fast corner; the ECO added 77 hold cells,
routed them with 0 violations, and the flow then read setup +51.2 ps and
hold +25.6 ps at the slow corner, +162.6 and +10.7 ps at the fast one.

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
(release 2.0's analysis). Line coverage 99.90 %, branch coverage 98.73 %,
mutants caught 93.3 % (control draw 90.0 %).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1 (signoff-10)
     - Release 3.2 (this run)
   * - Setup at SS, ``func`` (outputs), ``shift``
     - +33.4 (+114.3), +461.1 ps
     - +58.0 (+108.1), +485.9 ps
   * - Worst setup path at SS in ``func``
     - into a memory
     - ``g_memory[2].u_queue.read_address[5]`` to
       ``g_memory[7].u_queue.count[11]``
   * - Hold at SS, TT, FF
     - +21.1, +12.8, +7.8 ps
     - +25.4, +15.1, +8.6 ps (goal at FF at least 6 ps)
   * - Hold cells (``scripts/hold_buffers.tcl``)
     - 473 (65 on memory inputs, 49 on scan links)
     - 425 (88 on memory inputs, 89 on scan links)
   * - Placed cells, synthesised cells, registers
     - 49,150, 44,333, 10,821
     - 49,153, 44,418, 10,822
   * - Standard cell area, utilisation
     - 7,984.6 um\ :sup:`2`, 69.0 %
     - 7,963.8 um\ :sup:`2`, 68.8 %
   * - Power on the workload at TT
     - 25.33 mW
     - 25.17 mW (15.07 mW in the memories)
   * - Static IR drop, VDD and VSS
     - 0.58 %, 0.59 % (4.2 mV)
     - 0.59 %, 0.60 % (4.21 mV)
   * - Sign-off's mean clock arrival at SS, ``sch_clk`` and ``cfg_clk``
     - 204.7, 129.2 ps
     - 199.2, 140.0 ps
   * - DRC
     - 0 violations, 26,415 stock markers
     - 0 violations, 26,460 stock markers
   * - Wire length
     - 352,976 um
     - 345,987 um

The hold at FF is on memory 4's read address input, the path class that
missed the goal in run ``signoff-12``; at SS and TT it is the scan link from
``scan_in[4]``.

Own steps
---------

``make signoff`` ran its 16 steps and all passed: the views (every SDC
figure within 1.0 ps of the source's, every model arc within 2.0 ps of the
routed block) and their bad cases, the clock insertion table, the scan
flush (16 chains over 10,816 flops), the four-state reset check on RTL and
netlist, the four-state reset order check on the RTL (80 points), the
memory clock probe, the SLVT share (7.1 %, 3,474 of 49,161), the floorplan
check on the placed and the routed DEF, the withdrawn memory, the Murphi
models, the spare check (534 of 534 spares on tie nets within M2 and M3)
and the port buffers. The views' mean register arrival at SS is 199.05 ps
on ``sch_clk`` and 140.54 ps on ``cfg_clk``.
