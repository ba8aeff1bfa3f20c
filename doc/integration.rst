Integration notes
=================

The phone processor carries four copies of ``lyrebird_sch``, one per 16-bit
channel. Each copy takes request descriptors from the fabric on its west edge
and drives the PHY's DFI command path and the channel's data path from its east
edge. The register port is on the north edge, and the clocks, resets and scan
are on the south edge. These notes are for the team that places the four copies
and closes the chip around them.

Figures that rest on the memories' typical-only timing view are estimates.

These notes describe release 3.0, release 2.0.1's block on a smaller
outline for a chip with four channel slots of less area. Its figures come
from the release 3.0 layout (run record "Area 03: release 3.0's layout and
its sign-off") and from the sign-off and views of that layout, unless they
name another run. The release run, which builds the same layout again, is
recorded in the run record "Release 3.0". Release 2.0.1 stays the release
for a chip on release 1.0's outline, and its own notes are those of its
commit.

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

``make views`` writes the views under ``build/views/`` from the signed-off
routed database and checks them. It never starts the flow. The views are
generated and are not committed. The figures in this section come from ``make
views`` on the release 3.0 layout in its sign-off run, where every check
of the views passed (run record "Area 03: release 3.0's layout and its
sign-off"), unless they say otherwise. The
release run builds the same layout byte for byte and writes the views
again.

From release 2.0.1 to release 3.0 the chip team takes every view again:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - View
     - Take again
     - Release 3.0 against release 2.0.1
   * - Layout (GDS)
     - yes
     - a new outline, placement and routing on new base layers
   * - Netlist
     - yes
     - the same synthesised netlist, placed and routed again, with new
       clock tree, repair, hold cells, spares and chain order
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
     - a new outline and new pin positions, the same pin order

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
  clock arrival, which a sign-off helper finds in the layout at each corner
  alone. Each hand-off file names that corner's register in
  ``-reference_pin``, and its comments give the register's early and late
  arrival after the clock port.
- The crossing bounds are written by clock, as ``-from [all_registers -clock
  cfg_clk] -to [get_clocks sch_clk]`` and the reverse, in place of a list of
  every register.

Every ``-max`` port delay counts from the reference's late arrival and every
``-min`` one from its early arrival. The helper takes a different register at
each corner, and registers with the same mean differ in their early and late
arrivals by a few picoseconds, so one register stands for all three only
approximately. On the release 3.0 layout the nearest one lies 0.66 ps from
the three ``sch_clk`` references (30 of 10,072 within 1.0 ps, 674 within
2.0 ps) and 0.68 ps from the ``cfg_clk`` ones (5 of 739 within 1.0 ps). On
release 2.0.1's layout none came within 1.0 ps on ``sch_clk``, and the picks
move with every layout. A file for each corner removes the offset. A spare
flop, which a metal change may rewire, is never a reference: where the
helper returns one, the constraints take the register that arrives nearest
it, and ``make views`` fails if a source reference is a spare. The references of the release 3.0 layout, the same in every mode, are:

.. list-table:: Hand-off reference registers (clock pin ``CLK``), release 3.0 layout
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
     - ``g_bank[11].u_window.g_slot[3].stored[53]$_DFF_P_``
     - behind a clock gate
     - 180.85 to 213.78
     - 197.31
   * - SS
     - ``cfg_clk``
     - ``u_registers.software[100]$_SDFFE_PP1P_``
     - behind a clock gate
     - 120.25 to 145.46
     - 131.76
   * - TT
     - ``sch_clk``
     - ``g_bank[1].u_window.g_slot[3].stored[45]$_DFF_P_``
     - behind a clock gate
     - 133.73 to 156.50
     - 145.11
   * - TT
     - ``cfg_clk``
     - ``u_registers.committed[29]$_SDFF_PP0_``
     - behind a clock gate
     - 87.17 to 103.86
     - 95.50
   * - FF
     - ``sch_clk``
     - ``g_bank[7].u_window.candidate_fields[54]$_DFF_P_``
     - ungated
     - 106.16 to 124.60
     - 115.38
   * - FF
     - ``cfg_clk``
     - ``u_registers.committed[24]$_SDFF_PP0_``
     - behind a clock gate
     - 69.46 to 82.42
     - 75.93

These come from the hand-off parasitics. Sign-off extracts its own, whose
figures differ slightly, and there it takes other registers near the same
means (its clock check gives 197.7, 145.4 and 115.8 ps on ``sch_clk``, and
131.0, 95.1 and 75.6 ps on ``cfg_clk``).

Each hand-off SDC is read back alone in OpenSTA, the timer that sign-off
runs, with only the netlist, the Liberty and one corner's SPEF, in a fresh
session for each mode and corner, and the source constraints are timed in the
same way with their helper. ``make views`` fails if the two differ by more
than 1 ps in any of these figures: the worst setup and hold slack overall,
for each capture clock, and from the inputs and to the outputs of each clock.
On the release 3.0 layout every figure was equal, in every mode at SS, TT
and FF:

.. list-table:: Worst slack (ps), source constraints and hand-off SDC alike, release 3.0 layout
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - 32.06
     - 150.41
     - 175.83
     - 17.20
     - 10.09
     - 6.20
   * - ``shift``
     - 412.61
     - 571.11
     - 658.86
     - 17.20
     - 10.09
     - 6.20
   * - ``capture``
     - 412.61
     - 571.11
     - 658.86
     - 17.20
     - 10.09
     - 6.20

These slacks come from our own extraction, which reads differently from
sign-off's (+44.6 ps setup and +7.1 ps hold, the worst over its corners, in
the sign-off of the same layout). Our ``func`` setup at SS is 12.5 ps
lower than sign-off's, where release 2.0.1's was 5.7 ps lower; we have not
traced the difference.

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
its ``shift`` run clocks every register: 10,136 ``sch_clk`` flops and 761
``cfg_clk`` flops as clock sinks at SS, TT and FF, the same as in ``func``.
Our own sessions read copies of the kit's sequential Liberty without the
condition, which ``scripts/liberty_gate_arcs.py`` writes into the build
folder. Each session counts the register and memory clock pins that get a
rising edge, fails on any that get none, and ``make views`` sets the counts
beside sign-off's sinks: 10,136 flops and 16 memory clock pins on
``sch_clk`` and 761 flops on ``cfg_clk`` in every mode and corner, in both
SDCs.

A chip team that reads the ``shift`` hand-off SDC in OpenSTA with the kit's
Liberty as installed loses the following, and no message says so:

- the shift paths into and out of the 6,221 ``sch_clk`` and 643 ``cfg_clk``
  flops behind clock gates and into the 16 memory clock pins, since only the
  3,915 and 118 ungated flops, spare flops among them, are clocked;
- every port budget whose reference register sits behind a clock gate,
  which on the release 3.0 layout are the ``sch_clk`` budgets at SS and TT
  and the ``cfg_clk`` budgets at every corner (Constraints, above), and the
  ports whose own register sits behind one. Their paths are reported as "No
  paths found". How many ports such a reading still times was counted on
  release 2.0.1's layout and not again on release 3.0's.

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

.. list-table:: Largest difference, model less routed block (ps), release 3.0 layout
   :header-rows: 1

   * - Corner
     - Setup (202 inputs)
     - Hold (202 inputs)
     - Clock to output, late (104)
     - Clock to output, early (104)
   * - SS
     - -0.01 (``reg_addr[5]``)
     - +0.00
     - +0.42 (``scan_out[7]``)
     - -0.28 (``gpu_req_ready``)
   * - TT
     - +0.01 (``gpu_req_desc[61]``)
     - +0.00
     - +0.30 (``reg_rdata[2]``)
     - -0.18 (``cpu_req_ready``)
   * - FF
     - +0.01 (``reg_addr[1]``)
     - -0.00
     - +0.25 (``reg_rdata[2]``)
     - -0.12 (``col_bank[1]``)

Every arc of the three models, 622 in each, lies within 0.42 ps of the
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
are obstructed, and M8 and M9 carry only the supply pins. On the release 3.0
layout the abstract measured 144.288 x 103.680 um, as routed, and all 316 pins
matched: 314 signals (148 on the west edge, 53 on the east, 77 on the north
and 36 on the south) and the two supplies.

Bad cases
~~~~~~~~~

``make views-case`` runs each check of the views on a bad input kept in
``tests/cases/``, and each must fail, but for the spare flop case, which
runs once without the constraints' guard, where it must fail, and once with
it, where it must pass. On the views of the release 3.0 layout, each did:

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
     - 13 figures beyond 1 ps, among them setup -125.01 against 32.06 ps and
       hold -163.65 against 17.20 ps at SS
   * - ``views_model_slow_as_fast.sed``, the SS model handed over as FF
     - model against the routed block
     - 602 model arcs beyond 2 ps, among them the four clock tree arcs
   * - the source constraints in ``shift`` at SS, read with the kit's
       Liberty as installed
     - every register clock pin gets a rising edge
     - 6,880 clock pins without a rising edge: the 6,221 and 643 flops behind clock gates and the 16 memory clock pins
   * - the ``shift`` hand-off SDC at SS, read with the kit's Liberty
     - every register clock pin gets a rising edge
     - the same 6,880 clock pins
   * - the reference helper made to return a spare flop, without the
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
release 1.0 finds no change), and places them on the new outline. The
positions below are release 3.0's. Release 2.0.1's are those of release
1.1, in the notes of its commit.

.. pin-table-begin

The tables are written by ``scripts/pin_table.tcl`` (``make pin-table RUN=area-03``)
from the routed DEF of run ``area-03`` (commit eabde75). Positions are pin centres in um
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
Release 3.0 keeps the straps' number and offsets; only their lengths change.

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
drop 0.73% on the worse rail. Release 3.0 draws 25.30 mW and drops 0.91% on
VDD (6.4 mV) and 1.13% on VSS (7.9 mV), worst at a clock leaf buffer
(``clkbuf_leaf_19_sch_clk``) in the south row's east pin channel, so the
chip grid's share falls to 0.87%. Sign-off computes the drop with ideal
supplies at the seven M9 pin shapes of each net. The rise at nearly the same
power was not traced.

.. list-table::
   :header-rows: 1

   * - Share of the 2% (14.0 mV of 0.70 V)
     - Release 1.0
     - Releases 1.1 to 1.2.1
     - Releases 2.0, 2.0.1
     - Release 3.0
   * - Block's own grid, sign-off
     - 1.87% (13.1 mV)
     - 0.61% (4.2 mV)
     - 0.73% (5.1 mV)
     - 1.13% (7.9 mV)
   * - Left to the chip grid at the block's supply pins
     - 0.13% (0.9 mV)
     - 1.39% (9.8 mV)
     - 1.27% (8.9 mV)
     - 0.87% (6.1 mV)

At 1.25 ns the same workload draws less current and the drop is smaller
(an estimate, not run: :doc:`spec`, The 6400 grade at 1.25 ns). The split
must still be agreed between the two levels before the chip grid is
designed. A chip grid sized for release 1.0's share of 0.13% leaves margin
with every later release. One designed to release 2.0.1's share of 1.27%
drops 0.40% more than release 3.0 leaves it.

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

.. list-table:: Clock insertion delay (ps), earliest to latest, release 3.0 layout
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
     - 10,152
     - 125.9 to 214.4
     - 132.5 to 204.2
     - 141.0 to 232.5
   * - SS
     - ``sch_clk``
     - ungated flops
     - 3,851
     - 153.6 to 198.4
     - 161.7 to 189.0
     - 168.7 to 216.5
   * - SS
     - ``sch_clk``
     - flops behind a clock gate
     - 6,221
     - 160.6 to 214.4
     - 169.1 to 204.2
     - 175.8 to 232.5
   * - SS
     - ``sch_clk``
     - spare flops
     - 64
     - 154.4 to 197.6
     - 162.5 to 188.2
     - 169.5 to 215.7
   * - SS
     - ``sch_clk``
     - memory clock pins
     - 16
     - 125.9 to 161.8
     - 132.5 to 154.1
     - 141.0 to 179.9
   * - SS
     - ``cfg_clk``
     - all
     - 761
     - 67.3 to 120.2
     - 70.8 to 114.5
     - 101.4 to 152.5
   * - SS
     - ``cfg_clk``
     - ungated flops
     - 96
     - 67.3 to 86.5
     - 70.8 to 82.4
     - 101.4 to 127.0
   * - SS
     - ``cfg_clk``
     - flops behind a clock gate
     - 643
     - 89.7 to 120.2
     - 94.4 to 114.5
     - 115.6 to 152.5
   * - SS
     - ``cfg_clk``
     - spare flops
     - 22
     - 67.5 to 85.5
     - 71.1 to 81.4
     - 101.6 to 125.9
   * - TT
     - ``sch_clk``
     - all
     - 10,152
     - 91.4 to 159.8
     - 96.2 to 152.2
     - 101.4 to 171.8
   * - TT
     - ``sch_clk``
     - ungated flops
     - 3,851
     - 111.9 to 146.4
     - 117.8 to 139.4
     - 121.9 to 158.3
   * - TT
     - ``sch_clk``
     - flops behind a clock gate
     - 6,221
     - 117.6 to 159.8
     - 123.8 to 152.2
     - 127.7 to 171.8
   * - TT
     - ``sch_clk``
     - spare flops
     - 64
     - 112.3 to 145.7
     - 118.3 to 138.8
     - 122.4 to 157.7
   * - TT
     - ``sch_clk``
     - memory clock pins
     - 16
     - 91.4 to 120.9
     - 96.2 to 115.2
     - 101.4 to 132.9
   * - TT
     - ``cfg_clk``
     - all
     - 761
     - 52.6 to 91.6
     - 55.4 to 87.2
     - 73.0 to 110.9
   * - TT
     - ``cfg_clk``
     - ungated flops
     - 96
     - 52.6 to 69.7
     - 55.4 to 66.4
     - 73.0 to 93.1
   * - TT
     - ``cfg_clk``
     - flops behind a clock gate
     - 643
     - 68.5 to 91.6
     - 72.1 to 87.2
     - 84.2 to 110.9
   * - TT
     - ``cfg_clk``
     - spare flops
     - 22
     - 52.6 to 68.5
     - 55.4 to 65.2
     - 73.0 to 91.9
   * - FF
     - ``sch_clk``
     - all
     - 10,152
     - 72.2 to 129.3
     - 76.0 to 123.1
     - 79.2 to 137.6
   * - FF
     - ``sch_clk``
     - ungated flops
     - 3,851
     - 88.4 to 119.5
     - 93.1 to 113.9
     - 95.4 to 127.8
   * - FF
     - ``sch_clk``
     - flops behind a clock gate
     - 6,221
     - 93.1 to 129.3
     - 98.0 to 123.1
     - 100.1 to 137.6
   * - FF
     - ``sch_clk``
     - spare flops
     - 64
     - 88.9 to 118.6
     - 93.6 to 113.0
     - 95.9 to 126.9
   * - FF
     - ``sch_clk``
     - memory clock pins
     - 16
     - 72.2 to 98.3
     - 76.0 to 93.6
     - 79.2 to 106.5
   * - FF
     - ``cfg_clk``
     - all
     - 761
     - 43.9 to 75.6
     - 46.2 to 72.0
     - 57.0 to 88.5
   * - FF
     - ``cfg_clk``
     - ungated flops
     - 96
     - 44.1 to 60.0
     - 46.4 to 57.1
     - 57.2 to 75.1
   * - FF
     - ``cfg_clk``
     - flops behind a clock gate
     - 643
     - 56.3 to 75.6
     - 59.3 to 72.0
     - 67.0 to 88.5
   * - FF
     - ``cfg_clk``
     - spare flops
     - 22
     - 43.9 to 58.5
     - 46.2 to 55.7
     - 57.0 to 73.6

.. list-table:: Mean clock arrival at the flops (ps), release 3.0 layout
   :header-rows: 1

   * - Corner
     - ``sch_clk``, behind ``BUFx4`` (the budgets' mean)
     - ``sch_clk``, from the pin
     - ``cfg_clk``, behind ``BUFx4``
     - ``cfg_clk``, from the pin
   * - SS
     - 197.3
     - 180.7
     - 131.8
     - 101.4
   * - TT
     - 145.1
     - 134.1
     - 95.5
     - 77.4
   * - FF
     - 115.4
     - 107.8
     - 75.9
     - 63.9

The table was written by ``make clock-insertion``
(``scripts/clock_insertion.tcl``, ``build/insertion/insertion_*.txt``) after
``make views`` in the sign-off run of the release 3.0 layout, one OpenROAD
session a corner on the hand-off netlist and parasitics, with the ``func``
constraints. Spare flops are a kind of their own, and the six synchroniser
flops are among the ungated ones. The memory clock pins sit behind their own
clock gates. From release 3.0 the gates of each pin channel hang on a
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
the same mean is 16.6 ps earlier on ``sch_clk`` and 30.4 ps earlier on
``cfg_clk`` at SS, which is the driver's delay and the slower tree behind its
transition. Sign-off's clock check, on its own parasitics, puts the mean at
197.7, 145.4 and 115.8 ps on ``sch_clk`` and 131.0, 95.1 and 75.6 ps on
``cfg_clk`` at SS, TT and FF, within 0.8 ps of the table, and every port
register within 11.2 ps of the mean at SS on ``sch_clk`` and within 19.5 ps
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
reset can be applied alone. The timing models carry the reset ports only as
setup arcs to their clocks, so the chip level must time the reset nets to these
figures.

Port timing
-----------

The block's share of each port budget is what is left of the cycle after the
budget outside and 40 ps of uncertainty, counted from the mean arrival
(:doc:`spec`, Timing budgets). At 0.9375 ns the outputs settle at SS as
follows (``make port-settle`` on the release 3.0 layout, on the routed
netlist with the views' SS parasitics, whose mean arrivals are 197.3 ps on
``sch_clk`` and 131.8 ps on ``cfg_clk``):

.. list-table:: Latest output change at SS (ps), release 3.0 layout
   :header-rows: 1
   :widths: 22 26 18 16 18

   * - Outputs
     - After the clock pin
     - After the mean arrival
     - The block keeps
     - Left for the wire and receiver
   * - ``dfi_cs_p0``, ``dfi_address_p0``
     - 359.9 (350.8 without the reset paths)
     - 162.6
     - 272.5
     - 734.9
   * - ``col_*``
     - 454.2
     - 256.9
     - 347.5
     - 640.6
   * - ``*_req_ready``
     - 422.2
     - 224.9
     - 397.5
     - 672.6
   * - ``reg_ack``, ``reg_rdata``
     - 351.8 (332.6 without the reset paths)
     - 220.0
     - 5,960
     - 9,740.0

The last column is the cycle less the change after the mean arrival and the
40 ps of uncertainty, which is what the wire and the receiver's setup can
take if the receiver is clocked at the mean arrival. For the DFI command
that leaves the wire and the PHY 734.9 ps of the 937.5 ps cycle, 109.9 ps
more than the 625 ps budget, and the column report leaves the data path
640.6 ps against its 550 ps. The latest DFI and register port changes come
from the last stage of a reset synchroniser
(``u_sch_reset.g_staged.output_stages[1]`` and ``u_cfg_reset.stages[1]``),
whose output changes only when a reset is released. The ``sch_clk`` inputs
keep at least 146.0 ps of setup at SS against the request ports' 397.5 ps
(source constraints in the views' comparison), so the request paths inside
take at most 251.5 ps. Sign-off reads +149.8 ps at ``cpu_req_valid``, its
worst input.

The settle times run from the bare clock pin and the mean from behind
``BUFx4``. The two offsets nearly cancel, because the budgets' ``-max``
delays start at the reference's late arrival, 16.5 ps after the mean at SS,
and ``BUFx4`` moves the mean by 16.6 ps. The column "The block keeps" less
"After the mean arrival" therefore follows sign-off's output setup slack:
+109.9, +90.6 and +172.6 ps here against +106.3 (``dfi_cs_p0``), +92.7
(``col_id[13]``) and +173.3 ps (``cpu_req_ready``) at sign-off.

On an LPDDR5-6400 channel the cycle is 312.5 ps longer while the outside
budgets stay in nanoseconds, so the last two columns gain 312.5 ps on every
``sch_clk`` row. The block was not
timed at 1.25 ns (:doc:`spec`, The 6400 grade at 1.25 ns).

The release 3.0 timing models give the ports the figures below, read from
the arc logs that ``make views`` wrote on the release 3.0 layout
(``build/views/logs/arcs_SS_model.txt`` and ``arcs_FF_model.txt``). There
each model is timed in its wrapper against its clock pin, with the 10 fF
load, the 0.95 and 1.05 derates and no uncertainty. Setup and hold are
counted before and after the rising edge at the clock pin, and a negative
setup lets the data arrive after that edge. The routed block gives the same
figures within 0.42 ps (Timing models, above). ``scan_en`` and ``scan_mode``
have no arcs, because the models are written from the ``func`` SDC, which
holds both at 0.

.. list-table:: Input requirements of the timing models (ps), largest of each group, release 3.0 layout
   :header-rows: 1

   * - Inputs
     - Clock
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - ``cpu_req_valid``
     - ``sch_clk``
     - 48.22
     - 89.02
     - 12.10
     - 63.93
   * - ``cpu_req_desc``
     - ``sch_clk``
     - 38.28
     - 107.47
     - 1.74
     - 76.37
   * - ``gpu_req_valid``
     - ``sch_clk``
     - -18.15
     - 109.66
     - -20.42
     - 74.32
   * - ``gpu_req_desc``
     - ``sch_clk``
     - 40.54
     - 104.47
     - 1.88
     - 75.88
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``cfg_clk``
     - 63.94
     - 37.53
     - 20.95
     - 36.25
   * - ``scan_in[0]`` to ``[14]``
     - ``sch_clk``
     - -14.25
     - 139.63
     - -14.06
     - 83.75
   * - ``scan_in[15]``
     - ``cfg_clk``
     - 28.80
     - 26.75
     - 12.15
     - 21.04

.. list-table:: Output changes of the timing models after the clock pin (ps), release 3.0 layout
   :header-rows: 1

   * - Outputs
     - Clock
     - Earliest, SS
     - Latest, SS
     - Earliest, FF
     - Latest, FF
   * - ``cpu_req_ready``, ``gpu_req_ready``
     - ``sch_clk``
     - 321.23
     - 422.60
     - 182.80
     - 236.69
   * - ``dfi_cs_p0``, ``dfi_address_p0``
     - ``sch_clk``
     - 260.80
     - 360.10
     - 150.95
     - 212.26
   * - ``col_*``
     - ``sch_clk``
     - 270.67
     - 454.35
     - 155.54
     - 243.19
   * - ``reg_ack``, ``reg_rdata``
     - ``cfg_clk``
     - 208.99
     - 351.76
     - 118.20
     - 184.01
   * - ``scan_out[0]`` to ``[14]``
     - ``sch_clk``
     - 266.37
     - 417.41
     - 148.01
     - 226.12
   * - ``scan_out[15]``
     - ``cfg_clk``
     - 248.81
     - 289.04
     - 142.62
     - 163.57

Hold margin at the chip level
-----------------------------

The block keeps at least 6 ps of hold slack at FF in every mode at sign-off,
as a goal on the hold slack in its sign-off configuration. In flat timing
across a hierarchy, hold inside a block reads 4 to 6 ps worse than in the
block's own timing, so that margin is kept inside the block rather than left
to the top. The flow repairs hold with 8 ps of margin after the clock tree, at
global routing and in the post-route ECO, because its own hold figure lies
within about 2 ps of sign-off's.

.. list-table:: Worst hold slack at sign-off (ps), release 3.0 layout
   :header-rows: 1

   * - Corner
     - ``func``, ``shift``, ``capture``
   * - SS
     - +18.1
   * - TT
     - +10.7
   * - FF
     - +7.1

The three modes give the same figure at each corner, and the worst hold
path is the same at every corner: the scan input ``scan_in[4]`` into a
window slot (``g_bank[3].u_window.g_slot[1].stored[17]``, pin ``SI``). Its
slack therefore also rests on the early arrival that the chip gives
``scan_in[4]`` against its budget. The outputs keep +38.3 ps of hold at FF
(``scan_out[7]``). Our own extraction reads +6.20 ps at FF (Constraints,
above). Release 2.0.1 kept +9.0 ps at FF, so a chip team that budgeted the
block's hold from release 2.0.1 has 1.9 ps less inside the block. The chip
has not yet been timed flat with four copies.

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
block it drives (:doc:`interface`, Identification). Releases 2.0, 2.0.1
and 3.0 read 0x0000_1200, set by the register block's parameters rather
than by spare gates as in release 1.2.1. A driver reads it once at
start-up, in any state of the scheduler, with an ordinary read of the
register port:

.. code-block:: c

   uint32_t id = sch_read(0x14);
   if (id == 0) {
       /* release 1.2 or earlier: no identification register */
   } else {
       unsigned block = (id >> 12) & 0xff;   /* 0x01: this scheduler */
       unsigned major = (id >> 8) & 0xf;
       unsigned minor = (id >> 4) & 0xf;
       unsigned metal = id & 0xf;            /* 2.0 to 3.0 read 2, 0, 0 */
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

Writes to 0x14 are acknowledged and change nothing, and bits 31:20 read 0.
Release 1.1 changed the queue room rule and release 1.2 only the layout, so a
driver that must tell 1.1 from 1.2 cannot do it from this register, since
both read 0. Releases 2.0, 2.0.1 and 3.0 share the RTL and read the same
value, which does no harm because their function is the same. Nor can a
driver tell the grade from it, because both grades run the same netlist.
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
an inverted output. In release 3.0 they are:

.. list-table:: Scan chains, release 3.0 layout
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Output against input
   * - 0 to 3, 5 to 8, 10 to 13
     - ``sch_clk``
     - 671
     - inverted
   * - 4, 9, 14
     - ``sch_clk``
     - 672
     - true
   * - 15
     - ``cfg_clk``
     - 737
     - inverted

After the clock tree each domain's flops are taken again in the order of a
walk down its tree, whole leaves in turn, and cut into the domain's chains
again with lengths within one flop (``flow/scan_reorder.tcl``). Each chain
keeps one of the domain's old last flops. The lengths are release 2.0.1's,
but the order and the membership of every chain follow release 3.0's
tree, so the pattern generator must read the chains from the release 3.0
netlist.

The counts come from the flow's chain report (``scan_chains.rpt``) and the
chain trace of ``scripts/scan_flush.tcl`` on the release 3.0 layout, which
finds 10,805 chained flops and 86 spare flops off the chains. No chain holds
an inverter from repair, so each chain's polarity follows from its flop
count. ``make scan-flush`` shifts a pattern through each chain in the routed
netlist, and passed on all 16 chains in the sign-off run of this layout
(run record "Area 03: release 3.0's layout and its sign-off").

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

Releases 2.0 to 3.0 build the ID register in the RTL and use no spare cell,
and every ``spare_g*`` cell stays out of the fault list.

Spares left for the next metal change
-------------------------------------

Release 3.0 uses none of its spares, so every group holds its whole mix: 21
groups of 25 cells and 11 register groups of 29, with two ``cfg_clk`` flops
and two more tie cells each (:doc:`floorplan`, One group, and Groups and
sites). Every spare sits beside a ``TIELOx1`` of its own row, and no tie
cell serves more than three spares. Cutting a spare off its tie net routes
that net again, and a tie net that reached M4 would cost the M4 and V3 masks
as well. In release 3.0 every tie net stays within M2 and M3, with 2.1 um
for the longest. The spare check prints these figures by group (``make
spares-check``, ``ties`` lines, and ``left`` lines after a metal change).

.. list-table:: Spares in release 3.0
   :header-rows: 1

   * - Kind
     - Spares
     - Tie nets on M2 and M3
     - Largest distance to the nearest, elsewhere and beside the memories (um)
   * - ``INV``
     - 64
     - 64
     - 21.5, 28.4
   * - ``NAND2``
     - 64
     - 64
     - 20.2, 27.6
   * - ``NOR2``
     - 64
     - 64
     - 22.2, 29.6
   * - ``AOI21``, ``OAI21``
     - 32 each
     - 32 each
     - 21.8, 29.3
   * - ``AOI22``, ``OAI22``
     - 32 each
     - 32 each
     - 22.6, 29.9
   * - ``XOR2``
     - 32
     - 32
     - 21.8, 29.6
   * - ``AO22``
     - 32
     - 32
     - 22.0, 28.9
   * - ``BUF``
     - 32
     - 32
     - 21.9, 29.3
   * - ``sch_clk`` flop
     - 64
     - 64
     - 20.7, 27.8
   * - ``cfg_clk`` flop
     - 22, in the register groups
     - 22
     - 19.7 from any ``cfg_clk`` flop
   * - Tie high
     - 32
     - 32 (output open, no tie net)
     - 23.0, 29.7
   * - Tie low
     - 310, the sources of the tie nets
     -
     -

The distances are the spare check's largest, from a standard cell to the
nearest spare of the kind, given apart for the cells in a pin channel or on
a memory halo (bounds 27 and 42 um, and 25 um from every ``cfg_clk`` flop to
a ``cfg_clk`` spare flop). The table comes from the ``distance`` and
``layers`` lines of ``make spares-check`` (``scripts/check_spares.tcl``) on
the routed DEF of the release 3.0 layout, run as a step of that layout's
sign-off run (run record "Area 03: release 3.0's layout and its
sign-off"). It passed every item, with 534 of 534 spares on tie nets within
M2 and M3.
