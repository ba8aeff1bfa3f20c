Hand-off 2.0.1: shift clocked in full, one SDC a corner
========================================================

Release 2.0's hand-off had three faults on an unchanged layout. Its notes
said that sign-off timed ``shift`` as our own sessions did, with the
registers behind clock gates unclocked. The clock insertion delay was given
three ways. The views' SDC comparison left out TT and passed ``shift`` on a
0.04 ps margin. All figures below come from ``make views``, ``make
views-case`` and ``make clock-insertion`` on the release 2.0 layout (build
of commit 139a306, whose DEF, stream and netlist equal release 2.0's
checksums), unless they name another run.

Cause
-----

The kit's sequential Liberty gives each ICG cell three CLK to GCLK arcs: a
falling arc under ``(ENA) + (!ENA * SE)``, a falling arc under ``(!ENA *
!SE)`` and an unconditional arc with both edges. OpenSTA drops an
unconditional arc once another arc between the same pins has a condition
that holds. With ``scan_en`` at 1 in ``shift`` the first condition holds, so
a gate passes only the falling edge, and our sessions, which read the kit's
files as installed, clocked only the ungated flops::

    shift_SS_source_kit register clock pins with a rising clock edge:
        sch_clk {flops 3923 memories 0} cfg_clk {flops 116 memories 0}

Sign-off reads its own copy of the sequential Liberty, in which that
condition is blank. Its ``shift`` run of the release layout lists 10,144
``sch_clk`` and 759 ``cfg_clk`` clock sinks at SS, TT and FF, the same as
``func``, and its FF hold report times ``u_registers.software[148]`` behind
``u_software_gate`` from the rising edge. ``func`` and ``capture`` were never
affected: there the condition follows ``ENA``, which is unknown.

The router's timer passes the rising edge through a held gate with the
kit's files. A probe of the release database with the ``shift`` constraints
found a rising edge at all 10,911 register clock pins, and hold +27.89 ps at
SS, so the ECO's ``shift`` scenes time every register. Its comment said
otherwise and was corrected.

The views' source sessions ran in sta, where the reference helper finds no
OpenROAD database and so keeps the memories in the mean. The ``shift``
reference at SS was a spare flop (``spare_g20_cfg_flop_1``), since 20 of
the 116 clocked ``cfg_clk`` flops were spares.

Fix
---

- ``scripts/liberty_gate_arcs.py`` writes copies of the kit's sequential
  Liberty (LVT and SLVT, SS, TT and FF) under ``build/kit/lib/gate``
  without that condition and its ``sdf_cond``, and fails unless every ICG
  cell has exactly one such arc. No delay changes. Every session of ours
  that times the views reads them (the Makefile's ``timing_libs``). The flow
  keeps the kit's files.
- Each comparison session counts the register and memory clock pins that
  get a rising edge, writes the counts and fails on an unclocked pin. The
  summary sets them beside sign-off's clock sinks, where a sign-off run lies
  in the build folder, and fails on a difference.
- The comparison sessions run in OpenROAD with the LEFs read, so that the
  helper leaves the memories out of the mean as at sign-off. On sign-off's
  SS parasitics such a session picks sign-off's references
  (``g_bank[5].u_window.g_slot[1].stored[16]`` and
  ``u_registers.software[15]``), means 223.45 and 147.44 ps, and reads setup
  +46.70 and hold +27.69 ps, as the release run's sign-off.
- The comparison covers SS, TT and FF in every mode, three corners side by
  side.
- The hand-off SDC is written for each mode and corner, naming that corner's
  source reference (below).
- The constraints keep a spare flop out of the reference, by the register
  that arrives nearest it. The guard calls the helper unchanged otherwise,
  and the layout rebuilt to release 2.0's checksums with it.
- ``scripts/clock_insertion.tcl`` (``make clock-insertion``) gives one
  insertion table, and the views check the models' clock tree arcs against
  the routed block (run record "Clock insertion of release 2.0").

The reference rule
------------------

The source takes, at each corner alone, the register nearest the mean
arrival, and counts every ``-max`` port delay from its late arrival and
every ``-min`` one from its early arrival (read off the path reports: an
input's external delay starts at 240.44 ps with ``-max`` and at 205.93 ps
with ``-min`` for a reference arriving 205.93 to 240.44 ps). One register
for all corners must therefore match the early and late arrival of three
different registers. On the release layout the best one lies 1.38 ps off on
``sch_clk`` and 0.49 ps on ``cfg_clk``:

.. list-table:: Single registers against the source's three references, release layout
   :header-rows: 1

   * - Clock
     - Candidates
     - Within 0.25 ps
     - Within 0.5 ps
     - Within 1.0 ps
     - Within 2.0 ps
     - Nearest
   * - ``sch_clk``
     - 10,072
     - 0
     - 0
     - 0
     - 603
     - 1.38 ps
   * - ``cfg_clk``
     - 739
     - 0
     - 1
     - 75
     - 238
     - 0.49 ps

The spread follows the source's own picks. With the memories in the mean (the
sta sessions) the three references were other registers and the best single
register lay 0.78 ps off, 0.96 ps over SS and FF in release 2.0's run. No
rule for one register can hold a margin under the 1.0 ps tolerance, since the
picks move with every layout. Two registers, one for the ``-max`` delays and
one for the ``-min`` ones, came to 0.71 and 0.63 ps, but OpenSTA keeps one
reference pin for a port's delays, and the ``-min`` line's pin replaced the
``-max`` one's (an output's required time moved by 1.68 ps at FF). One file a
corner, with that corner's own register, removes the offset.

Results
-------

Every compared figure of the hand-off SDC equals the source's, in every mode
at SS, TT and FF (tolerance 1.0 ps):

.. list-table:: Worst slack (ps), source and hand-off alike
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - 41.00
     - 131.82
     - 163.48
     - 27.89
     - 16.39
     - 9.26
   * - ``shift``
     - 499.12
     - 632.34
     - 705.52
     - 27.89
     - 16.39
     - 9.26
   * - ``capture``
     - 499.12
     - 632.34
     - 705.52
     - 27.89
     - 16.39
     - 9.26

Release 2.0's ``shift`` figures were 732.45 ps setup and 24.97 ps hold at SS
(sta, ungated registers only, memories in the mean). Hold at SS reads 27.89
ps in every mode now, as in the router's timer.

Each session of both SDCs clocked 10,144 flops and 16 memory clock pins on
``sch_clk`` and 759 flops on ``cfg_clk``, equal to the release 2.0 sign-off
run's clock sinks in every mode and corner. The timing models, parasitics,
netlist, abstract and pin order came out byte for byte as release 2.0's, and
every model arc lies within 0.50 ps of the routed block, every clock tree
arc within 0.02 ps.

Every bad case of ``make views-case`` behaved as it must: both ``shift``
sessions with the kit's Liberty failed on 6,880 clock pins (6,221 and 643
flops behind gates, 16 memory clock pins), the helper made to return
``spare_g00_flop_0`` failed without the guard and passed with it, and the
earlier cases failed as before (13 figures, 611 model arcs).

Read with the kit's Liberty, the ``shift`` hand-off SDC at SS finds paths at
150 of 162 ``sch_clk`` inputs, 60 of 70 outputs and no ``cfg_clk`` port
budget, and at FF at no ``sch_clk`` budget and every ``cfg_clk`` one (a
probe with ``find_timing_paths`` per port, not committed). The integration
notes state this and how to read ``shift`` in full.

The views run took 20.7 minutes, with the DRC draws of another run beside it.

Not checked
-----------

- The views read our own extraction. Sign-off's differs slightly and takes
  other reference registers near the same means.
- The port probe with the kit's Liberty ran at SS and FF, not TT.
- The router's timer was probed at SS only.
