Release 2.0.1
=============

Release 2.0.1 is commit 819a977: release 2.0's RTL and layout with the
corrected hand-off of run record "Hand-off 2.0.1: shift clocked in full,
one SDC a corner". We cloned the repository at 819a977 into an empty folder
beside the locked limits, with ``build/`` a link to an empty cache folder,
and ran::

    make signoff SIGNOFF_MODE=--release

which synthesised the RTL, ran the whole flow to GDS on 8 threads, ran the
whole sign-off in release mode, wrote and checked the hand-off views, ran
their bad cases and the clock insertion table, and ran every other check of
our own that ``make signoff`` holds. It took 48 minutes 59 seconds.

::

    SIGNOFF PASS lyrebird_sch: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed
    PASS  frozen       4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       45 of 45 items passed
    views: every mode, corner and capture clock within 1.0 ps
    views: every model arc within 2.0 ps of the routed block; reset ports are bounded by set_max_delay and not compared
    SCAN FLUSH PASS
    reset_xcheck: rtl PASS
    reset_xcheck: netlist PASS
    spares: 596 of 596 spares on short tie nets, 596 on M2 and M3
    signoff: 15 passed, 0 failed

The sign-off command passed in release mode with every check, among them
the lock against the locked limits, ``frozen`` against release 1.0's
outline, ports, pins and pin order, the equivalence of the final netlist
with the synthesised one, LVS, the goals and the record of
``runs/signoff.csv``. The lock held two items in this run, since the bench
is no longer among the locked limits. Every step of our own passed: the
views, their bad cases, the clock insertion table, the scan flush, the
four-state reset check on RTL and netlist, the memory clock probe, the SLVT
share, the floorplan check on the placed DEF (131 items) and on the routed
DEF (120 items, 11 not judged there), the withdrawn memory, the Murphi
models, the spares and the port buffers. ``signoff/pending`` is empty, so
release 2.0.1 is signed off.

Layout
------

The release run built release 2.0's layout byte for byte, and ``make
release-2.0.1`` built it again from 819a977 in 116 s with the same
checksums, which are release 2.0's (``flow/releases/release-2.0.1.sha256``)::

    d6d27b6e2a95707b8aa657f1ca759d5b40fa6c104a9ba3d96029c275917d4865  lyrebird_sch.def
    4ac589f3427402fc864bf6e4e0cb41e79465d40670cc006628e652d18de6bf6b  lyrebird_sch.gds
    635aee94b36033904f3f7c5a6949a12a6faaf87ba1b29d65a92d4691770a16c6  lyrebird_sch.v

Releases 1.0 to 2.0 were built again from their commits on an empty build
folder with the Makefile of 819a977 (``make releases``, 10 minutes), and
each matched its checksums.

Sign-off's figures therefore equal release 2.0's:

.. list-table:: Worst slack at sign-off (ps), release run
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - +46.7
     - +131.7
     - +163.6
     - +27.7
     - +16.1
     - +9.0
   * - ``shift``, ``capture``
     - +503.6
     - +635.4
     - +707.9
     - +27.7
     - +16.1
     - +9.0

Power was 25.22 mW, 49,774 instances, the die 16,882 um\ :sup:`2`.

Views
-----

The views came out as in the hand-off record: every compared figure of the
nine hand-off SDCs equals the source's, and each session clocked 10,144
flops and 16 memory clock pins on ``sch_clk`` and 759 flops on ``cfg_clk``,
as sign-off's sinks of this run in every mode and corner. The SDCs equal
those of the hand-off record's run but for the commit in their headers. The
models, SPEF, abstract, netlist and pin order are byte for byte release
2.0's. The bad cases behaved as they must, the clock insertion table equals
the integration notes', and the models' clock tree arcs lie within 0.02 ps
of it.

DRC
---

The deck's draws of this stream, which is release 2.0's, reached 90.1 % of
the die with 27 draws (``runs/drc-seeds.rst``); the release run's own draw
passed with 0 violations beyond the stock classes.

Not checked
-----------

- CI ran after the release run (``runs/runs.csv``).
- Sign-off was not run at 1.25 ns, as for release 2.0.
