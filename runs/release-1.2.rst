Release 1.2
===========

Release 1.2 is commit e0ab76e, a drop-in replacement for release 1.1
(f569f2a) with spare cells in the base layers and every port buffer at its
pin. We cloned the repository at that commit into an empty folder beside the
locked limits, with ``build/`` a link to an empty cache folder, and ran::

    make signoff SIGNOFF_MODE=--release

which rebuilt the memory views, the synthesis netlist and the layout to GDS
(post-route ECO included), ran the whole sign-off in release mode, wrote and
checked the hand-off views, and ran every check of our own that ``make
signoff`` holds. It took 27 minutes 41 seconds. The synthesised netlist, the final
netlist, the final DEF and the GDS were byte for byte those of layout 12, on
which sign-off run 08 recorded ``runs/signoff.csv``.

::

    SIGNOFF PASS lyrebird_sch: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       40 of 40 items passed, 0 s
    signoff: views failed
    signoff: 11 passed, 1 failed

The sign-off command passed in release mode, with the record, the comparison
with release 1.0 (``[frozen]``) and the goals. One check of our own failed,
as in release 1.1: the timing models' hold arc of ``cpu_req_valid`` lies
3.09 ps (TT) and 2.35 ps (FF) above the routed block's, against a tolerance
of 2 ps, and 1.73 ps at SS. The model is the pessimistic side; every other
arc is within 0.51 ps. The item stands in ``signoff/pending``, and release
1.2 is therefore not signed off in full.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - build (``make kit synth final``)
     - passed; the ECO stage added 5 hold buffers and resized one cell, with
       the dont-use list, so no barred cell is in the layout (release 1.1's
       layout holds one ``HB2xp67`` from its ECO, which ran without it)
   * - signoff (release mode)
     - ``SIGNOFF PASS``, 30 checks, the record, ``frozen`` and the goals
       included
   * - views
     - failed on one arc, see above; hand-off SDCs within 1.0 ps of the
       source constraints in every mode, corner and capture clock (largest
       0.39 ps, hold in func at FF); abstract matches the routed DEF (316
       pins); all views written
   * - scan flush
     - passed, 16 chains over 10,731 flops, 92 spare flops off the chains
   * - four-state reset check
     - passed on the RTL and the final netlist
   * - memory clock probe
     - passed in all twelve runs
   * - SLVT share
     - 472 of 51,254 instances (0.92 %; 0.93 % without the spares)
   * - floorplan and scan check
     - 0 failures, 131 items
   * - withdrawn memory
     - 0 instances in the synthesised netlist, the placed and the final DEF
   * - model
     - ordering, ordering with drain, and issue models pass
   * - spare cells (``make spares-check``)
     - 0 failures: 36 groups, 714 cells, 88.0 um2, every bound met
   * - port buffers (``make port-buffers-check``)
     - 0 failures: every buffer within 4.56 um of its pin (bound 6)

The run was repeated from a clean checkout of cbb346f, which adds only
records, documents, comments and the DRC draws to e0ab76e: the same verdict
(``SIGNOFF PASS``, 30 checks; 11 of 12 steps, the views failing on the same
arc), and a DEF, netlist and GDS identical to e0ab76e's, in 30 minutes. CI
on the same commit (``.ci/run``, empty home folder, clean clone) gave 10
passed, 0 failed in 6 minutes 10 seconds. Later commits change documents and
records only.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Power on the workload, TT (goal: at most 30 mW)
     - 22.28 mW
     - 22.28 mW
   * - Static IR drop; left to the chip grid
     - 0.61 % (4.2 mV); 1.39 %
     - 0.61 % (4.2 mV); 1.39 %
   * - Setup WNS, func, SS / TT / FF
     - +180.1 / +365.3 / +413.5 ps
     - +188.9 / +363.6 / +413.4 ps (first written as +430.7 / +497.3)
   * - Setup WNS, shift and capture, SS / TT / FF
     - +788.2 / +925.6 / +1000.1 ps
     - +841.1 / +959.2 / +1023.3 ps
   * - Hold WNS, every mode, SS / TT / FF (goal at FF: 6 ps)
     - +26.8 / +14.4 / +7.7 ps
     - +24.1 / +14.5 / +7.4 ps
   * - Placed cells, utilisation
     - 50,024, 60.8 %
     - 51,246 (50,532 without the spares), 61.7 %
   * - Cell area
     - 7,950.8 um2
     - 8,100.6 um2, of which 88.0 um2 spares
   * - Die (goal: at most 16,883 um2)
     - 16,882 um2
     - 16,882 um2, ports, pins, pin order and outline unchanged
   * - Synthesised cells, registers
     - 45,013, 10,735
     - 45,013, 10,735
   * - SLVT share
     - 0.9 % (463 of 50,032)
     - 0.92 % (472 of 51,254), 0.93 % without the spares
   * - Hold buffers
     - 1,812
     - 2,380
   * - Coverage, lines and branches
     - 99.9 %, 98.9 %
     - 99.9 %, 98.9 %
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - DRC in 39 of 192 windows; stock markers not judged
     - 0; 26,523 in 14 rules
     - 0; 27,521 in 14 rules
   * - Bench
     - 2.000 cycles a column; idle latency 5; refill 3; overload 2.601
       (2.886 with refresh), longest wait 2,077 cycles
     - the same

Spare cells
-----------

36 groups, as planned in ``doc/floorplan.rst``: 26 of 19 cells and 10 of 22
by the register block. ``make spares-check`` on the routed DEF found every
group on its site with its whole mix, every one of the 1,484 spare inputs on
a tie low of its own group, every output open and every spare flop on its
clock's tree. ``make spares-leakage`` gives their leakage at TT.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Area (um2)
     - Leakage at TT (nW)
     - Largest distance from a cell (um), elsewhere / beside the memories
   * - Inverter
     - ``INVx1``
     - 72
     - 3.15
     - 37.5
     - 23.5 / 36.5
   * - NAND2
     - ``NAND2x1``
     - 72
     - 6.30
     - 27.2
     - 23.0 / 36.1
   * - NOR2
     - ``NOR2x1``
     - 72
     - 6.30
     - 75.0
     - 23.4 / 36.6
   * - AOI21
     - ``AOI21x1``
     - 36
     - 4.20
     - 38.6
     - 23.0 / 36.2
   * - OAI21
     - ``OAI21x1``
     - 36
     - 4.20
     - 19.8
     - 22.7 / 36.1
   * - AOI22
     - ``AOI22x1``
     - 36
     - 5.25
     - 27.3
     - 22.5 / 35.9
   * - OAI22
     - ``OAI22x1``
     - 36
     - 5.25
     - 27.3
     - 22.7 / 35.9
   * - XOR2
     - ``XOR2x2``
     - 36
     - 5.77
     - 77.8
     - 23.2 / 37.2
   * - AO22
     - ``AO22x1``
     - 36
     - 4.72
     - 26.6
     - 22.8 / 35.9
   * - Buffer
     - ``BUFx2``
     - 36
     - 2.62
     - 47.5
     - 23.7 / 35.9
   * - Scan flop, ``sch_clk``
     - ``SDFHx1``
     - 72
     - 26.24
     - 187.6
     - 22.4 / 35.1
   * - Scan flop, ``cfg_clk``
     - ``SDFHx1``
     - 20
     - 7.29
     - 52.1
     - 22.2 from every ``cfg_clk`` flop (bound 25)
   * - Tie low
     - ``TIELOx1``
     - 118
     - 5.16
     - 0.25
     - the sources of the inputs
   * - Tie high
     - ``TIEHIx1``
     - 36
     - 1.57
     - 0.04
     - 23.4 / 36.1
   * - All
     -
     - 714
     - 88.0
     - 644.6
     - bounds 27 / 42

The spare flops are off the scan chains (the floorplan check: 10,731 scan
flops on 16 chains, 92 spare flops off them, 4 reset synchroniser flops
unscanned; the scan flush passes on the 16 chains).

Port buffers
------------

.. list-table:: Largest distance from a pin to its buffer (um), and the model's port timing at SS (ps)
   :header-rows: 1

   * - Ports
     - Distance, 1.1
     - Distance, 1.2
     - Timing, 1.1
     - Timing, 1.2
   * - ``*_req_valid``, ``*_req_desc`` (setup, hold needed)
     - 11.90
     - 3.50
     - 169.8, 94.8 to 137.4
     - 171.8, 102.2 to 128.5
   * - ``*_req_ready`` (earliest to latest change)
     - 2.04
     - 1.61
     - 332.6 to 595.9
     - 349.6 to 593.2
   * - ``dfi_*``
     - 3.05
     - 1.87
     - 291.7 to 535.0
     - 307.1 to 540.1
   * - ``col_*``
     - 69.53
     - 4.56
     - 289.5 to 529.1
     - 308.2 to 532.9
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` (setup, hold)
     - 53.76
     - 3.52
     - -10.0, 78.0
     - -2.3, 61.4
   * - ``reg_ack``, ``reg_rdata``
     - 81.79
     - 4.39
     - 223.3 to 493.0
     - 223.3 to 479.2
   * - ``scan_in``, ``scan_out``
     - 4.28, 4.16
     - 3.98, 3.76
     -
     -
   * - ``scan_en``, ``scan_mode``
     - 44.01, no buffer
     - 3.40
     -
     -

The distances are read by ``make port-buffers-check`` on each release's
routed DEF; the bound is 6 um. The timing figures are those of each
release's models (``make views``). The latest change of every output group
comes from a reset synchroniser's last stage, whose output changes only
when a reset is released. ``make port-settle`` gives the command paths
without it:

.. list-table:: Latest change at SS without the reset paths (ps)
   :header-rows: 1

   * - Ports
     - Release 1.1
     - Release 1.2
   * - ``dfi_*``
     - 377.9
     - 381.6
   * - ``col_*``
     - 467.8
     - 517.1
   * - ``*_req_ready``
     - 406.8
     - 417.7
   * - ``reg_ack``, ``reg_rdata``
     - 353.0
     - 374.4

With the buffer at the pin, the output flop drives the distance to the pin
itself, and no repair was needed since every budget is met, so the command
paths settle up to 49 ps later (``col_id[6]``). In release 1.1 the latest
DFI change (535.0 ps, against 499.7 ps in release 1.0) was already the
reset-release path, and its command paths settled by 377.9 ps; release 1.0
was not measured this way.

Hand-off views
--------------

The hand-off SDC's ``sch_clk`` reference is the ungated register
``g_bank[10].u_bank.act_count[2]``, within 0.44 ps of the mean arrival at SS
and FF; ``cfg_clk`` keeps ``u_registers.committed[89]``, the register nearest
its mean, since no ungated ``cfg_clk`` register lies within 15 ps of it. Read
back alone, every hand-off SDC lies within 1.0 ps of the source constraints
(largest 0.39 ps, hold in func at FF). The hold arc of ``cpu_req_valid`` lies
+1.73, +3.09 and +2.35 ps above the routed block's at SS, TT and FF
(release 1.1: +4.74, +3.10, +2.35); the port's buffer drives the same AO32
and AND2 as in release 1.1, now from the pin. It fails at TT and FF and
stays in ``signoff/pending``.

What changed since release 1.1
-------------------------------

- RTL and testbench: nothing.
- Flow: a step after global placement (``flow/global_place_post.tcl``)
  moves every port buffer 1 um inside the core at its pin, with a kept
  buffer on ``scan_mode`` (``flow/port_buffers.tcl``), and makes the 36
  spare groups (``flow/spares.tcl``); the corridor's spare rows split it
  into equal bands after one gcell edge ended at capacity beside a group
  (``runs/layout-12.rst``). The post-route ECO sets the dont-use list.
- Checks: ``make spares-check`` and ``make port-buffers-check`` with their
  bad cases, in CI and in ``make signoff``; the floorplan check and the scan
  flush accept spare flops only tied off and off the chains; the SLVT check
  reports the share with and without the spares; ``make spares-leakage`` and
  ``make port-settle`` give the spare leakage and the outputs' latest change.
- Views: the hand-off SDC's ``sch_clk`` reference is an ungated register,
  and each hand-off SDC says which kind of register it took.
- Documents: the spare cell and port buffer plan (``doc/floorplan.rst``),
  its review (DR-35 to DR-49), and release 1.2's figures in the integration
  notes and the README.

For the chip team
-----------------

- Unchanged: the ports, the pin order, the pin shapes and layers, the supply
  pins and the outline (0 changes in sign-off's comparison with release
  1.0), so the abstract's pins and the placement of the four copies stay.
  The pin tables of ``doc/integration.rst`` hold.
- Take again: the netlist (spare cells, port buffers, repair), the timing
  models and hand-off SDCs (new ``sch_clk`` reference, moved port timing,
  clock insertion), the SPEF, the LEF abstract (new obstructions inside) and
  the GDS.
- Power: 22.28 mW a copy on the sustained workload at TT, as in release 1.1;
  IR drop 0.61 %, leaving 1.39 % to the chip grid.
- Test: leave every ``spare_g*`` cell out of the fault list; the chains and
  their lengths are those of release 1.1.

Own checks run beside it
------------------------

From the same clean checkout, after ``make signoff``, the bad cases of our
own checks each failed as they must: ``make signoff-cases`` (scan flush with
a stuck enable, the reset check with an open output, the four view cases,
the memory clock probe with the write gate's enable tied high, and the new
spare cell and port buffer cases: a group removed, one spare input left
floating, one port buffer moved 20 um into the core), ``make
check-floorplan-cases`` (six cases, a spare flop's ``SE`` on ``scan_en``
among them), ``make check-global-route-case`` (3,453 edges over), ``make
model-variants`` (14 broken rule sets caught) and, after ``make
clock-gate-activity``, ``make clock-gate-groups-case`` (four cases). CI
(``.ci/run`` with an empty home folder, on a clean clone of e0ab76e) gave
10 passed, 0 failed in 5 minutes 48 seconds.

Releases 1.0 and 1.1 stay buildable: ``make frozen-start`` built ee71ce9
from the history and wrote ``signoff/release-1.0.def`` with no change, and
f569f2a built from ``git archive`` in an empty folder gave release 1.1's
synthesised netlist, final netlist, DEF and GDS byte for byte.

Not run
-------

- The deck ran on 39 of the die's 192 windows; fifteen more draws (seeds 2
  to 16) on the same GDS found no violation (``runs/drc-seeds.rst``), and
  their coverage of the die was not measured again.
- No metal change used the spare cells; that change is the next job.
- The chip has not been timed flat with four copies.
