Release 2.0
===========

Release 2.0 is commit 2ddd24e: the release 2.0 RTL, both grades' tables and
the ID 0x0000_1200 (``doc/spec.rst``, ``doc/interface.rst``), on a new
layout at ``sch_clk`` 0.9375 ns with release 1.0's outline, ports, pins and
pin order (run ``closure-03``). We cloned the repository at 2ddd24e into an
empty folder beside the locked limits, with ``build/`` a link to an empty
cache folder, and ran::

    make signoff SIGNOFF_MODE=--release

which synthesised the RTL, ran the whole flow to GDS on 8 threads, ran the
whole sign-off in release mode, wrote and checked the hand-off views and ran
every check of our own that ``make signoff`` holds. It took 49 minutes 23 seconds.

::

    SIGNOFF PASS lyrebird_sch: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed
    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  record       45 of 45 items passed
    views: every mode, corner and capture clock within 1.0 ps
    views: every model arc within 2.0 ps of the routed block; reset ports are bounded by set_max_delay and not compared
    SCAN FLUSH PASS
    reset_xcheck: rtl PASS
    reset_xcheck: netlist PASS
    spares: 596 of 596 spares on short tie nets, 596 on M2 and M3
    signoff: 13 passed, 0 failed

The sign-off command passed in release mode with every check, among them
the lock against the locked limits and bench, ``frozen`` against release
1.0's outline, ports, pins and pin order, the equivalence of the final
netlist with the synthesised one, the goals and the record of
``runs/signoff.csv``. Every step of our own passed: the views, the scan
flush, the four-state reset check on RTL and netlist, the memory clock
probe, the SLVT share (1.52 %), the floorplan check on the placed DEF (131
items) and on the routed DEF (120 items, the utilisation and pin channels
not judged there), the withdrawn memory, the Murphi models, the spares and
the port buffers. ``signoff/pending`` is empty, so release 2.0 is signed
off.

First run
---------

The first release run, from a clone of 4cdd3b4 in a cache folder with no
locked limits beside it, built the same DEF, GDS and netlist and ended in
``SIGNOFF PASS`` with the lock check not applicable (``there is no
../shared/lock, so nothing was compared``). Two of our own steps failed:

- ``model``: the Murphi model checker rumur was not installed on this
  machine. The README lists it as a Debian package that nothing in the
  build installs; we installed it, and both models passed.
- ``reset_xcheck``: the four-state reset check failed on RTL, on the
  arbiter's ``zero_flags`` assertion at every edge. The check starts with
  every flop unknown and the synchronised reset high, so the assertion
  compared unknown flags with unknown counters before the first reset. Its
  own figures passed (``0 unknown output samples``, ``XCHECK PASS``), but
  the simulator's exit status carried the assertion errors. The assertion
  now waits until the flags are known (2ddd24e). Only the assertion changed:
  the synthesised netlist is byte for byte the same, ``make bench`` and
  ``make bench-four-state`` passed all twelve runs, sign-off's bench,
  coverage (99.90 % and 98.94 %), mutants (28 of 30, 18 of 20), ``rtl`` and
  ``equiv`` passed again, and the reset check passed on RTL and netlist.

Its views passed every check. The second run wrote the same views from the
same layout: the models, the abstract and the SDCs are byte for byte the
same but for the commit named in their headers, so the figures of the
integration notes hold for both.

Layout
------

The release run built the layout of run ``closure-03`` byte for byte, and
``make release-2.0`` built it again from 2ddd24e in 124 s with the same
checksums (``flow/releases/release-2.0.sha256``)::

    d6d27b6e2a95707b8aa657f1ca759d5b40fa6c104a9ba3d96029c275917d4865  lyrebird_sch.def
    4ac589f3427402fc864bf6e4e0cb41e79465d40670cc006628e652d18de6bf6b  lyrebird_sch.gds
    635aee94b36033904f3f7c5a6949a12a6faaf87ba1b29d65a92d4691770a16c6  lyrebird_sch.v

The figures of the layout, its hold buffers, the M6 use and congestion map
and the port settle table are in ``runs/closure-03.rst``; the DRC draws with
ten more seeds on this stream are in ``runs/drc-seeds.rst`` (about 62 % of
the die reached, 0 violations beyond the stock classes).

Figures
-------

From the release run's sign-off report, equal to those of run
``closure-03``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 1.2.1
   * - Setup at SS in ``func``, outputs, ``shift`` and ``capture`` (ps)
     - +46.7, +73.2, +503.6
     - +188.9 at 1.25 ns, +841 in the test modes
   * - Hold at SS, TT, FF (ps)
     - +27.7, +16.1, +9.0
     - +24.1, +14.5, +7.4
   * - Power at TT on the workload, IR drop
     - 25.22 mW, 0.73 %
     - 22.28 mW, 0.61 %
   * - Instances placed with the spares, SLVT share
     - 49,774, 1.52 %
     - 51,254, 0.9 %
   * - Synthesised cells, registers
     - 44,868, 10,811
     - 45,155, 10,735
   * - Coverage of lines and branches, mutants caught
     - 99.90 %, 98.94 %, 28 of 30 (18 of 20)
     - 99.9 %, 98.9 %
   * - Bench: cycles a column, idle latency, refill, overload, longest wait
     - 2.000, 5, 3, 2.786, 2,349
     - 2.000, 5, 3, 2.601, 2,077
   * - DRC, LVS, router violations
     - 0 (27,174 stock markers), pass, 0
     - 0, pass, 0

Not run
-------

Sign-off at 1.25 ns (``doc/spec.rst``, The 6400 grade at 1.25 ns), a
whole-die DRC (the command offers none), TT in the views' SDC comparison,
and flat timing of four copies at the chip level.
