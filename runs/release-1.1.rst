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
