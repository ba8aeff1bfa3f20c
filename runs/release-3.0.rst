Release 3.0
===========

Release 3.0 is commit 2fad31e: release 2.0.1's RTL and netlist on the
smaller outline of run record "Area 03: release 3.0's layout and its
sign-off". We cloned the repository at 2fad31e into an empty folder beside
the locked limits, with ``build/`` a link to an empty cache folder, and
ran::

    make signoff SIGNOFF_MODE=--release

which synthesised the RTL, ran the whole flow to GDS on 8 threads, ran the
whole sign-off in release mode, wrote and checked the hand-off views, ran
their bad cases and the clock insertion table, and ran every other check of
our own that ``make signoff`` holds. It took 76 minutes 54 seconds, more than release 2.0.1's 49 minutes, because
further DRC draws and a rebuild of the release ran beside its last hour.

::

    SIGNOFF PASS lyrebird_sch: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed
    PASS  frozen       2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       45 of 45 items passed
    views: every mode, corner and capture clock within 1.0 ps
    views: every model arc within 2.0 ps of the routed block; reset ports are bounded by set_max_delay and not compared
    SCAN FLUSH PASS
    reset_xcheck: rtl PASS
    reset_xcheck: netlist PASS
    spares: 534 of 534 spares on short tie nets, 534 on M2 and M3
    signoff: 15 passed, 0 failed

The sign-off command passed in release mode with every check, among them
the lock against the locked limits with the bench held at its release
2.0.1 form, ``frozen`` (ports and pin order against release 1.0, the
outline and pin shapes left out because release 3.0 has a new outline),
the equivalence of the final netlist with the synthesised one, LVS, the
goals (the die at most 15,000 um\ :sup:`2` and hold at least 6 ps at FF
among them) and the record of ``runs/signoff.csv``, which the record run of
run ``area-03`` had renewed. No bench item failed, so the bench's pending
list names none. Every step of our own passed: the views, their bad
cases, the clock insertion table, the scan flush, the four-state reset
check on RTL and netlist, the memory clock probe, the SLVT share (6.06 %),
the floorplan check on the placed DEF (136 items) and on the routed DEF
(125 items), the withdrawn memory, the Murphi models, the spares and the
port buffers. ``signoff/pending`` is empty, so release 3.0 is signed off.

Layout
------

The release run built the layout of run ``area-03`` byte for byte, with the
checksums of ``flow/releases/release-3.0.sha256``::

    c81b6492447cb8d05941ed52f274d0740247989517ac7e564d81b43ab3f56c52  lyrebird_sch.def
    fc921d18a42d714b58e4400b7efc66b74091cc481d7a49b33aa308bd7e7f755a  lyrebird_sch.gds
    9df4b5ca493d64f83a4ea3acac587b12a3b6d9831426b8f690dff492b53de751  lyrebird_sch.v

``make release-3.0`` built it again from 2fad31e in 204 s and matched the
same checksums.

Sign-off's figures therefore equal those of run ``area-03``:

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
     - +44.6
     - +150.8
     - +175.8
     - +18.1
     - +10.7
     - +7.1
   * - ``shift``, ``capture``
     - +419.9
     - +575.7
     - +662.0
     - +18.1
     - +10.7
     - +7.1

The die is 14,960 um\ :sup:`2` (144.288 x 103.680 um), power 25.30 mW at TT
on the workload (an estimate, as the memories' power is), static IR drop
0.91 % on VDD and 1.13 % on VSS, 0 router violations, 0 DRC violations in
the deck's 36 windows beyond the stock classes, and 604 hold cells.

What was not run
----------------

The release run does not run the further DRC draws, which are recorded in
``runs/drc-seeds.rst``, nor CI, which is recorded in ``runs/runs.csv``.
Nothing was run at 1.25 ns.
