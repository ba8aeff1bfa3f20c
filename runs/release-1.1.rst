Release 1.1
===========

Release 1.1 is commit f569f2a, a drop-in replacement for release 1.0
(ee71ce9) with the memory clocks gated for power. We cloned the repository at
that commit into an empty folder beside the locked limits, with ``build/`` a
link to an empty cache folder, and ran::

    make signoff SIGNOFF_MODE=--release

which rebuilt the memory views, the synthesis netlist and the layout to GDS
(post-route ECO included), ran the whole sign-off in release mode, wrote and
checked the hand-off views, and ran every check of our own that ``make
signoff`` holds. It took 40 minutes 28 seconds. The synthesised netlist, the
final netlist, the final DEF and the GDS were byte for byte those of layout
11, on which sign-off run 07 recorded ``runs/signoff.csv``.

::

    SIGNOFF PASS lyrebird_sch: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       40 of 40 items passed, 0 s
    signoff: views failed
    signoff: 9 passed, 1 failed

The sign-off command passed in release mode, with the record, the comparison
with release 1.0 (``[frozen]``) and the power goal. One check of our own
failed: the timing models' hold arc of ``cpu_req_valid`` lies 4.74 ps (SS),
3.10 ps (TT) and 2.35 ps (FF) above the routed block's, against a tolerance
of 2 ps. The model is the pessimistic side; every other arc is within 0.56 ps.
The item stands in ``signoff/pending``, and release 1.1 is therefore not
signed off in full.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - build (``make kit synth final``)
     - passed; the ECO stage resized one cell for a hold endpoint at
       +7.06 ps and added none
   * - signoff (release mode)
     - ``SIGNOFF PASS``, 30 checks, the record and ``frozen`` included
   * - views
     - failed on one arc, see above; hand-off SDCs within 1.0 ps of the
       source constraints in every mode, corner and capture clock (largest
       0.29 ps, setup in func at FF); abstract matches the routed DEF (316
       pins); all views written
   * - scan flush
     - passed, 16 chains over 10,731 flops
   * - four-state reset check
     - passed on the RTL and the final netlist
   * - memory clock probe
     - passed in all twelve runs
   * - SLVT share
     - 463 of 50,032 instances (0.9 %)
   * - floorplan and scan check
     - 0 failures
   * - withdrawn memory
     - 0 instances in the synthesised netlist, the placed and the final DEF
   * - model
     - ordering, ordering with drain, and issue models pass

The failing arc
---------------

The views step times every port against its clock port twice, on the routed
netlist with its SPEF and on the model alone in a wrapper, and fails where the
two differ by more than 2 ps::

    views: SS cpu_req_valid hold: model 137.43, routed 132.69
    views: TT cpu_req_valid hold: model 108.25, routed 105.15
    views: FF cpu_req_valid hold: model 90.42, routed 88.07
    write_views: 3 model arcs differ from the routed block by more than 2.0 ps

The routed block's fastest path from ``cpu_req_valid`` runs through its input
buffer, an AO32 cell and a hold buffer into ``u_cpu_ingress.port_older[0]``
(80.5 ps at SS against a required 223.2 ps). We repeated the comparison for
that port alone in scratch sessions on the release database:

.. list-table::
   :header-rows: 1

   * - Change
     - Model, fall (ps)
     - Routed, fall (ps)
     - Difference (ps)
   * - none
     - 137.43
     - 132.69
     - +4.74
   * - hold buffer BUFx4 swapped for BUFx2
     - 145.50
     - 140.76
     - +4.74
   * - input buffer BUFx2 swapped for BUFx4
     - 134.04
     - 129.30
     - +4.74
   * - AO32x1 swapped for AO32x2
     - 134.39
     - 127.84
     - +6.55
   * - no parasitics read
     - 92.25
     - 87.51
     - +4.74
   * - the AO32's B2 arc disabled (model only)
     - 137.43
     -
     -
   * - the port moved from the AO32's A2 to A1 (the A pins are alike)
     - 139.79
     - 135.38
     - +4.41
   * - the port moved from A2 to A3
     - 137.54
     - 132.46
     - +5.08

The rise arc is off by the same amount (127.77 against 123.40 ps at SS). The
difference follows the AO32 cell alone, whose timing arcs carry conditions on
the other inputs; the reference pin of the hand-off SDC and the parasitics
play no part. Timing the routed block with the conditional arcs in place of
the default ones moved it by 0.3 ps only, so that is not the cause either.
The model writer finds that cell's delay about 4.7 ps shorter than the
timer does, which makes the model ask for more hold than the block needs.
We did not find why, and did not change the check.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Power on the workload, TT (goal: at most 30 mW)
     - 56.2 mW
     - 22.3 mW
   * - Static IR drop
     - 1.87 % (13.1 mV)
     - 0.61 % (4.2 mV)
   * - Setup WNS, func, SS / TT / FF
     - +157.1 / +383.6 / +428.7 ps
     - +180.1 / +365.3 / +413.5 ps
   * - Setup WNS, shift and capture, SS / TT / FF
     - +835.0 / +957.5 / +1023.4 ps
     - +788.2 / +925.6 / +1000.1 ps
   * - Hold WNS, every mode, SS / TT / FF (goal at FF: 6 ps)
     - +21.4 / +10.5 / +6.3 ps
     - +26.8 / +14.4 / +7.7 ps
   * - Placed cells, utilisation
     - 49,260, 60.6 %
     - 50,024, 60.8 %
   * - Die (goal: at most 16,883 um2)
     - 16,882 um2
     - 16,882 um2, ports, pins, pin order and outline unchanged
   * - Synthesised cells, registers
     - 43,843, 10,735
     - 45,013, 10,735
   * - Coverage, lines and branches
     - 99.9 %, 98.9 %
     - 99.9 %, 98.9 %
   * - Mutants caught, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 19 of 20
   * - DRC in 39 of 192 windows; stock markers not judged
     - 0; 26,264 in 15 rules
     - 0; 26,523 in 14 rules
   * - Bench
     - 2.000 cycles a column; idle latency 5; refill 3; overload 2.587
       (2.881 with refresh), longest wait 2,045 cycles
     - 2.000; 5; 3; overload 2.601 (2.886 with refresh), longest wait
       2,077 cycles

These are the README's figures. The DRC deck again ran on a sample of 39 of
the die's 192 windows; the 26,523 markers lie in rules that stock blocks
break too, which sign-off notes and does not judge.

Tools on the machine
--------------------

.. list-table::
   :header-rows: 1

   * - Tool
     - Version
   * - ``signoff``
     - 1.6d
   * - Synthesis, layout, simulation and equivalence tools
     - as listed in ``tools/README.rst``
   * - OpenROAD
     - 26Q2
   * - Yosys
     - 0.69+post
   * - Verilator
     - 5.046
   * - KLayout
     - 0.30.8 (Python module 0.30.12)
   * - rumur
     - 2025.02.02-1 (Debian package)
   * - tclsh
     - 8.6.16

Own checks run beside it
------------------------

From the same clean checkout, after ``make signoff``, the bad cases of our
own checks each failed as they must: ``make signoff-cases`` (scan flush with
a stuck enable, the reset check with an open output, the four view cases and
the memory clock probe with the write gate's enable tied high), ``make
check-floorplan-cases`` (five cases, the pin order among them), ``make
check-global-route-case`` (2,190 edges over), ``make model-variants`` (14
broken rule sets caught) and, after ``make clock-gate-activity``, ``make
clock-gate-groups-case`` (four cases). ``make bench-four-state`` passed all twelve runs on
the same RTL in the main checkout. CI (``.ci/run`` with an empty home folder,
on a clean clone of f569f2a) gave 7 passed, 0 failed in 7 minutes 17 seconds.

Release 1.0 stays buildable: ``make frozen-start`` builds ee71ce9 from the
history, and that build gave the same DEF and netlist as release 1.0's run,
and after ``scripts/gds_fixed_time.tcl`` the same GDS.

What changed since release 1.0
-------------------------------

- RTL: each memory clock pin behind a clock gate enabled by its port
  (``sch_memory``), a queue counted full at 31 entries while its head read
  is in flight (``sch_queue``), and clock gates on each bank's open row
  (``sch_bank``) and each window's order tables (``sch_window``). The review
  of the plan is DR-29 to DR-34 in ``doc/design_review.rst``.
- Memory model: a word read and written at one edge is returned inverted,
  so that the bench fails on it.
- Flow: the memory gates are taken off the clock net before the tree and
  placed and fed after it as ICGx5, in place of the memory clock buffers;
  global routing keeps a fifth of M6 back; the final GDS is written with
  fixed time stamps.
- Checks: the memory clock probe (``make memory-clock``) in CI and in ``make
  signoff``, the clock gate activity table, and sign-off's ``[frozen]``
  comparison with release 1.0's outline, rows, memories and pins
  (``signoff/release-1.0.def``, written by ``make frozen-start`` from
  release 1.0 rebuilt from its commit).
- Goals: power at most 30 mW, beside the 6 ps hold goal.

For the chip team
-----------------

- Unchanged: the ports, the pin order, the pin shapes and layers, the supply
  pins and the outline (0 changes in sign-off's comparison), so the
  abstract's pins and the placement of the four copies stay as they are.
  The pin tables of ``doc/integration.rst`` hold.
- Take again: the timing models and hand-off SDCs (clock insertion and the
  clock-to-output times moved), the netlist, the SPEF and the GDS.
- Power: 22.3 mW a copy on the sustained workload at TT, from 56.2 mW.
- IR drop: the block's own grid now takes 0.61% of the 2%, from 1.87%, which
  leaves 1.39% to the chip grid at the block's pins, from 0.13%.

Not run
-------

- DRC on the whole die: the sign-off command samples 39 of 192 windows in
  every run, release mode included. The fifteen extra ``--seed`` draws were
  run again on the release 1.1 GDS after the release run, with no violation
  (``runs/drc-seeds.rst``).
- The chip level: no flat timing with four copies, and no chip grid for the
  shared IR-drop budget.

Repeat at a later commit
------------------------

After the records above and ``signoff/pending`` had landed, the release run
was repeated from a clean checkout of commit 3804d48, whose design files are
those of f569f2a. It took 27 minutes 39 seconds and gave the same result:
``SIGNOFF PASS`` with 30 checks in release mode (so the project's own row in
``signoff/pending`` does not stop a release run of the sign-off command), the
same failing arc in the views step, ``signoff: 9 passed, 1 failed``, and a
DEF and GDS identical to those of the first run.
