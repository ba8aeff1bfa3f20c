Integration notes
=================

The phone processor carries four copies of ``lyrebird_sch``, one per 16-bit
channel. Each copy takes request descriptors from the fabric on its west edge
and drives the PHY's DFI command path and the channel's data path from its east
edge. The register port is on the north edge, and the clocks, resets and scan
are on the south edge. These notes are for the team that places the four copies
and closes the chip around them.

Figures that rest on the memories' typical-only timing view are estimates.

These notes describe release 3.2. It is release 3.1's block with a restart
exchange between the clock domains that resolves from a four-state power-up,
laid out again on release 3.1's outline with every pin in the same place.
Its figures come from the release 3.2 layout and from the sign-off and views
of that layout in the run record "Sign-off 13", unless they name another
run.

Release 3.2 is signed off. The sign-off command gave SIGNOFF PASS with
nothing pending, and all 16 of our own sign-off steps passed in the same run.

Release 2.0.1 stays the release for a chip on release 1.0's outline.
The notes of releases 2.0.1, 3.0 and 3.1 are those of their commits.

Moving from release 3.1 to release 3.2
--------------------------------------

The outline, the ports, the pins and their positions, layers and order, the
clocks, the port budgets and the constraints' source are release 3.1's, and
so release 3.0's. Apart from the ID value, the function changes only in the
restart exchange between the clock domains (:doc:`spec`, Registers and
crossings):

- ``restart_ack``'s synchroniser on the ``sch_clk`` side has no reset and
  follows the answer through a reset of ``sch_clk``. From the reset's second
  edge ``restart_req`` rises once the answer is seen low.
- ``cfg_running`` rises at the first ``cfg_clk`` edge after the release of
  ``cfg_rst_n``, one edge before the first synchroniser samples that the
  register block acts on. A scheduler that still sees it low drops its
  request, which is then never answered.

The same three levels cross between the domains as in release 3.1
(``restart_req``, ``restart_ack`` and ``cfg_running``), and none is new.

With both resets asserted from power-up, no output and no crossing level is
unknown once each domain's reset has been released, in either order,
provided ``sch_rst_n`` ends more than two ``sch_clk`` cycles after the first
rising edge of ``cfg_clk``; what an earlier release does, and how a chip's
four-state power-up simulation avoids it, is in :doc:`interface`, Resets.
In release 3.1 the request stayed unknown when ``cfg_rst_n`` was
released six or more ``cfg_clk`` edges before ``sch_rst_n``, so a chip's
four-state power-up simulation never saw ready or a DFI command (run record
"Reset order 01"). A chip team changes the following:

- The ID value in software. Register 0x14 reads 0x0000_1320 instead of
  0x0000_1310 (Identification, below).
- The wait after a reset of ``sch_clk`` alone. The restart exchange now ends
  at most 58 ns after the release. It ends sooner than in release 3.1 after
  a long reset or one started well after the previous exchange, and can end
  later after a short reset started while the previous exchange's answer is
  still high. Activation moves with it (Clocks and resets, below).
- The first register access after resets. A host that waits for ``reg_ack``
  needs no change. A host that waits a fixed number of ``cfg_clk`` edges must
  allow 23 instead of 18, because two resets of ``sch_clk`` 20 to 35 ns apart
  in the reload that follows a reset of ``cfg_clk`` alone can delay the first
  acknowledge to edge 23 (:doc:`interface`, Register port).
- Every view, because the layout is new: GDS, netlist, parasitics, timing
  models, constraints and abstract. The abstract's outline and pins are
  release 3.1's (Hand-off views and Pin order, below).
- The chip tree's target. The budgets' mean clock arrival moves from 205.8 to
  199.0 ps on ``sch_clk`` and from 129.6 to 140.5 ps on ``cfg_clk`` at SS
  (Clocks and resets, below).
- The scan patterns. The chains hold one more ``sch_clk`` flop than in
  release 3.1, in a new order, and the pattern generator takes them from the
  release 3.2 netlist (Scan, below).
- The hold budget at the boundary. The block keeps +8.6 ps of hold at FF
  instead of +7.8 ps, and the worst path at FF now ends at a memory's read
  address input (Hold margin at the chip level, below).
- The IR split. The block's own grid takes 0.60 % of the supply instead of
  0.59 %, which leaves 1.40 % to the chip grid instead of 1.41 % (Supply pins
  and IR drop, below).
- The spare list for a metal change. The 844 spare cells in 32 groups are
  the same, but every tie net now stays within M2 and M3, so no spare costs
  the M4 and V3 masks (Spares left for the next metal change, below).

.. list-table:: Figures that change, at sign-off unless named
   :header-rows: 1

   * - Figure
     - Release 3.1
     - Release 3.2
   * - ID (0x14)
     - 0x0000_1310
     - 0x0000_1320
   * - End of the restart exchange after the release of a ``sch_clk``
       reset alone (``make first-ack-sweep``, run record "Reset order 01"),
       over 240 resets 2 to 121.5 ns wide in release 3.1 and over 377 resets
       2 to 100 ns wide, started 0 to 100 ns after the last exchange, in
       release 3.2
     - 27.2 to 37.5 ns
     - 4.69 to 57.03 ns
   * - First acknowledge, ``sch_clk`` reset in the reload after a
       ``cfg_clk`` reset (``cfg_clk`` edge, measured over 121 pulses)
     - 8 to 18
     - 8 to 17
   * - Setup at SS in ``func``, outputs
     - +33.4 ps (estimate, into a memory), +114.3 ps
     - +58.0 ps, +108.1 ps
   * - Setup at SS in ``shift`` and ``capture``
     - +461.1 ps
     - +485.9 ps
   * - Hold at SS, TT and FF in every mode
     - +21.1, +12.8, +7.8 ps
     - +25.4, +15.1, +8.6 ps
   * - Hold cells (``scripts/hold_buffers.tcl`` on the routed DEF)
     - 473
     - 425
   * - ``sch_clk`` insertion from the pin at SS, without derates
     - 141.4 to 214.2 ps
     - 146.6 to 195.6 ps
   * - Budgets' mean arrival at SS, ``sch_clk`` and ``cfg_clk``
     - 205.8 ps, 129.6 ps
     - 199.0 ps, 140.5 ps
   * - Latest DFI, column report and ready change after the clock pin at SS
     - 364.9, 447.6, 475.6 ps
     - 352.5, 410.2, 421.5 ps
   * - Power on the workload at TT (estimate)
     - 25.33 mW
     - 25.17 mW
   * - Static IR drop, VDD and VSS
     - 0.58 %, 0.59 %
     - 0.59 %, 0.60 %
   * - Scan chains on ``sch_clk``, on ``cfg_clk``
     - 6 of 671 and 9 of 672 flops, 741 flops
     - 5 of 671 and 10 of 672 flops, 741 flops
   * - Spares on tie nets within M2 and M3
     - 532 of 534
     - 534 of 534

Moving from release 3.0 to release 3.1
--------------------------------------

The outline, the ports, the pins and their positions, layers and order, the
clocks, the port budgets and the constraints' source are release 3.0's.
Apart from the ID value, the function changes only after a reset of
``sch_clk`` alone. Three new levels cross between the clock domains inside
the block (``restart_req``, ``restart_ack`` and ``cfg_running``), each
through a two-flop synchroniser, so a chip-level crossing check will find
them (:doc:`spec`, Registers and crossings). A chip team changes the
following:

- The ID value in software. Register 0x14 reads 0x0000_1310 instead of
  0x0000_1200, so a driver that checks the value must accept the new one
  (Identification, below).
- The wait after a reset of ``sch_clk`` alone. In release 3.1 the restart
  exchange delays activation by about three to four ``cfg_clk`` cycles
  against release 3.0, and status reads show the snapshot from before the
  reset for that much longer (Clocks and resets, below).
- The first register access after resets. With both resets released apart
  the first acknowledge still comes at ``cfg_clk`` edge 8 to 14. With
  ``sch_clk`` reset during the reload that follows a reset of ``cfg_clk``
  alone, it comes at edge 8 to 18 instead of 8 to 15 (:doc:`interface`,
  Register port, and ``make first-ack-sweep`` in the run record "Crossing 01:
  register crossings after a reset of sch_clk alone"). A host that waits for
  ``reg_ack`` needs no change, but a fixed wait must allow 18 edges.
- Every view, because the layout is new: GDS, netlist, parasitics, timing
  models, constraints and abstract. The abstract changes only because it is
  written from the new layout, and its outline and pins are release 3.0's
  (Hand-off views and Pin order, below).
- The chip tree's target. The budgets' mean clock arrival moves from 197.3 to
  205.8 ps on ``sch_clk`` and from 131.8 to 129.6 ps on ``cfg_clk`` at SS
  (Clocks and resets, below).
- The scan patterns. The chains hold six more ``sch_clk`` flops and four
  more ``cfg_clk`` flops than in release 3.0, in a new order (Scan, below).
- The hold budget at the boundary. The block keeps +7.8 ps of hold at FF
  instead of +7.1 ps (Hold margin at the chip level, below).
- The IR split. The block's own grid takes 0.59 % of the supply instead of
  1.13 %, which leaves 1.41 % to the chip grid instead of 0.87 % (Supply pins
  and IR drop, below).
- The spare list for a metal change. The 844 spare cells in 32 groups are
  the same, but in release 3.1 two spares of group 13 sit on a tie net that
  reaches M4, so using either of them also costs the M4 and V3 masks.

.. list-table:: Figures that change, at sign-off unless named
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 3.1
   * - ID (0x14)
     - 0x0000_1200
     - 0x0000_1310
   * - First acknowledge, ``sch_clk`` reset in the reload after a
       ``cfg_clk`` reset (``cfg_clk`` edge)
     - 8 to 15
     - 8 to 18
   * - Setup at SS in ``func``, outputs
     - +44.6 ps, +92.7 ps
     - +33.4 ps (estimate, into a memory), +114.3 ps
   * - Hold at SS, TT and FF in every mode
     - +18.1, +10.7, +7.1 ps
     - +21.1, +12.8, +7.8 ps
   * - ``sch_clk`` insertion from the pin at SS, without derates
     - 132.5 to 204.2 ps
     - 141.4 to 214.2 ps
   * - Budgets' mean arrival at SS, ``sch_clk`` and ``cfg_clk``
     - 197.3 ps, 131.8 ps
     - 205.8 ps, 129.6 ps
   * - Latest DFI, column report and ready change after the clock pin at SS
     - 359.9, 454.2, 422.2 ps
     - 364.9, 447.6, 475.6 ps
   * - Power on the workload at TT (estimate)
     - 25.30 mW
     - 25.33 mW
   * - Static IR drop, VDD and VSS
     - 0.91 %, 1.13 %
     - 0.58 %, 0.59 %
   * - Scan chains on ``sch_clk``, on ``cfg_clk``
     - 12 of 671 and 3 of 672 flops, 737 flops
     - 6 of 671 and 9 of 672 flops, 741 flops
   * - Spares on tie nets within M2 and M3
     - 534 of 534
     - 532 of 534

Moving from release 2.0.1 to release 3.0
----------------------------------------

The RTL, the netlist before layout, the function, the registers, the ID
value, the clocks, the port budgets, the ports, the edge of every port and
the order of the pins along each edge are release 2.0.1's. A chip team
changes the following:

- The slot. The outline is 144.288 x 103.680 um (14,960 um\ :sup:`2`)
  instead of 153.252 x 110.160 um, still 1.4:1 and long west to east.
- The pin positions. Every pin keeps its edge, layer, pitch and place in the
  order, but moves with the smaller outline (Pin order, below). The west and
  east pins stay centred on the corridor between the memory rows, which is
  45.4 um high instead of 51.9 um.
- Every view, because the layout is new: GDS, netlist, parasitics, timing
  models, constraints, abstract and pin placement.
- The chip tree's target. The budgets' mean clock arrival falls from 223.2
  to 197.3 ps on ``sch_clk`` and from 148.4 to 131.8 ps on ``cfg_clk`` at SS
  (Clocks and resets, below).
- The scan patterns, since the chains hold the same counts of flops but in
  a new order.
- The hold budget at the boundary. The block keeps +7.1 ps of hold at FF
  instead of +9.0 ps, still above the 6 ps goal (Hold margin at the chip
  level, below).
- The IR split. The block's own grid takes 1.13 % of the supply instead of
  0.73 %, which leaves 0.87 % to the chip grid instead of 1.27 % (Supply
  pins and IR drop, below).
- The spare list for a metal change: 844 spare cells in 32 groups instead
  of 940 in 36.

The ID register reads 0x0000_1200 in both releases, so software cannot tell
them apart (Identification, below).

.. list-table:: Figures that change, at sign-off unless named
   :header-rows: 1

   * - Figure
     - Release 2.0.1
     - Release 3.0
   * - Die
     - 153.252 x 110.160 um
     - 144.288 x 103.680 um
   * - Setup at SS in ``func``, outputs
     - +46.7 ps, +73.2 ps
     - +44.6 ps, +92.7 ps
   * - Hold at SS, TT and FF in every mode
     - +27.7, +16.1, +9.0 ps
     - +18.1, +10.7, +7.1 ps
   * - ``sch_clk`` insertion from the pin at SS, without derates
     - 138.3 to 232.1 ps
     - 132.5 to 204.2 ps
   * - Budgets' mean arrival at SS, ``sch_clk`` and ``cfg_clk``
     - 223.2 ps, 148.4 ps
     - 197.3 ps, 131.8 ps
   * - Latest DFI, column report and ready change after the clock pin at SS
     - 422.8, 468.1, 488.9 ps
     - 359.9, 454.2, 422.2 ps
   * - Power on the workload at TT (estimate)
     - 25.22 mW
     - 25.30 mW
   * - Static IR drop, VDD and VSS
     - 0.63 %, 0.73 %
     - 0.91 %, 1.13 %
   * - Spare cells, tied spares
     - 940 in 36 groups, 596
     - 844 in 32 groups, 534

The hand-off keeps release 2.0.1's form: one constraints file for each mode
and corner, every register clocked in ``shift`` in our own sessions and in
sign-off's, and one clock insertion table from the bare clock pin.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline (die)
     - 144.288 x 103.680 um, origin at the lower left corner
   * - Core
     - 142.128 x 101.520 um, 1.080 um inside the outline on every side
   * - Signal pins
     - on the outline, M4 on the west and east edges, M5 on the north and
       south edges, 0.192 um (four tracks) apart
   * - Supply pins
     - ``VDD`` and ``VSS`` straps on M8 and M9 over the core
   * - Obstructions
     - M1 to M7 over the whole outline

A copy may be placed in any of the orientations R0, MX, MY and R180. The pins
move with the layout, and so does the order along each edge:

- MX swaps the north and south edges. The register port is then on the south
  edge and the clocks and scan on the north, and the west and east pins run
  from south to north in the order given below.
- MY swaps the west and east edges, so the requests enter on the east. The
  north and south pins then run from east to west.
- R180 does both.

``sch_clk`` stays at the middle of its edge in every orientation, and the
block's clock insertion delay does not change. Mirrored copies should be placed
with ``place_macro``, which keeps the M4 and M5 pins on the routing tracks.

Keep-out and halo
~~~~~~~~~~~~~~~~~

- No chip signal may cross a copy, because the abstract obstructs M1 to M7
  over the whole outline. Signals route around it.
- M8 and M9 hold only the block's supply straps, which are its pins. The chip
  grid may run over a copy on M8 and M9 only on the straps of the same net.
- We ask for a halo of 2 um without chip standard cells around the outline, as
  the block keeps around its own memories, so that the router reaches the
  pins at 0.192 um without detours.
- Between two copies, a channel is either left without rows or given rows of
  at least 14 um, because narrower rows beside a macro get no taps.

Hand-off views
--------------

``make views`` writes the views under ``build/views/`` from the routed
database that the flow wrote last, and checks them. It never starts the flow.
The views are generated and are not committed. The figures in this section
come from ``make views`` on the release 3.2 layout in its sign-off run, where
every check of the views passed (run record "Sign-off 13"), unless they say
otherwise.

From release 3.1 to release 3.2 the chip team takes every view again:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - View
     - Take again
     - Release 3.2 against release 3.1
   * - Layout (GDS)
     - yes
     - a new placement and routing on the same outline, with every pin in
       the same place. Global routing keeps a fifth of M4 back instead of a
       quarter
   * - Netlist
     - yes
     - a new synthesised netlist with the mended restart exchange, placed
       and routed again, with new clock tree, repair, hold cells and chains
   * - Parasitics
     - yes
     - extracted from the new layout
   * - Timing models
     - yes
     - the same ports, with the values of the new layout
   * - Constraints
     - yes
     - the same budgets and exceptions, with new reference registers (below)
   * - Abstract, pin order
     - yes
     - written again from the new layout, with the same outline, pins and
       pin order

.. list-table::
   :header-rows: 1
   :widths: 14 26 22 38

   * - View
     - File
     - Written by
     - Leaves out
   * - Layout
     - ``lyrebird_sch.gds``
     - ``make final``, copied by ``make views``
     - The memories' layout. They are the kit's empty abstracts, to be
       merged from the memory release
   * - Netlist
     - ``lyrebird_sch.v``
     - ``make final``, copied by ``make views``
     - Nothing. It is the routed netlist with scan
   * - Parasitics
     - ``lyrebird_sch_<corner>.spef`` (SS, TT, FF)
     - ``make views``, one extraction a corner
     - ASAP7 has one set of extraction rules, so the three files hold the
       same parasitics
   * - Abstract
     - ``lyrebird_sch.lef``
     - ``make views``
     - Antenna values, and all detail below M8
   * - Timing models
     - ``lyrebird_sch_<corner>.lib`` (SS, TT, FF)
     - ``make views``, one session a corner, from that corner's ``func``
       hand-off SDC without its driving cells
     - Clock uncertainty, the exceptions that use ``-to`` or ``-through``
       (the crossing bounds stay inside the block), and the reset bounds
   * - Constraints
     - ``lyrebird_sch_<mode>_<corner>.sdc`` (func, shift, capture at SS, TT,
       FF)
     - ``make views``, by ``scripts/write_views.tcl`` from ``constraints/``
     - Nothing of the source. Port delays count from a named register's clock
       pin
   * - Pin order
     - ``lyrebird_sch.pin_order.txt``, ``lyrebird_sch.pins.tcl``
     - ``make views``, from the final database
     - The committed order itself is ``flow/pin_order.tcl``

Constraints
~~~~~~~~~~~

The hand-off SDC of each mode follows its file in ``constraints/`` section by
section, with the same comments, clocks, case analysis, drive, load, derates,
port budgets and exceptions. There is one file for each mode and corner,
``lyrebird_sch_<mode>_<corner>.sdc``, and the chip's timer should read the
file of the corner that it loads with the model and the parasitics. Two
things differ from the source:

- The source counts every port delay from the register nearest the mean
  clock arrival, which sign-off's ``at_mean_arrival`` procedure finds in the
  layout at each corner alone. Each hand-off file names that corner's
  register in ``-reference_pin``, and its comments give the register's early
  and late arrival after the clock port.
- The crossing bounds are written by clock, as ``-from [all_registers -clock
  cfg_clk] -to [get_clocks sch_clk]`` and the reverse, in place of a list of
  every register.

Every ``-max`` port delay counts from the reference's late arrival and every
``-min`` one from its early arrival. The procedure takes a different register
at each corner, and registers with the same mean differ in their early and
late arrivals by a few picoseconds, so one register stands for all three only
approximately. On the release 3.2 layout the nearest one lies 0.45 ps from
the three ``sch_clk`` references (11 of 10,079 within 0.5 ps, 176 within
1.0 ps, 1,583 within 2.0 ps) and 0.55 ps from the ``cfg_clk`` ones (7 of 743
within 1.0 ps). The picks move with every layout, and a file for each corner
removes the offset. A spare flop, which a metal change may rewire, is never a
reference. Where the procedure returns one, the constraints take the register
that arrives nearest it, and ``make views`` fails if a source reference is a
spare. The references of the release 3.2 layout, the same in every mode, are:

.. list-table:: Hand-off reference registers (clock pin ``CLK``), release 3.2 layout
   :header-rows: 1
   :widths: 8 10 42 16 12 12

   * - Corner
     - Clock
     - Register
     - Kind
     - Arrival (ps)
     - Mean of the registers (ps)
   * - SS
     - ``sch_clk``
     - ``u_arbiter.write_count[1][4]$_SDFF_PP0_``
     - ungated
     - 182.23 to 215.86
     - 199.05
   * - SS
     - ``cfg_clk``
     - ``u_registers.commit_data[144]$_DFF_P_``
     - behind a clock gate
     - 130.29 to 154.03
     - 140.54
   * - TT
     - ``sch_clk``
     - ``g_bank[2].u_window.g_slot[3].stored[40]$_DFF_P_``
     - behind a clock gate
     - 133.82 to 157.65
     - 145.73
   * - TT
     - ``cfg_clk``
     - ``u_registers.commit_data[144]$_DFF_P_``
     - behind a clock gate
     - 95.26 to 111.76
     - 103.35
   * - FF
     - ``sch_clk``
     - ``g_bank[14].u_window.candidate_fields[6]$_DFF_P_``
     - ungated
     - 106.75 to 124.28
     - 115.52
   * - FF
     - ``cfg_clk``
     - ``u_registers.commit_data[10]$_DFF_P_``
     - behind a clock gate
     - 75.67 to 88.45
     - 82.07

These come from the hand-off parasitics. Sign-off extracts its own, whose
figures differ slightly, and there it takes registers near the same means
(Clocks and resets, below).

Each hand-off SDC is read back alone in OpenSTA, the timer that sign-off
runs, with only the netlist, the Liberty and one corner's SPEF, in a fresh
session for each mode and corner, and the source constraints are timed in the
same way with their procedure. ``make views`` fails if the two differ by more
than 1 ps in any of these figures: the worst setup and hold slack overall,
for each capture clock, and from the inputs and to the outputs of each clock.
On the release 3.2 layout every figure was equal, in every mode at SS, TT
and FF:

.. list-table:: Worst slack (ps), source constraints and hand-off SDC alike, release 3.2 layout
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - 51.94
     - 154.34
     - 179.61
     - 25.61
     - 14.68
     - 11.06
   * - ``shift``
     - 479.20
     - 621.95
     - 699.58
     - 25.61
     - 14.68
     - 11.06
   * - ``capture``
     - 479.20
     - 621.95
     - 699.58
     - 25.61
     - 14.68
     - 11.06

These slacks come from our own extraction, which reads differently from
sign-off's (+58.0 ps setup and +8.6 ps hold, the worst over its corners, in
the sign-off of the same layout). Our ``func`` setup at SS is 6.1 ps lower
than sign-off's, where it was 8.6 ps lower on release 3.1's layout and
12.5 ps lower on release 3.0's. We have not traced the difference.

Test mode timing and the kit's Liberty
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``shift``, ``scan_en`` holds the test enable of every clock gate at 1, so
each gate passes the clock. The kit's Liberty gives each ICG cell a falling
CLK to GCLK arc under the condition ``(ENA) + (!ENA * SE)`` beside an
unconditional arc that carries both edges, and OpenSTA turns the
unconditional arc off once that condition holds. Read with the kit's files as
installed, a held gate therefore passes only the falling edge, and the
registers behind it get no rising edge in ``shift``. ``func`` and ``capture``
are not affected, since there the condition follows the gate's enable.

Sign-off reads a copy of the sequential Liberty without that condition, and
its ``shift`` run clocks every register: 10,143 ``sch_clk`` flops and 765
``cfg_clk`` flops as clock sinks at SS, TT and FF, the same as in ``func``.
Our own sessions read copies of the kit's sequential Liberty without the
condition, which ``scripts/liberty_gate_arcs.py`` writes into the build
folder. Each session counts the register and memory clock pins that get a
rising edge, fails on any that get none, and ``make views`` sets the counts
beside sign-off's sinks: 10,143 flops and 16 memory clock pins on
``sch_clk`` and 765 flops on ``cfg_clk`` in every mode and corner, in both
SDCs.

A chip team that reads the ``shift`` hand-off SDC in OpenSTA with the kit's
Liberty as installed loses the following, and no message says so:

- the shift paths into and out of the 6,221 ``sch_clk`` and 643 ``cfg_clk``
  flops behind clock gates and into the 16 memory clock pins, since only the
  3,922 and 122 ungated flops, spare flops among them, are clocked;
- every port budget whose reference register sits behind a clock gate,
  which on the release 3.2 layout are the ``sch_clk`` budgets at TT and the
  ``cfg_clk`` budgets at every corner (Constraints, above), and the
  ports whose own register sits behind one. Their paths are reported as "No paths
  found". How many ports such a reading still times was counted on release
  2.0.1's layout and not again since.

To time ``shift`` in full, delete the ``when : "(ENA) + (!ENA * SE)";``
line, and the ``sdf_cond`` beside it, from the falling CLK to GCLK arc of
every ICG cell in a copy of the kit's sequential Liberty, and read that copy.
``scripts/liberty_gate_arcs.py KIT_LIBERTY COPY`` does exactly this. The
delays of the arcs are unchanged.

Timing models
~~~~~~~~~~~~~

Each model is compared with the routed block at its corner. Every port is
timed against its clock port with no delay outside, once on the routed netlist
with its SPEF and once on the model placed alone in a wrapper, with the same
SDC. The wrapper's SDC leaves out the crossing exceptions, because there
``all_registers`` finds the model itself and their hold false paths would
cut every early arc of the outputs. ``make views`` fails if a setup or hold
requirement or a clock-to-output delay differs by more than 2 ps, or if either
side has an arc that the other lacks. The reset ports are left out, because
their bound is a ``set_max_delay`` from the port, which a setup arc to the
clock cannot carry.

.. list-table:: Largest difference, model less routed block (ps), release 3.2 layout
   :header-rows: 1

   * - Corner
     - Setup (202 inputs)
     - Hold (202 inputs)
     - Clock to output, late (104)
     - Clock to output, early (104)
   * - SS
     - -0.01 (``reg_wdata[9]``)
     - +0.00
     - +0.52 (``reg_ack``)
     - -0.24 (``cpu_req_ready``)
   * - TT
     - -0.01 (``cpu_req_desc[59]``)
     - +0.00
     - +0.48 (``scan_out[8]``)
     - -0.18 (``col_wbuf[3]``)
   * - FF
     - +0.00
     - -0.00
     - +0.36 (``reg_ack``)
     - -0.13 (``gpu_req_ready``)

Every arc of the three models, 622 in each, lies within 0.52 ps of the
routed block.

The clock tree arcs carry the insertion delay from the bare clock pin
without derates (Clocks and resets, below). At 0 ps on the pin each equals
the routed block's within 0.01 ps at every corner, and ``make views`` fails
beyond 2 ps.

The setup and hold arcs already contain the block's 5% derates. The
clock-to-output and clock tree arcs do not. The chip level must derate them
like the arcs of any cell, and the comparison above was made that way, with
0.95 early and 1.05 late. Clock uncertainty is left to the chip level.

Abstract
~~~~~~~~

The abstract is read in OpenROAD beside the kit's technology LEF alone, and then
compared with the routed DEF. ``make views`` fails unless its size equals the
die, every pin of the DEF has the same shapes on the same layers, every signal
pin lies on the edge and layer that ``flow/pin_order.tcl`` gives it, M1 to M7
are obstructed, and M8 and M9 carry only the supply pins. On the release 3.2
layout the abstract measured 144.288 x 103.680 um, as routed, and all 316 pins
matched: 314 signals (148 on the west edge, 53 on the east, 77 on the north
and 36 on the south) and the two supplies.

Bad cases
~~~~~~~~~

``make views-case`` runs each check of the views on a bad input kept in
``tests/cases/``, and each must fail, but for the spare flop case, which
runs once without the constraints' guard, where it must fail, and once with
it, where it must pass. On the views of the release 3.2 layout, each did:

.. list-table::
   :header-rows: 1

   * - Case
     - Check
     - Seen to fail with
   * - ``views_driving_cell.sdc``
     - the model SDC sets no driving cell
     - the SDC sets a driving cell (``BUFx4_ASAP7_75t_L`` on every input)
   * - ``views_lef_pin_layer.sed``, the first M4 pin moved to M5
     - abstract against the routed DEF
     - ``col_bank[0]`` shapes differ, and it is on M5 where the pin order
       gives M4
   * - ``views_sdc_from_clock_port.sed``, budgets counted from the clock port
     - hand-off SDC against the source
     - 13 figures beyond 1 ps, among them setup -107.99 against 51.94 ps and
       hold -156.62 against 25.61 ps at SS
   * - ``views_model_slow_as_fast.sed``, the SS model handed over as FF
     - model against the routed block
     - 609 model arcs beyond 2 ps, among them the four clock tree arcs
   * - the source constraints in ``shift`` at SS, read with the kit's
       Liberty as installed
     - every register clock pin gets a rising edge
     - 6,880 clock pins without a rising edge: the 6,221 and 643 flops behind clock gates and the 16 memory clock pins
   * - the ``shift`` hand-off SDC at SS, read with the kit's Liberty
     - every register clock pin gets a rising edge
     - the same 6,880 clock pins
   * - the reference procedure made to return a spare flop, without the
       constraints' guard
     - no source reference is a spare flop
     - the ``sch_clk`` budgets count from ``spare_g00_flop_0``. With the guard the constraints take the register that arrives nearest it, and the case passes

Pin order
---------

The order of every edge is kept in ``flow/pin_order.tcl``. The flow places the
pins from it, and the floorplan check (``make layout-check``) fails when the
placed DEF holds an edge in any other order. Buses run from bit 0. The tables
give the order as routed.

Release 3.0 keeps the order, edges, layers and pitch of every pin of
releases 1.1 to 2.0.1 (sign-off's comparison of ports and pin order with
release 1.0 finds no change), and places them on the new outline. Release
3.1 places every pin exactly where release 3.0 does, on the same layer, and
the PINS sections of the two routed DEFs are identical. The tables below are
written from release 3.2's routed DEF, and the same script gave the same
rows from release 3.1's (run ``signoff-10``) and release 3.0's (run
``area-03``). Release 2.0.1's positions are those of release 1.1, in the
notes of its commit.

.. pin-table-begin

The tables are written by ``scripts/pin_table.tcl`` (``make pin-table RUN=signoff-13``)
from the routed DEF of run ``signoff-13`` (commit 86b9bd9). Positions are pin centres in um
from the die's lower left corner, along y on the west and east edges and along x on the north and
south edges. The pitch is the distance from the pin before.

West edge, north to south
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Order
     - Pin
     - Direction
     - Layer
     - Position (um)
     - Pitch (um)
   * - 0
     - ``cpu_req_valid``
     - input
     - M4
     - 65.964
     -
   * - 1
     - ``cpu_req_ready``
     - output
     - M4
     - 65.772
     - 0.192
   * - 2 to 73
     - ``cpu_req_desc[0] to [71]``
     - input
     - M4
     - 65.580 to 51.948
     - 0.192
   * - 74
     - ``gpu_req_valid``
     - input
     - M4
     - 51.756
     - 0.192
   * - 75
     - ``gpu_req_ready``
     - output
     - M4
     - 51.564
     - 0.192
   * - 76 to 147
     - ``gpu_req_desc[0] to [71]``
     - input
     - M4
     - 51.372 to 37.740
     - 0.192

East edge, north to south
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Order
     - Pin
     - Direction
     - Layer
     - Position (um)
     - Pitch (um)
   * - 0
     - ``dfi_cs_p0``
     - output
     - M4
     - 56.844
     -
   * - 1 to 14
     - ``dfi_address_p0[0] to [13]``
     - output
     - M4
     - 56.652 to 54.156
     - 0.192
   * - 15
     - ``col_valid``
     - output
     - M4
     - 53.964
     - 0.192
   * - 16
     - ``col_write``
     - output
     - M4
     - 53.772
     - 0.192
   * - 17 to 20
     - ``col_bank[0] to [3]``
     - output
     - M4
     - 53.580 to 53.004
     - 0.192
   * - 21 to 22
     - ``col_length[0] to [1]``
     - output
     - M4
     - 52.812 to 52.620
     - 0.192
   * - 23 to 38
     - ``col_id[0] to [15]``
     - output
     - M4
     - 52.428 to 49.548
     - 0.192
   * - 39 to 46
     - ``col_wbuf[0] to [7]``
     - output
     - M4
     - 49.356 to 48.012
     - 0.192
   * - 47 to 50
     - ``col_qos[0] to [3]``
     - output
     - M4
     - 47.820 to 47.244
     - 0.192
   * - 51
     - ``col_source``
     - output
     - M4
     - 47.052
     - 0.192
   * - 52
     - ``col_error``
     - output
     - M4
     - 46.860
     - 0.192

North edge, west to east
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Order
     - Pin
     - Direction
     - Layer
     - Position (um)
     - Pitch (um)
   * - 0
     - ``reg_req``
     - input
     - M5
     - 64.092
     -
   * - 1
     - ``reg_write``
     - input
     - M5
     - 64.284
     - 0.192
   * - 2 to 9
     - ``reg_addr[0] to [7]``
     - input
     - M5
     - 64.476 to 65.820
     - 0.192
   * - 10 to 41
     - ``reg_wdata[0] to [31]``
     - input
     - M5
     - 66.012 to 71.964
     - 0.192
   * - 42
     - ``cfg_clk``
     - input
     - M5
     - 72.156
     - 0.192
   * - 43
     - ``cfg_rst_n``
     - input
     - M5
     - 72.348
     - 0.192
   * - 44
     - ``reg_ack``
     - output
     - M5
     - 72.540
     - 0.192
   * - 45 to 76
     - ``reg_rdata[0] to [31]``
     - output
     - M5
     - 72.732 to 78.684
     - 0.192

South edge, west to east
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Order
     - Pin
     - Direction
     - Layer
     - Position (um)
     - Pitch (um)
   * - 0 to 15
     - ``scan_in[0] to [15]``
     - input
     - M5
     - 68.700 to 71.580
     - 0.192
   * - 16
     - ``scan_mode``
     - input
     - M5
     - 71.772
     - 0.192
   * - 17
     - ``scan_en``
     - input
     - M5
     - 71.964
     - 0.192
   * - 18
     - ``sch_clk``
     - input
     - M5
     - 72.156
     - 0.192
   * - 19
     - ``sch_rst_n``
     - input
     - M5
     - 72.348
     - 0.192
   * - 20 to 35
     - ``scan_out[0] to [15]``
     - output
     - M5
     - 72.540 to 75.420
     - 0.192

.. pin-table-end

Supply pins and IR drop
-----------------------

The supply pins are the block's M8 and M9 mesh, 1.6 um wide at a pitch of
21.6 um on both layers. M9 straps run north to south from y = 1.071 to
102.609 um, and M8 straps run west to east from x = 1.080 to 143.208 um.
Release 3.0 kept the straps' number and offsets and changed only their
lengths, and releases 3.1 and 3.2 keep release 3.0's straps.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Centres (um)
   * - ``VDD``
     - M9
     - 7
     - x = 7.68 + 21.6 k, k = 0 to 6
   * - ``VSS``
     - M9
     - 7
     - x = 5.08 + 21.6 k, k = 0 to 6
   * - ``VDD``
     - M8
     - 5
     - y = 7.68 + 21.6 k, k = 0 to 4
   * - ``VSS``
     - M8
     - 5
     - y = 5.08 + 21.6 k, k = 0 to 4

The static IR-drop limit is the specification's 2% a rail. The drop of the
block's own grid and that of the chip grid up to the block's pins add, so the
limit is shared between them. The block's figure is sign-off's, with 1.5 mW
for each memory and the sustained workload's activity. Release 1.1 gates the
memory clocks, which takes the block from 56.2 mW to 22.3 mW and its drop from
1.87% to 0.61%. Releases 2.0 and 2.0.1 at 0.9375 ns draw 25.22 mW at TT and
drop 0.73% on the worse rail. Release 3.0 drew 25.30 mW and dropped 1.13% on
VSS, worst at a clock leaf buffer in the south row's east pin channel.
Release 3.1 drew 25.33 mW and dropped 0.59% on VSS (4.15 mV). Release 3.2
draws 25.17 mW and drops 0.59% on VDD (4.11 mV) and 0.60% on VSS (4.21 mV),
worst at memory 1 (``g_memory[1].u_queue.u_memory.u_regfile``) as in
release 3.1, so the chip grid's share is 1.40%. Sign-off computes the drop
with ideal supplies at the seven M9 pin shapes of each net. Neither the rise in
release 3.0 nor the fall in release 3.1, each at nearly the same power, was
traced.

.. list-table::
   :header-rows: 1

   * - Share of the 2% (14.0 mV of 0.70 V)
     - Release 1.0
     - Releases 1.1 to 1.2.1
     - Releases 2.0, 2.0.1
     - Release 3.0
     - Release 3.1
     - Release 3.2
   * - Block's own grid, sign-off
     - 1.87% (13.1 mV)
     - 0.61% (4.2 mV)
     - 0.73% (5.1 mV)
     - 1.13% (7.9 mV)
     - 0.59% (4.2 mV)
     - 0.60% (4.2 mV)
   * - Left to the chip grid at the block's supply pins
     - 0.13% (0.9 mV)
     - 1.39% (9.8 mV)
     - 1.27% (8.9 mV)
     - 0.87% (6.1 mV)
     - 1.41% (9.8 mV)
     - 1.40% (9.8 mV)

At 1.25 ns the same workload draws less current and the drop is smaller
(an estimate, not run: :doc:`spec`, The 6400 grade at 1.25 ns). The split
must still be agreed between the two levels before the chip grid is
designed. Release 3.2 leaves the chip grid 0.01% (about 0.06 mV) less than
release 3.1, so a chip grid designed to release 3.1's share must be checked
against 1.40%. One designed to the share of any earlier release stays within
it, and one designed to release 3.0's share of 0.87% keeps 0.53% of margin.

Clocks and resets
-----------------

- ``sch_clk`` is the channel's command clock, the clock with which the PHY
  samples ``dfi_*`` (DFI frequency ratio 1:1): 1066.7 MHz on an LPDDR5X-8533
  channel and 800 MHz on an LPDDR5-6400 channel (800 MHz in releases 1.x).
  Its pin is at the middle of the south edge, where the block's tree has its
  root.
- ``cfg_clk`` is the 100 MHz register clock, asynchronous to ``sch_clk``. Its
  pin is on the north edge.

The four copies must be balanced at the top. The insertion delay of each
clock is counted from the bare clock pin, with no driving cell and a 0 ps
transition there, to every register and memory clock pin. The clock gates'
own pins are no sinks, and neither tree inverts. "Derated" applies the
constraints' 0.95 early and 1.05 late, as the chip level applies them to the
models' arcs. "Behind ``BUFx4``" puts the source constraints' driving cell in
front of the pin, as sign-off and the port budgets do.

.. list-table:: Clock insertion delay (ps), earliest to latest, release 3.2 layout
   :header-rows: 1
   :widths: 8 10 26 8 16 16 16

   * - Corner
     - Clock
     - Sinks
     - Pins
     - From the pin, derated
     - From the pin, without derates
     - Behind ``BUFx4``, derated
   * - SS
     - ``sch_clk``
     - all
     - 10,159
     - 139.3 to 205.4
     - 146.6 to 195.6
     - 161.2 to 231.0
   * - SS
     - ``sch_clk``
     - ungated flops
     - 3,858
     - 148.4 to 193.3
     - 156.2 to 184.1
     - 170.4 to 219.0
   * - SS
     - ``sch_clk``
     - flops behind a clock gate
     - 6,221
     - 157.8 to 205.4
     - 166.1 to 195.6
     - 179.7 to 231.0
   * - SS
     - ``sch_clk``
     - spare flops
     - 64
     - 149.5 to 193.2
     - 157.4 to 184.0
     - 171.5 to 218.8
   * - SS
     - ``sch_clk``
     - memory clock pins
     - 16
     - 139.3 to 168.1
     - 146.6 to 160.1
     - 161.2 to 193.7
   * - SS
     - ``cfg_clk``
     - all
     - 765
     - 96.8 to 140.5
     - 101.9 to 133.8
     - 113.2 to 159.2
   * - SS
     - ``cfg_clk``
     - ungated flops
     - 100
     - 96.8 to 118.2
     - 101.9 to 112.6
     - 113.2 to 136.9
   * - SS
     - ``cfg_clk``
     - flops behind a clock gate
     - 643
     - 108.7 to 140.5
     - 114.5 to 133.8
     - 125.1 to 159.2
   * - SS
     - ``cfg_clk``
     - spare flops
     - 22
     - 97.1 to 117.0
     - 102.3 to 111.4
     - 113.5 to 135.7
   * - TT
     - ``sch_clk``
     - all
     - 10,159
     - 103.0 to 152.2
     - 108.4 to 144.9
     - 116.7 to 168.2
   * - TT
     - ``sch_clk``
     - ungated flops
     - 3,858
     - 110.9 to 144.9
     - 116.7 to 138.0
     - 124.7 to 160.9
   * - TT
     - ``sch_clk``
     - flops behind a clock gate
     - 6,221
     - 117.0 to 152.2
     - 123.1 to 144.9
     - 130.7 to 168.2
   * - TT
     - ``sch_clk``
     - spare flops
     - 64
     - 112.1 to 144.7
     - 118.0 to 137.8
     - 125.9 to 160.7
   * - TT
     - ``sch_clk``
     - memory clock pins
     - 16
     - 103.0 to 125.9
     - 108.4 to 119.9
     - 116.7 to 141.9
   * - TT
     - ``cfg_clk``
     - all
     - 765
     - 73.5 to 104.8
     - 77.4 to 99.8
     - 84.2 to 116.8
   * - TT
     - ``cfg_clk``
     - ungated flops
     - 100
     - 73.5 to 89.6
     - 77.4 to 85.3
     - 84.2 to 101.6
   * - TT
     - ``cfg_clk``
     - flops behind a clock gate
     - 643
     - 81.5 to 104.8
     - 85.7 to 99.8
     - 92.1 to 116.8
   * - TT
     - ``cfg_clk``
     - spare flops
     - 22
     - 73.6 to 88.7
     - 77.5 to 84.5
     - 84.3 to 100.8
   * - FF
     - ``sch_clk``
     - all
     - 10,159
     - 82.4 to 123.1
     - 86.8 to 117.2
     - 91.7 to 133.8
   * - FF
     - ``sch_clk``
     - ungated flops
     - 3,858
     - 89.6 to 117.1
     - 94.3 to 111.5
     - 98.9 to 127.8
   * - FF
     - ``sch_clk``
     - flops behind a clock gate
     - 6,221
     - 93.5 to 123.1
     - 98.4 to 117.2
     - 102.8 to 133.8
   * - FF
     - ``sch_clk``
     - spare flops
     - 64
     - 90.9 to 117.0
     - 95.7 to 111.4
     - 100.2 to 127.7
   * - FF
     - ``sch_clk``
     - memory clock pins
     - 16
     - 82.4 to 101.7
     - 86.8 to 96.9
     - 91.7 to 112.4
   * - FF
     - ``cfg_clk``
     - all
     - 765
     - 60.0 to 84.8
     - 63.2 to 80.7
     - 67.2 to 92.9
   * - FF
     - ``cfg_clk``
     - ungated flops
     - 100
     - 60.0 to 73.3
     - 63.2 to 69.8
     - 67.2 to 81.5
   * - FF
     - ``cfg_clk``
     - flops behind a clock gate
     - 643
     - 65.9 to 84.8
     - 69.3 to 80.7
     - 73.0 to 92.9
   * - FF
     - ``cfg_clk``
     - spare flops
     - 22
     - 60.2 to 72.7
     - 63.3 to 69.2
     - 67.3 to 80.8

.. list-table:: Mean clock arrival at the flops (ps), release 3.2 layout
   :header-rows: 1

   * - Corner
     - ``sch_clk``, behind ``BUFx4`` (the budgets' mean)
     - ``sch_clk``, from the pin
     - ``cfg_clk``, behind ``BUFx4``
     - ``cfg_clk``, from the pin
   * - SS
     - 199.0
     - 175.1
     - 140.5
     - 123.0
   * - TT
     - 145.7
     - 130.8
     - 103.3
     - 92.0
   * - FF
     - 115.5
     - 105.5
     - 82.1
     - 74.4

The table was written by ``make clock-insertion``
(``scripts/clock_insertion.tcl``, ``build/insertion/insertion_*.txt``) after
``make views`` in the sign-off run of the release 3.2 layout, one OpenROAD
session a corner on the hand-off netlist and parasitics, with the ``func``
constraints. Spare flops are a kind of their own, and the six flops of the
reset synchronisers are among the ungated ones. The memory clock pins sit
behind their own clock gates. From release 3.0 the gates of each pin channel hang on a
``BUFx12`` of their own (``memory_clock_buffer_N``), fed from the net below
the root buffer and placed beside it, not on a tree net, so the memories are
clocked ahead of the flops (:doc:`floorplan`, Clock tree).

The "all" rows without derates are what the timing models carry: the first
entry (0 ps) of ``min_clock_tree_path`` and ``max_clock_tree_path`` on each
clock pin equals the routed block's insertion, as the views' arc session
measures it, within 0.01 ps, and the table's rows within 0.1 ps. ``make
views`` fails beyond 2 ps.
The chip's timer reads the later entries at the transition of its own clock
driver and adds that driver's delay ahead of the pin.

The port budgets count from the mean arrival at the flops, midway between
early and late, with ``BUFx4`` in front of each clock pin. From the bare pin
the same mean is 23.9 ps earlier on ``sch_clk`` and 17.5 ps earlier on
``cfg_clk`` at SS, which is the driver's delay and the slower tree behind its
transition. Sign-off's clock check, on its own parasitics, puts the mean at
199.2, 146.0 and 115.8 ps on ``sch_clk`` and 140.0, 103.1 and 81.9 ps on
``cfg_clk`` at SS, TT and FF, within 0.5 ps of the table, and every port
register within 11.8 ps of the mean at SS on ``sch_clk`` and within 17.0 ps
on ``cfg_clk`` (limits 46.9 ps and 0.5 ns). The chip tree should clock the
PHY and the fabric registers that face a copy at that mean after the edge
leaves a ``BUFx4``-like driver ahead of the copy's clock pin, or at the
mean from the pin plus its own driver's share, from the models' table. Any
other offset comes out of the outside budget.

The hand-off SDC states the same offset through the reference register of
each clock and corner, whose clock pin it names in ``-reference_pin``, with
its early and late arrival in the SDC's comments (Constraints, above).

Both resets assert asynchronously and are released through synchronisers in
their own domains. To take effect at a given rising edge, ``sch_rst_n`` must
assert at least 1 ns before it and ``cfg_rst_n`` at least 6 ns before it. Each
clock must run at least three cycles while its reset is held, and the first
access or transfer can follow at the third rising edge after release. Either
reset can be applied alone. After a reset of ``sch_clk`` alone the scheduler
first completes a restart request with the ``cfg_clk`` domain, which can
start during the reset and ends at most 58 ns after the release of
``sch_rst_n``. It ends about 5 ns after the release when the reset lasted
60 ns or more, and within three ``cfg_clk`` cycles when the reset started
45 ns or more after the previous exchange ended. The longest waits follow a
short reset started while the previous exchange's answer is still high,
because the new request waits for that answer to fall. Once the exchange
has ended, the scheduler acknowledges its fetch of the committed copy and
takes a new snapshot (:doc:`interface`, Resets). Activation after such a
reset comes that much later, and until the new snapshot the status registers
show the last one from before the reset. The timing models carry the reset
ports only as setup arcs to their clocks, so the chip level must time the
reset nets to these figures.

Port timing
-----------

The block's share of each port budget is what is left of the cycle after the
budget outside and 40 ps of uncertainty, counted from the mean arrival
(:doc:`spec`, Timing budgets). At 0.9375 ns the outputs settle at SS as
follows (``make port-settle`` on the release 3.2 layout, on the routed
netlist with the views' SS parasitics, whose mean arrivals are 199.0 ps on
``sch_clk`` and 140.5 ps on ``cfg_clk``):

.. list-table:: Latest output change at SS (ps), release 3.2 layout
   :header-rows: 1
   :widths: 22 26 18 16 18

   * - Outputs
     - After the clock pin
     - After the mean arrival
     - The block keeps
     - Left for the wire and receiver
   * - ``dfi_cs_p0``, ``dfi_address_p0``
     - 352.5 (328.6 without the reset paths)
     - 153.5
     - 272.5
     - 744.0
   * - ``col_*``
     - 410.2
     - 211.2
     - 347.5
     - 686.3
   * - ``*_req_ready``
     - 421.5
     - 222.5
     - 397.5
     - 675.0
   * - ``reg_ack``, ``reg_rdata``
     - 689.4 (426.9 without the reset paths)
     - 548.9
     - 5,960
     - 9,411.1

The last column is the cycle less the change after the mean arrival and the
40 ps of uncertainty, which is what the wire and the receiver's setup can
take if the receiver is clocked at the mean arrival. For the DFI command
that leaves the wire and the PHY 744.0 ps of the 937.5 ps cycle, 119.0 ps
more than the 625 ps budget, and the column report leaves the data path
686.3 ps against its 550 ps. The latest DFI change comes from an output stage
of the ``sch_clk`` reset synchroniser
(``u_sch_reset.g_staged.output_stages[1]``) and the latest register port
change from the ``cfg_clk`` one (``u_cfg_reset.stages[1]``), whose outputs
change only when a reset is released. The latest column report and ready
changes come from functional registers (``u_arbiter.col_wbuf[4]`` and
``u_cpu_ingress.req_ready``). The ``sch_clk`` inputs keep at least
132.90 ps of setup at SS against the request ports' 397.5 ps (source
constraints in the views' comparison), so the request paths inside take at
most 264.60 ps. Sign-off's timing gives +137.5 ps at ``cpu_req_valid``, its
worst input.

The settle times run from the bare clock pin and the mean from behind
``BUFx4``. The budgets' ``-max`` delays start at the reference's late
arrival, 16.8 ps after the mean at SS, and ``BUFx4`` moves the mean by
23.9 ps. The column "The block keeps" less "After the mean arrival" (+119.0,
+136.3 and +175.0 ps) therefore runs about 11 ps above the output setup
slack of the same parasitics, whose worst output keeps +107.87 ps in the
views' comparison. Sign-off reads +108.1 (``dfi_address_p0[11]``), +129.4
(``col_wbuf[4]``) and +165.0 ps (``cpu_req_ready``) on its own parasitics,
6.9 to 10.9 ps below that column. On release 3.1's layout its column report
figure was 14.7 ps above ours and on release 3.0's 2.1 ps above, and we
have not traced those differences.

On an LPDDR5-6400 channel the cycle is 312.5 ps longer while the outside
budgets stay in nanoseconds, so the last two columns gain 312.5 ps on every
``sch_clk`` row. The block was not
timed at 1.25 ns (:doc:`spec`, The 6400 grade at 1.25 ns).

The release 3.2 timing models give the ports the figures below, read from
the arc logs that ``make views`` wrote on the release 3.2 layout
(``build/views/logs/arcs_SS_model.txt`` and ``arcs_FF_model.txt``). There
each model is timed in its wrapper against its clock pin, with the 10 fF
load, the 0.95 and 1.05 derates and no uncertainty. Setup and hold are
counted before and after the rising edge at the clock pin, and a negative
setup lets the data arrive after that edge. The routed block gives the same
figures within 0.52 ps (Timing models, above). ``scan_en`` and ``scan_mode``
have no arcs, because the models are written from the ``func`` SDC, which
holds both at 0. ``reg_wdata[30]`` and ``reg_wdata[31]`` have no arcs either,
because they reach no cell.

.. list-table:: Input requirements of the timing models (ps), largest of each group, release 3.2 layout
   :header-rows: 1

   * - Inputs
     - Clock
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - ``cpu_req_valid``
     - ``sch_clk``
     - 65.87
     - 101.03
     - 22.27
     - 72.04
   * - ``cpu_req_desc``
     - ``sch_clk``
     - -13.75
     - 107.42
     - -21.90
     - 73.68
   * - ``gpu_req_valid``
     - ``sch_clk``
     - -0.26
     - 85.12
     - -13.32
     - 63.82
   * - ``gpu_req_desc``
     - ``sch_clk``
     - -13.29
     - 109.42
     - -21.97
     - 74.96
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``cfg_clk``
     - 39.25
     - 56.00
     - 10.27
     - 44.17
   * - ``scan_in[0]`` to ``[14]``
     - ``sch_clk``
     - -0.04
     - 125.07
     - -4.39
     - 76.89
   * - ``scan_in[15]``
     - ``cfg_clk``
     - 10.81
     - 47.01
     - 0.63
     - 35.94

.. list-table:: Output changes of the timing models after the clock pin (ps), release 3.2 layout
   :header-rows: 1

   * - Outputs
     - Clock
     - Earliest, SS
     - Latest, SS
     - Earliest, FF
     - Latest, FF
   * - ``cpu_req_ready``, ``gpu_req_ready``
     - ``sch_clk``
     - 323.53
     - 421.77
     - 185.50
     - 238.57
   * - ``dfi_cs_p0``, ``dfi_address_p0``
     - ``sch_clk``
     - 259.61
     - 352.73
     - 147.57
     - 205.54
   * - ``col_*``
     - ``sch_clk``
     - 258.88
     - 410.20
     - 147.60
     - 220.32
   * - ``reg_ack``, ``reg_rdata``
     - ``cfg_clk``
     - 243.26
     - 689.93
     - 136.93
     - 383.34
   * - ``scan_out[0]`` to ``[14]``
     - ``sch_clk``
     - 273.44
     - 393.86
     - 155.20
     - 220.71
   * - ``scan_out[15]``
     - ``cfg_clk``
     - 283.89
     - 329.43
     - 157.36
     - 179.88

Hold margin at the chip level
-----------------------------

The block keeps at least 6 ps of hold slack at FF in every mode at sign-off,
as a goal on the hold slack in its sign-off configuration. In flat timing
across a hierarchy, hold inside a block reads 4 to 6 ps worse than in the
block's own timing, so that margin is kept inside the block rather than left
to the top. The flow repairs hold with 8 ps of margin after the clock tree and
at global routing, and with 11 ps in the post-route ECO, which added 77 hold
cells on the release 3.2 layout. The ECO takes the larger margin because the
flow's own extraction has read a memory address input's hold 3.4 ps better
than sign-off's (run record "Sign-off 12").

.. list-table:: Worst hold slack at sign-off (ps), release 3.2 layout
   :header-rows: 1

   * - Corner
     - ``func``, ``shift``, ``capture``
   * - SS
     - +25.4
   * - TT
     - +15.1
   * - FF
     - +8.6

The three modes give the same figure at each corner. At SS and TT the worst
path runs from ``scan_in[4]`` to the scan input (pin ``SI``) of a window
flop of bank 11 (``g_bank[11].u_window.g_slot[0].stored[9]``), so its slack
also rests on the early arrival that the chip gives that port against its
budget. At FF it lies inside the block, from memory 4's read address
register to the memory's read address input
(``g_memory[4].u_queue.read_address[0]`` to ``raddr_in[0]``). At FF the
scan inputs keep at least +11.0 ps of hold (``scan_in[4]``), the functional
inputs +11.7 ps (``gpu_req_desc[46]``) and the outputs +40.9 ps
(``dfi_address_p0[8]``). Our own extraction reads +11.06 ps at FF
(Constraints, above). Release 3.1 kept +7.8 ps at FF, so a chip team that
budgeted the block's hold from release 3.1 has 0.8 ps more inside the block.
The chip has not yet been timed flat with four copies.

Bus ownership and start-up
--------------------------

The PHY's training sequencer owns the DFI command bus until the scheduler is
active, and again once software has cleared ``CTRL.ENABLE`` and
``STATUS.IDLE`` reads 1. A start-up runs:

1. PHY initialisation, training, mode registers and ZQ, by the PHY.
2. Software programs ADDR_MAP, the TIMING registers and REFRESH from the
   table of the channel's grade (Timing tables, below), AGE and QUANTUM, then
   writes CTRL.ENABLE = 1 and COMMIT = 1, and polls
   COMMIT.BUSY.
3. The block sends PREab and REFab, then traffic, and refreshes by itself from
   then on.

To change the address map, software clears ENABLE, commits, waits for IDLE,
and commits the new map with ENABLE = 1.

A reset of ``sch_clk`` alone in mid-traffic can cut an ACT-1 off its ACT-2, so
the PHY should reinitialise the device after such a reset.

Timing tables
-------------

The TIMING registers and REFRESH hold DRAM rules in ``sch_clk`` cycles, so
each grade has a table of its own (:doc:`interface`, Register port, Timing
tables):

- An LPDDR5X-8533 channel at 0.9375 ns programs the LPDDR5X-8533 column,
  with tREFI 4,073.
- An LPDDR5-6400 channel at 1.25 ns programs the LPDDR5-6400 column, with
  tREFI 3,051.

Both tables are derived there from one set of device times. A device with
other latencies or times is programmed with its own values, by the same
rules.

The registers reset to the 8533 table, except tREFI, which resets to 3,033.
Every least distance of the 8533 table is at least as long in cycles as the
6400 one, and 3,033 keeps REFab within 3.9 us on both grades, so a block left
at its reset values breaks no DRAM rule on either grade. On a 6400 channel it
then runs with the longer 8533 distances, so the driver should still program
the 6400 table.

The 8533 tREFI must not be used at 1.25 ns. Its 4,073 cycles last 5.09 us
there, and REFab then comes later than 3.9 us after the previous one. The
bench's refresh run at 1.25 ns with the 8533 table took 37,300 cycles for
nine intervals against 28,080 and failed, as it must (run record "Bench at
both grades", commit 7101af1). The same run with the reset values took
27,938 cycles. The 6400 table itself runs only in the bench's ``random``
run, where the checker holds each REFab interval to tREFI + 69 cycles, and
no sign-off, static timing, power or gate-level run was made at 1.25 ns
(:doc:`spec`, The 6400 grade at 1.25 ns).

Identification
--------------

From release 1.2.1, register 0x14 (ID) tells software which release of the
block it drives (:doc:`interface`, Identification). Release 3.2 reads
0x0000_1320, release 3.1 0x0000_1310 and releases 2.0, 2.0.1 and 3.0
0x0000_1200, each set by the register block's parameters rather than by
spare gates as in release 1.2.1. A driver reads it once at start-up, in any
state of the scheduler, with an ordinary read of the register port:

.. code-block:: c

   uint32_t id = sch_read(0x14);
   if (id == 0) {
       /* release 1.2 or earlier: no identification register */
   } else {
       unsigned block = (id >> 12) & 0xff;   /* 0x01: this scheduler */
       unsigned major = (id >> 8) & 0xf;
       unsigned minor = (id >> 4) & 0xf;
       unsigned metal = id & 0xf;            /* 2.0 to 3.0: 2, 0, 0; 3.1: 3, 1, 0; 3.2: 3, 2, 0 */
   }

.. list-table:: ID register by release
   :header-rows: 1

   * - Release
     - ID (0x14)
   * - 1.0, 1.1, 1.2
     - 0x0000_0000 (no register at 0x14)
   * - 1.2.1
     - 0x0000_1121
   * - 2.0, 2.0.1, 3.0
     - 0x0000_1200
   * - 3.1
     - 0x0000_1310
   * - 3.2
     - 0x0000_1320

Writes to 0x14 are acknowledged and change nothing, and bits 31:20 read 0.
Releases 3.1 and 3.2 each change the restart exchange and read a value of
their own, so software can tell releases 3.0, 3.1 and 3.2 apart. Releases
2.0, 2.0.1 and 3.0 share the RTL and read the same value, which does no harm
because their function is the same. Release 1.1 changed the queue room rule
and release 1.2 only the layout, so a driver that must tell 1.1 from 1.2
cannot do it from this register, since both read 0. Nor can a driver tell
the grade from it, because both grades run the same netlist.
The driver must know the channel's grade to pick the timing table.

Data path
---------

Every accepted request is reported once on ``col_*``, in the cycle its
column command is on ``dfi_*``. The data path schedules write data and read
capture from that report and its own write and read latencies. A report with
``col_error`` = 1 has no DRAM command behind it. No write data is sent, and a
read gets an error response from the data path.

Scan
----

There are sixteen chains, from ``scan_in[15:0]`` to ``scan_out[15:0]`` on the
south edge. They shift at 100 MHz with ``scan_mode`` = 1 and ``scan_en`` = 1,
and both clocks are driven at 10 ns from their own pins in the test modes.
``scan_mode`` = 1 also passes the raw reset ports to every flop, and the tester
changes them only between clock pulses. The chains are balanced within each
clock domain, and a chain may invert because the kit's scan flip-flop has only
an inverted output. In release 3.2 they are:

.. list-table:: Scan chains, release 3.2 layout
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Output against input
   * - 0, 3, 6, 9, 12
     - ``sch_clk``
     - 671
     - inverted
   * - 1, 2, 4, 5, 7, 8, 10, 11, 13, 14
     - ``sch_clk``
     - 672
     - true
   * - 15
     - ``cfg_clk``
     - 741
     - inverted

After the clock tree each domain's flops are taken again in the order of a
walk down its tree, whole leaves in turn, and cut into the domain's chains
again with lengths within one flop (``flow/scan_reorder.tcl``). Each chain
keeps one of the domain's old last flops. Release 3.2 chains one more
``sch_clk`` flop than release 3.1, the restart exchange's register that marks
a reset in progress (``u_shadow.in_reset``), so the lengths, the order and
the membership of the chains all differ from release 3.1's. The pattern
generator must read the chains from the release 3.2 netlist.

The counts come from the chain trace of ``scripts/scan_flush.tcl`` on the
release 3.2 layout, which finds 10,816 chained flops and 86 spare flops off
the chains. The flow's chain report (``scan_chains.rpt``) gives the same
lengths, but it is written when the chains are first stitched, before the
reorder, and its first and last flops are not those of the routed netlist.
No chain holds an inverter from repair, so each chain's polarity follows
from its flop count. ``make scan-flush`` shifts a pattern through each chain
in the routed netlist, and passed on all 16 chains in the sign-off run of
this layout (run record "Sign-off 13").

Six flip-flops are not scanned. They are the flops of the asynchronous reset
synchronisers (``DFFASRHQNx1``), for which the kit has no scan twin:

.. list-table:: Unscanned flip-flops
   :header-rows: 1

   * - Flop
     - Clock
     - Role
   * - ``u_sch_reset.stages[0]``, ``u_sch_reset.stages[1]``
     - ``sch_clk``
     - synchroniser, in the middle of the block
   * - ``u_sch_reset.g_staged.output_stages[0]``
     - ``sch_clk``
     - output stage for the west outputs (``*_req_ready``)
   * - ``u_sch_reset.g_staged.output_stages[1]``
     - ``sch_clk``
     - output stage for the east outputs (``dfi_cs_p0``,
       ``dfi_address_p0``, ``col_valid``)
   * - ``u_cfg_reset.stages[0]``, ``u_cfg_reset.stages[1]``
     - ``cfg_clk``
     - synchroniser of the register block

In the test modes ``scan_mode`` passes the raw reset port around each of them
(:doc:`spec`, Clocks and resets), so the logic that they reset is controlled
from the ``sch_rst_n`` and ``cfg_rst_n`` pins.

No chain crosses between the domains, and none ends on a synchroniser's first
stage or on a flop that feeds the other domain. In capture (``scan_en`` = 0)
every flop takes its functional input, and the paths between the two domains
keep their bound of one ``sch_clk`` period (937.5 ps) with no hold check, as
in functional mode. A capture should therefore pulse one clock at a time, or
the pattern generator must mask the flops that receive a crossing.

The block also holds 844 spare cells in 32 groups (``spare_g*``,
:doc:`floorplan`, Spare cells): 534 spares, 86 of them scan flops, and 310
tie low cells. The spare flops are off the chains, with ``D``, ``SI`` and
``SE`` tied low and ``QN`` open, and are clocked from the trees (64 on
``sch_clk``, 22 on ``cfg_clk``). They load 0 at every edge in every mode. The
spare gates have their inputs tied low and their outputs open. None of their
faults can be observed, so the pattern generator should leave every
``spare_g*`` cell out of the fault list. A metal change that uses a spare
cell clears its ``dont_touch`` and takes it off the tie net. A spare flop
that it uses is either linked into a chain of its clock in metal or listed as
unscanned.

Releases 2.0 to 3.2 build the ID register in the RTL and use no spare cell,
and every ``spare_g*`` cell stays out of the fault list.

Spares left for the next metal change
-------------------------------------

Release 3.2 uses none of its spares, so every group holds its whole mix: 21
groups of 25 cells and 11 register groups of 29, with two ``cfg_clk`` flops
and two more tie cells each (:doc:`floorplan`, One group, and Groups and
sites). Every spare sits beside a ``TIELOx1`` of its own row, and no tie
cell serves more than three spares. Cutting a spare off its tie net routes
that net again, and a tie net that reached M4 would cost the M4 and V3
masks as well. In release 3.2 every tie net stays within M2 and M3 (534 of
534 spares), so a metal change that uses any spare stays within M2 and M3.
Every tie net is at most 2.1 um long. The spare check prints these figures
by group (``make spares-check``, ``ties`` lines, and ``left`` lines after a
metal change).

.. list-table:: Spares in release 3.2
   :header-rows: 1

   * - Kind
     - Spares
     - Tie nets on M2 and M3
     - Largest distance to the nearest, elsewhere and beside the memories (um)
   * - ``INV``
     - 64
     - 64
     - 21.4, 28.4
   * - ``NAND2``
     - 64
     - 64
     - 20.3, 27.5
   * - ``NOR2``
     - 64
     - 64
     - 22.1, 29.6
   * - ``AOI21``
     - 32
     - 32
     - 21.8, 28.8
   * - ``OAI21``
     - 32
     - 32
     - 21.7, 29.1
   * - ``AOI22``
     - 32
     - 32
     - 21.8, 29.8
   * - ``OAI22``
     - 32
     - 32
     - 22.3, 29.3
   * - ``XOR2``
     - 32
     - 32
     - 22.0, 29.6
   * - ``AO22``
     - 32
     - 32
     - 22.2, 29.0
   * - ``BUF``
     - 32
     - 32
     - 21.8, 29.3
   * - ``sch_clk`` flop
     - 64
     - 64
     - 20.8, 27.8
   * - ``cfg_clk`` flop
     - 22, in the register groups
     - 22
     - 19.8 from any ``cfg_clk`` flop
   * - Tie high
     - 32
     - 32 (output open, no tie net)
     - 22.7, 29.9
   * - Tie low
     - 310, the sources of the tie nets
     -
     -

The distances are the spare check's largest, from a standard cell to the
nearest spare of the kind, given apart for the cells in a pin channel or on
a memory halo (bounds 27 and 42 um, and 25 um from every ``cfg_clk`` flop to
a ``cfg_clk`` spare flop). The table comes from the ``distance``, ``ties``
and ``layers`` lines of ``make spares-check`` (``scripts/check_spares.tcl``)
on the routed DEF of the release 3.2 layout, run as a step of that layout's
sign-off run (run record "Sign-off 13"). It passed every item.
