Integration notes
=================

The phone processor carries four copies of ``lyrebird_sch``, one per 16-bit
channel. Each copy takes request descriptors from the fabric on its west edge
and drives the PHY's DFI command path and the channel's data path from its east
edge. The register port is on the north edge, and the clocks, resets and scan
are on the south edge. These notes are for the team that places the four copies
and closes the chip around them.

Figures that rest on the memories' typical-only timing view are estimates.

These notes describe release 2.0.1, which is release 2.0's layout with a
corrected hand-off. Its figures come from the layout of run closure 03 at
commit a702b66 (run record "Closure 03: the release 2.0 layout") and from
the sign-off of that layout, unless they name another run. The release runs
follow in the release 2.0 and 2.0.1 run records. Release 2.0 keeps the
outline, ports, pins and pin order of release 1.2.1, and changes what an
integrator sees in these ways:

- ``sch_clk`` runs at 1066.7 MHz (937.5 ps) on an LPDDR5X-8533 channel and at
  800 MHz (1,250 ps) on an LPDDR5-6400 channel, from one netlist. Every port
  budget outside the block stays in nanoseconds.
- The timing registers hold wider tRC and tREFI fields. Each grade has its
  own table, and the reset values are the 8533 table's but for tREFI (see
  Timing tables below).
- The reset gating of ``*_req_ready``, ``dfi_*`` and ``col_valid`` takes its
  reset from an output stage of the ``sch_clk`` synchroniser by the pins, not
  from the synchroniser in the middle of the block (:doc:`spec`, Clocks and
  resets). The ports change at the same cycles as before.
- Six flip-flops instead of four are left out of the scan chains: the two
  output stages join the four synchroniser flops.
- The chains are cut again after the clock tree, in the order of the tree, so
  their membership and lengths differ from release 1.2.1's.
- The spare groups hold more tie cells, so that every spare keeps its tie net
  on M2 and M3. None of the spares is used.
- The ID register reads 0x0000_1200.
- The clock insertion delays, the mean arrivals that the port budgets count
  from and the hold margins are new (below).

Release 2.0.1 changes none of the layout, netlist, parasitics, abstract or
pins. It changes the hand-off constraints and these notes:

- The hand-off SDC comes in one file for each mode and corner, which names
  the register that the source constraints count from at that corner, so
  that its port figures equal the source's (Constraints, below).
- Release 2.0's notes said that sign-off times ``shift`` as OpenSTA does
  with the kit's Liberty, so that the registers behind clock gates had no
  shift timing. That was wrong. Sign-off clocks every register in
  ``shift``, and so do our own timing sessions now (Constraints, below).
- The clock insertion delay is given in one table, from the bare clock pin
  as the timing models carry it (Clocks and resets, below). Release 2.0's
  notes took it behind the constraints' ``BUFx4`` driver, and the views
  printed a third figure.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline (die)
     - 153.252 x 110.160 um, origin at the lower left corner
   * - Core
     - 1.080 um inside the outline on every side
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
views`` in the release 2.0.1 run, which rebuilt the closure 03 layout and
passed every check of the views (run record "Release 2.0.1"), unless they say
otherwise.

From release 2.0 to release 2.0.1 the chip team takes the constraints again,
now one file for each mode and corner. The layout, netlist, parasitics,
timing models, abstract and pin order are byte for byte those of release
2.0.

Release 2.0 is a new layout on new base layers, so the chip team took every
view again when it moved from release 1.2.1:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - View
     - Take again
     - Release 2.0 against release 1.2.1
   * - Layout (GDS)
     - yes
     - every layer changed, base layers included
   * - Netlist
     - yes
     - synthesized, placed and routed again, with new scan chains and the ID
       register in the RTL
   * - Parasitics
     - yes
     - extracted from the new layout
   * - Timing models
     - yes
     - the same ports, with the values of the new layout
   * - Constraints
     - yes
     - ``sch_clk`` at 937.5 ps, and new reference registers (below)
   * - Abstract, pin order
     - yes
     - the same outline, pins and pin order (Pin order, below), taken again
       with the other views of the release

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
arrivals by a few picoseconds, so no single register can stand for all three.
On the release layout the nearest one lies 1.38 ps from the three ``sch_clk``
references (none of 10,072 within 1.0 ps, 603 within 2.0 ps) and 0.49 ps
from the ``cfg_clk`` ones (75 of 739 within 1.0 ps). A file for each corner
removes that offset. A spare flop, which a metal change may rewire, is never
a reference: where the helper returns one, the constraints take the register
that arrives nearest it, and ``make views`` fails if a source reference is a
spare. The release run's references, the same in every mode, are:

.. list-table:: Hand-off reference registers (clock pin ``CLK``), release run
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
     - ``u_cpu_ingress.port_desc[65]$_DFFE_PP_``
     - ungated
     - 205.93 to 240.44
     - 223.19
   * - SS
     - ``cfg_clk``
     - ``u_registers.software[34]$_SDFFE_PP0P_``
     - behind a clock gate
     - 136.22 to 160.50
     - 148.36
   * - TT
     - ``sch_clk``
     - ``g_bank[14].u_window.age_left[0][0]$_DFF_P_``
     - ungated
     - 149.94 to 177.55
     - 163.74
   * - TT
     - ``cfg_clk``
     - ``u_registers.software[162]$_SDFFE_PP0P_``
     - behind a clock gate
     - 99.99 to 117.06
     - 108.53
   * - FF
     - ``sch_clk``
     - ``g_bank[12].u_window.g_slot[0].stored[34]$_DFF_P_``
     - behind a clock gate
     - 119.97 to 139.74
     - 129.86
   * - FF
     - ``cfg_clk``
     - ``u_registers.reg_rdata[8]$_SDFFE_PP0P_``
     - ungated
     - 79.61 to 91.75
     - 85.68

These come from the hand-off parasitics. Sign-off extracts its own, whose
figures differ slightly, and there it takes other registers near the same
means (223.45, 164.10 and 130.28 ps on ``sch_clk``, 147.44, 107.94 and 85.28
ps on ``cfg_clk``).

Each hand-off SDC is read back alone in OpenSTA, the timer that sign-off
runs, with only the netlist, the Liberty and one corner's SPEF, in a fresh
session for each mode and corner, and the source constraints are timed in the
same way with their helper. ``make views`` fails if the two differ by more
than 1 ps in any of these figures: the worst setup and hold slack overall,
for each capture clock, and from the inputs and to the outputs of each clock.
In the release run every figure was equal, in every mode at SS, TT and FF:

.. list-table:: Worst slack (ps), source constraints and hand-off SDC alike, release run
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

These slacks come from our own extraction, which reads slightly differently
from sign-off's (+46.7 ps setup and +9.0 ps hold, the worst over its corners,
in the release run's sign-off of the same layout).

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
its ``shift`` run clocks every register: 10,144 ``sch_clk`` flops and 759
``cfg_clk`` flops as clock sinks at SS, TT and FF, the same as in ``func``.
Release 2.0's notes stated the opposite, that sign-off and our sessions timed
only the ungated registers in ``shift``. Sign-off never did. Our own sessions
did, and now read copies of the kit's sequential Liberty without the
condition, which ``scripts/liberty_gate_arcs.py`` writes into the build
folder. Each session counts the register and memory clock pins that get a
rising edge, fails on any that get none, and ``make views`` sets the counts
beside sign-off's sinks: 10,144 flops and 16 memory clock pins on
``sch_clk`` and 759 flops on ``cfg_clk`` in every mode and corner, in both
SDCs.

A chip team that reads the ``shift`` hand-off SDC in OpenSTA with the kit's
Liberty as installed loses the following, and no message says so:

- the shift paths into and out of the 6,221 ``sch_clk`` and 643 ``cfg_clk``
  flops behind clock gates and into the 16 memory clock pins, since only the
  3,923 and 116 ungated flops are clocked;
- every port budget whose reference register sits behind a clock gate,
  which at SS and TT are all the ``cfg_clk`` budgets (``scan_in[15]``,
  ``scan_out[15]`` and the register port) and at FF all the ``sch_clk``
  budgets, and the ports whose own register sits behind one. Their paths
  are reported as "No paths found". At SS such a reading finds paths at 150
  of the 162 ``sch_clk`` inputs and 60 of the 70 outputs that have them with
  the copy below, and at no ``cfg_clk`` budget (41 inputs and 34 outputs);
  at FF it finds none of the ``sch_clk`` budgets and every ``cfg_clk`` one.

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

.. list-table:: Largest difference, model less routed block (ps), release run
   :header-rows: 1

   * - Corner
     - Setup (202 inputs)
     - Hold (202 inputs)
     - Clock to output, late (104)
     - Clock to output, early (104)
     - ``cpu_req_valid`` hold (model, routed)
   * - SS
     - +0.01
     - +0.00
     - +0.50 (``reg_rdata[14]``)
     - -0.32 (``col_wbuf[5]``)
     - 139.89, 139.89
   * - TT
     - +0.00
     - -0.00
     - +0.31 (``reg_rdata[8]``)
     - -0.29 (``col_id[8]``)
     - 107.78, 107.78
   * - FF
     - +0.01
     - -0.00
     - +0.32 (``scan_out[9]``)
     - -0.20 (``col_id[9]``)
     - 88.21, 88.21

Every arc of the three models, 622 in each, lies within 0.50 ps of the
routed block. The hold arc of ``cpu_req_valid``, which in releases 1.1 to
1.2.1 lay up to 4.74 ps above the routed block and failed the check, now
equals the routed block's at every corner. The cause of the earlier
difference was not traced, and the item is no longer pending.

The clock tree arcs carry the insertion delay from the bare clock pin
without derates (Clocks and resets, below). At 0 ps on the pin each equals
the routed block's within 0.05 ps at every corner, and ``make views`` fails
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
are obstructed, and M8 and M9 carry only the supply pins. In the release run
the abstract measured 153.252 x 110.160 um, as routed, and all 316 pins
matched: 314 signals (148 on the west edge, 53 on the east, 77 on the north
and 36 on the south) and the two supplies.

Bad cases
~~~~~~~~~

``make views-case`` runs each check of the views on a bad input kept in
``tests/cases/``, and each must fail, but for the spare flop case, which
runs once without the constraints' guard, where it must fail, and once with
it, where it must pass. On the views of the release run, each did:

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
     - 13 figures beyond 1 ps, among them setup -167.78 against 41.00 ps and
       hold -177.57 against 27.89 ps at SS
   * - ``views_model_slow_as_fast.sed``, the SS model handed over as FF
     - model against the routed block
     - 611 figures beyond 2 ps, 607 port arcs and the four clock tree arcs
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

Releases 1.2 to 2.0 keep every pin of release 1.1 (sign-off's comparison
with release 1.0 finds no change, on the closure 03 layout too), so the
tables below still come from release 1.1's routed DEF.

.. pin-table-begin

The tables are written by ``scripts/pin_table.tcl`` (``make pin-table RUN=release-1.1``)
from the routed DEF of run ``release-1.1`` (commit f569f2a). Positions are pin centres in um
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
     - 69.180
     -
   * - 1
     - ``cpu_req_ready``
     - output
     - M4
     - 68.988
     - 0.192
   * - 2 to 73
     - ``cpu_req_desc[0] to [71]``
     - input
     - M4
     - 68.796 to 55.164
     - 0.192
   * - 74
     - ``gpu_req_valid``
     - input
     - M4
     - 54.972
     - 0.192
   * - 75
     - ``gpu_req_ready``
     - output
     - M4
     - 54.780
     - 0.192
   * - 76 to 147
     - ``gpu_req_desc[0] to [71]``
     - input
     - M4
     - 54.588 to 40.956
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
     - 60.060
     -
   * - 1 to 14
     - ``dfi_address_p0[0] to [13]``
     - output
     - M4
     - 59.868 to 57.372
     - 0.192
   * - 15
     - ``col_valid``
     - output
     - M4
     - 57.180
     - 0.192
   * - 16
     - ``col_write``
     - output
     - M4
     - 56.988
     - 0.192
   * - 17 to 20
     - ``col_bank[0] to [3]``
     - output
     - M4
     - 56.796 to 56.220
     - 0.192
   * - 21 to 22
     - ``col_length[0] to [1]``
     - output
     - M4
     - 56.028 to 55.836
     - 0.192
   * - 23 to 38
     - ``col_id[0] to [15]``
     - output
     - M4
     - 55.644 to 52.764
     - 0.192
   * - 39 to 46
     - ``col_wbuf[0] to [7]``
     - output
     - M4
     - 52.572 to 51.228
     - 0.192
   * - 47 to 50
     - ``col_qos[0] to [3]``
     - output
     - M4
     - 51.036 to 50.460
     - 0.192
   * - 51
     - ``col_source``
     - output
     - M4
     - 50.268
     - 0.192
   * - 52
     - ``col_error``
     - output
     - M4
     - 50.076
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
     - 68.556
     -
   * - 1
     - ``reg_write``
     - input
     - M5
     - 68.748
     - 0.192
   * - 2 to 9
     - ``reg_addr[0] to [7]``
     - input
     - M5
     - 68.940 to 70.284
     - 0.192
   * - 10 to 41
     - ``reg_wdata[0] to [31]``
     - input
     - M5
     - 70.476 to 76.428
     - 0.192
   * - 42
     - ``cfg_clk``
     - input
     - M5
     - 76.620
     - 0.192
   * - 43
     - ``cfg_rst_n``
     - input
     - M5
     - 76.812
     - 0.192
   * - 44
     - ``reg_ack``
     - output
     - M5
     - 77.004
     - 0.192
   * - 45 to 76
     - ``reg_rdata[0] to [31]``
     - output
     - M5
     - 77.196 to 83.148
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
     - 73.164 to 76.044
     - 0.192
   * - 16
     - ``scan_mode``
     - input
     - M5
     - 76.236
     - 0.192
   * - 17
     - ``scan_en``
     - input
     - M5
     - 76.428
     - 0.192
   * - 18
     - ``sch_clk``
     - input
     - M5
     - 76.620
     - 0.192
   * - 19
     - ``sch_rst_n``
     - input
     - M5
     - 76.812
     - 0.192
   * - 20 to 35
     - ``scan_out[0] to [15]``
     - output
     - M5
     - 77.004 to 79.884
     - 0.192

.. pin-table-end

Supply pins and IR drop
-----------------------

The supply pins are the block's M8 and M9 mesh, 1.6 um wide at a pitch of
21.6 um on both layers. M9 straps run north to south from y = 1.071 to
109.089 um, and M8 straps run west to east from x = 1.080 to 152.172 um.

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
1.87% to 0.61%. Release 2.0 at 0.9375 ns draws 25.22 mW at TT and drops
0.63% on VDD and 0.73% on VSS at sign-off of closure 03, so the chip grid's
share is 1.27%.

.. list-table::
   :header-rows: 1

   * - Share of the 2% (14.0 mV of 0.70 V)
     - Release 1.0
     - Releases 1.1 to 1.2.1
     - Release 2.0
   * - Block's own grid, sign-off
     - 1.87% (13.1 mV)
     - 0.61% (4.2 mV)
     - 0.73% (5.1 mV)
   * - Left to the chip grid at the block's supply pins
     - 0.13% (0.9 mV)
     - 1.39% (9.8 mV)
     - 1.27% (8.9 mV)

At 1.25 ns the same workload draws less current and the drop is smaller
(an estimate, not run: :doc:`spec`, The 6400 grade at 1.25 ns). The split
must still be agreed between the two levels before the chip grid is
designed. A chip grid sized for release 1.0's share of 0.13% leaves margin
with every later release.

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

.. list-table:: Clock insertion delay (ps), earliest to latest, release 2.0.1 (same layout as release 2.0)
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
     - 10,160
     - 131.4 to 243.7
     - 138.3 to 232.1
     - 145.8 to 260.3
   * - SS
     - ``sch_clk``
     - ungated flops
     - 3,851
     - 181.0 to 232.8
     - 190.5 to 221.8
     - 195.4 to 249.4
   * - SS
     - ``sch_clk``
     - flops behind a clock gate
     - 6,221
     - 171.1 to 243.7
     - 180.1 to 232.1
     - 185.5 to 260.3
   * - SS
     - ``sch_clk``
     - spare flops
     - 72
     - 181.9 to 232.2
     - 191.4 to 221.1
     - 196.3 to 248.8
   * - SS
     - ``sch_clk``
     - memory clock pins
     - 16
     - 131.4 to 158.8
     - 138.3 to 151.3
     - 145.8 to 175.4
   * - SS
     - ``cfg_clk``
     - all
     - 759
     - 115.0 to 146.8
     - 121.0 to 139.8
     - 131.6 to 165.8
   * - SS
     - ``cfg_clk``
     - ungated flops
     - 96
     - 116.6 to 139.6
     - 122.8 to 133.0
     - 133.3 to 158.7
   * - SS
     - ``cfg_clk``
     - flops behind a clock gate
     - 643
     - 115.0 to 146.8
     - 121.0 to 139.8
     - 131.6 to 165.8
   * - SS
     - ``cfg_clk``
     - spare flops
     - 20
     - 116.8 to 139.2
     - 122.9 to 132.5
     - 133.4 to 158.2
   * - TT
     - ``sch_clk``
     - all
     - 10,160
     - 97.3 to 179.1
     - 102.4 to 170.5
     - 106.8 to 189.9
   * - TT
     - ``sch_clk``
     - ungated flops
     - 3,851
     - 134.5 to 171.4
     - 141.6 to 163.2
     - 143.9 to 182.2
   * - TT
     - ``sch_clk``
     - flops behind a clock gate
     - 6,221
     - 125.8 to 179.1
     - 132.4 to 170.5
     - 135.2 to 189.9
   * - TT
     - ``sch_clk``
     - spare flops
     - 72
     - 135.3 to 170.5
     - 142.4 to 162.4
     - 144.8 to 181.3
   * - TT
     - ``sch_clk``
     - memory clock pins
     - 16
     - 97.3 to 116.9
     - 102.4 to 111.4
     - 106.8 to 127.8
   * - TT
     - ``cfg_clk``
     - all
     - 759
     - 85.3 to 108.4
     - 89.8 to 103.3
     - 96.0 to 120.6
   * - TT
     - ``cfg_clk``
     - ungated flops
     - 96
     - 87.8 to 105.0
     - 92.4 to 100.0
     - 98.5 to 117.3
   * - TT
     - ``cfg_clk``
     - flops behind a clock gate
     - 643
     - 85.3 to 108.4
     - 89.8 to 103.3
     - 96.0 to 120.6
   * - TT
     - ``cfg_clk``
     - spare flops
     - 20
     - 87.7 to 104.7
     - 92.3 to 99.7
     - 98.5 to 116.9
   * - FF
     - ``sch_clk``
     - all
     - 10,160
     - 77.3 to 143.8
     - 81.3 to 137.0
     - 83.7 to 151.2
   * - FF
     - ``sch_clk``
     - ungated flops
     - 3,851
     - 108.2 to 137.4
     - 113.9 to 130.8
     - 114.6 to 144.8
   * - FF
     - ``sch_clk``
     - flops behind a clock gate
     - 6,221
     - 100.4 to 143.8
     - 105.7 to 137.0
     - 106.8 to 151.2
   * - FF
     - ``sch_clk``
     - spare flops
     - 72
     - 109.2 to 136.6
     - 115.0 to 130.1
     - 115.6 to 143.9
   * - FF
     - ``sch_clk``
     - memory clock pins
     - 16
     - 77.3 to 95.4
     - 81.3 to 90.8
     - 83.7 to 102.7
   * - FF
     - ``cfg_clk``
     - all
     - 759
     - 68.1 to 87.4
     - 71.7 to 83.3
     - 75.3 to 95.7
   * - FF
     - ``cfg_clk``
     - ungated flops
     - 96
     - 71.0 to 85.0
     - 74.7 to 80.9
     - 78.2 to 93.2
   * - FF
     - ``cfg_clk``
     - flops behind a clock gate
     - 643
     - 68.1 to 87.4
     - 71.7 to 83.3
     - 75.3 to 95.7
   * - FF
     - ``cfg_clk``
     - spare flops
     - 20
     - 70.9 to 84.7
     - 74.6 to 80.6
     - 78.2 to 92.9

.. list-table:: Mean clock arrival at the flops (ps), release 2.0.1
   :header-rows: 1

   * - Corner
     - ``sch_clk``, behind ``BUFx4`` (the budgets' mean)
     - ``sch_clk``, from the pin
     - ``cfg_clk``, behind ``BUFx4``
     - ``cfg_clk``, from the pin
   * - SS
     - 223.2
     - 207.7
     - 148.4
     - 130.6
   * - TT
     - 163.7
     - 153.6
     - 108.5
     - 97.0
   * - FF
     - 129.9
     - 123.0
     - 85.7
     - 77.9

The table was written by ``make clock-insertion`` (``scripts/clock_insertion.tcl``)
after ``make views`` on the release layout, one OpenROAD session a corner on
the hand-off netlist and parasitics, with the ``func`` constraints. Spare
flops are a kind of their own, and the six synchroniser flops are among the
ungated ones. The memory clock pins sit behind their own clock gates, fed
from two levels below the root, so they are clocked ahead of the flops.

The "all" rows without derates are what the timing models carry: the first
entry (0 ps) of ``min_clock_tree_path`` and ``max_clock_tree_path`` on each
clock pin equals them within 0.05 ps, and ``make views`` fails beyond 2 ps.
The chip's timer reads the later entries at the transition of its own clock
driver and adds that driver's delay ahead of the pin.

Release 2.0's notes gave 185.2 to 260.6 ps to the ``sch_clk`` flops at SS,
taken behind ``BUFx4`` with derates on sign-off's parasitics (the table's
last column counts the same way), and the views printed 131.4 to 243.7 ps,
the "all" row from the pin, whose low end is a memory clock pin. Sign-off's
own clock sinks give each flop one figure midway between its early and late
arrival, behind ``BUFx4``: 200.6 to 240.8 ps at SS in the release run. The
figures differ in what they count, not in the tree (run record "Clock
insertion of release 2.0").

The port budgets count from the mean arrival at the flops, midway between
early and late, with ``BUFx4`` in front of each clock pin. From the bare pin
the same mean is 15.5 ps earlier on ``sch_clk`` and 17.8 ps earlier on
``cfg_clk`` at SS, which is the driver's delay and the slower tree behind its
transition. Sign-off, on its own parasitics, finds the budgets' mean at
223.45, 164.10 and 130.28 ps on ``sch_clk`` and 147.44, 107.94 and 85.28 ps on
``cfg_clk`` at SS, TT and FF, and every port register within 14.7 ps of the
mean at SS on ``sch_clk`` and within 4.5 ps on ``cfg_clk``. The chip tree
should clock the PHY and the fabric registers that face a copy at that mean
after the edge leaves a ``BUFx4``-like driver ahead of the copy's clock pin,
or at the mean from the pin plus its own driver's share, from the models'
table. Any other offset comes out of the outside budget.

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
follows (``make port-settle`` in run closure 03, on the routed netlist with
the views' SS parasitics, whose mean arrivals are 223.3 ps on ``sch_clk`` and
148.6 ps on ``cfg_clk``):

.. list-table:: Latest output change at SS (ps), closure 03
   :header-rows: 1
   :widths: 22 26 18 16 18

   * - Outputs
     - After the clock pin
     - After the mean arrival
     - The block keeps
     - Left for the wire and receiver
   * - ``dfi_cs_p0``, ``dfi_address_p0``
     - 422.8 (382.9 without the reset paths)
     - 199.5
     - 272.5
     - 698.0
   * - ``col_*``
     - 468.1
     - 244.8
     - 347.5
     - 652.7
   * - ``*_req_ready``
     - 488.9
     - 265.6
     - 397.5
     - 631.9
   * - ``reg_ack``, ``reg_rdata``
     - 416.2 (397.1 without the reset paths)
     - 267.6
     - 5,960
     - 9,692.4

The last column is the cycle less the change after the mean arrival and the
40 ps of uncertainty, which is what the wire and the receiver's setup can
take if the receiver is clocked at the mean arrival. For the DFI command
that leaves the wire and the PHY 698.0 ps of the 937.5 ps cycle, 73.0 ps
more than the 625 ps budget, and the column report leaves the data path
652.7 ps against its 550 ps. The latest DFI and register port changes come
from the last stage of a reset synchroniser
(``u_sch_reset.g_staged.output_stages[1]`` and ``u_cfg_reset.stages[1]``),
whose output changes only when a reset is released. The request inputs keep
152.9 ps of setup at SS against their 397.5 ps (closure 03, source
constraints in the views' comparison), so their paths inside take 244.6 ps.

On an LPDDR5-6400 channel the cycle is 312.5 ps longer while the outside
budgets stay in nanoseconds, so the last two columns gain 312.5 ps on every
``sch_clk`` row. The block was not
timed at 1.25 ns (:doc:`spec`, The 6400 grade at 1.25 ns).

The release 2.0 timing models give the ports the figures below, read from
the arc logs that ``make views`` wrote in the release run
(``build/views/logs/arcs_SS_model.txt`` and ``arcs_FF_model.txt``). There
each model is timed in its wrapper against its clock pin, with the 10 fF
load, the 0.95 and 1.05 derates and no uncertainty. Setup and hold are
counted before and after the rising edge at the clock pin, and a negative
setup lets the data arrive after that edge. The routed block gives the same
figures within 0.50 ps (Timing models, above). ``scan_en`` and ``scan_mode``
have no arcs, because the models are written from the ``func`` SDC, which
holds both at 0.

.. list-table:: Input requirements of the timing models (ps), largest of each group, release run
   :header-rows: 1

   * - Inputs
     - Clock
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - ``cpu_req_valid``
     - ``sch_clk``
     - 12.75
     - 139.89
     - -4.35
     - 88.21
   * - ``cpu_req_desc``
     - ``sch_clk``
     - -35.80
     - 118.96
     - -33.04
     - 80.92
   * - ``gpu_req_valid``
     - ``sch_clk``
     - -25.36
     - 119.52
     - -23.87
     - 77.87
   * - ``gpu_req_desc``
     - ``sch_clk``
     - -31.55
     - 130.27
     - -30.52
     - 85.38
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``cfg_clk``
     - 11.22
     - 54.96
     - -4.90
     - 43.78
   * - ``scan_in[0]`` to ``[14]``
     - ``sch_clk``
     - -32.47
     - 154.80
     - -20.89
     - 92.72
   * - ``scan_in[15]``
     - ``cfg_clk``
     - -14.25
     - 70.32
     - -13.56
     - 46.58

.. list-table:: Output changes of the timing models after the clock pin (ps), release run
   :header-rows: 1

   * - Outputs
     - Clock
     - Earliest, SS
     - Latest, SS
     - Earliest, FF
     - Latest, FF
   * - ``cpu_req_ready``, ``gpu_req_ready``
     - ``sch_clk``
     - 360.85
     - 489.22
     - 201.68
     - 282.35
   * - ``dfi_cs_p0``, ``dfi_address_p0``
     - ``sch_clk``
     - 286.50
     - 422.98
     - 165.86
     - 241.17
   * - ``col_*``
     - ``sch_clk``
     - 290.72
     - 468.55
     - 168.35
     - 257.73
   * - ``reg_ack``, ``reg_rdata``
     - ``cfg_clk``
     - 257.87
     - 416.64
     - 147.09
     - 219.69
   * - ``scan_out[0]`` to ``[14]``
     - ``sch_clk``
     - 294.98
     - 412.10
     - 168.05
     - 230.13
   * - ``scan_out[15]``
     - ``cfg_clk``
     - 248.24
     - 285.58
     - 143.43
     - 163.47

Hold margin at the chip level
-----------------------------

The block keeps at least 6 ps of hold slack at FF in every mode at sign-off,
as a goal on the hold slack in its sign-off configuration. In flat timing
across a hierarchy, hold inside a block reads 4 to 6 ps worse than in the
block's own timing, so that margin is kept inside the block rather than left
to the top. The flow repairs hold with 8 ps of margin after the clock tree, at
global routing and in the post-route ECO, because its own hold figure lies
within about 2 ps of sign-off's.

.. list-table:: Worst hold slack at sign-off (ps), closure 03
   :header-rows: 1

   * - Corner
     - ``func``, ``shift``, ``capture``
   * - SS
     - +27.7
   * - TT
     - +16.1
   * - FF
     - +9.0

The three modes give the same figure at each corner. The worst hold path at
FF is a scan input within the register block
(``u_registers.software[148]`` to ``u_registers.software[144]``). The chip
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
block it drives (:doc:`interface`, Identification). Release 2.0 reads
0x0000_1200, set by the register block's parameters rather than by spare
gates as in release 1.2.1. A driver reads it once at start-up, in any state
of the scheduler, with an ordinary read of the register port:

.. code-block:: c

   uint32_t id = sch_read(0x14);
   if (id == 0) {
       /* release 1.2 or earlier: no identification register */
   } else {
       unsigned block = (id >> 12) & 0xff;   /* 0x01: this scheduler */
       unsigned major = (id >> 8) & 0xf;
       unsigned minor = (id >> 4) & 0xf;
       unsigned metal = id & 0xf;            /* 2.0 reads 2, 0, 0 */
   }

.. list-table:: ID register by release
   :header-rows: 1

   * - Release
     - ID (0x14)
   * - 1.0, 1.1, 1.2
     - 0x0000_0000 (no register at 0x14)
   * - 1.2.1
     - 0x0000_1121
   * - 2.0
     - 0x0000_1200

Writes to 0x14 are acknowledged and change nothing, and bits 31:20 read 0.
Release 1.1 changed the queue room rule and release 1.2 only the layout, so a
driver that must tell 1.1 from 1.2 cannot do it from this register, since
both read 0. Nor can a driver tell the grade from it, because both grades
run the same netlist. The driver must know the channel's grade to pick the
timing table.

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
an inverted output. In release 2.0 they are:

.. list-table:: Scan chains, closure 03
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
keeps one of the domain's old last flops. The order and the membership of
every chain therefore differ from release 1.2.1's, which had chains of 666
and 667 flops on ``sch_clk`` and 731 on ``cfg_clk``, and the pattern
generator must read the chains from the release 2.0 netlist.

The counts come from the routed floorplan check (``make routed-check``) and
the chain trace of ``scripts/scan_flush.tcl``, both on the closure 03 DEF.
The trace finds 10,805 chained flops, and the inverters that hold repair put on
chains 10 to 12 come in pairs (8, 4 and 4), so each chain's polarity follows
from its flop count. ``make scan-flush`` also shifts a pattern through each
chain in the routed netlist. That simulation last ran on the closure 02
layout, where it passed, and runs on the release 2.0 layout in the release
run.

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

The block also holds 940 spare cells in 36 groups (``spare_g*``,
:doc:`floorplan`, Spare cells): 596 spares, 92 of them scan flops, and 344
tie low cells. The spare flops are off the chains, with ``D``, ``SI`` and
``SE`` tied low and ``QN`` open, and are clocked from the trees (72 on
``sch_clk``, 20 on ``cfg_clk``). They load 0 at every edge in every mode. The
spare gates have their inputs tied low and their outputs open. None of their
faults can be observed, so the pattern generator should leave every
``spare_g*`` cell out of the fault list. A metal change that uses a spare
cell clears its ``dont_touch`` and takes it off the tie net. A spare flop
that it uses is either linked into a chain of its clock in metal or listed as
unscanned.

Release 2.0 builds the ID register in its RTL and uses no spare cell. The
seven gates that release 1.2.1 used are spares again, and every ``spare_g*``
cell stays out of the fault list.

Spares left for the next metal change
-------------------------------------

Release 2.0 uses none of its spares, so every group holds its whole mix: 26
groups of 25 cells and ten register groups (x at most 90 um, y at least
70 um) of 29, with two ``cfg_clk`` flops and two more tie cells each
(:doc:`floorplan`, One group). Every spare sits beside a ``TIELOx1`` of its
own row, and no tie cell serves more than three spares. Cutting a spare off
its tie net routes that net again, and a tie net that reached M4 would cost
the M4 and V3 masks as well. In release 2.0 every tie net stays within M2
and M3, with 1.9 um for the longest. The trial 03 layout, with one tie net of
each kind per group as in release 1.2.1, kept 424 of its 596 spares there.
The spare check prints these figures by group (``make spares-check``,
``ties`` lines, and ``left`` lines after a metal change).

.. list-table:: Spares in release 2.0, closure 03
   :header-rows: 1

   * - Kind
     - Spares
     - Tie nets on M2 and M3
     - Largest distance to the nearest, elsewhere and beside the memories (um)
   * - ``INV``
     - 72
     - 72
     - 22.5, 35.1
   * - ``NAND2``
     - 72
     - 72
     - 21.1, 33.7
   * - ``NOR2``
     - 72
     - 72
     - 22.5, 35.7
   * - ``AOI21``, ``OAI21``
     - 36 each
     - 36 each
     - 22.5, 35.4
   * - ``AOI22``, ``OAI22``
     - 36 each
     - 36 each
     - 23.1, 36.0
   * - ``XOR2``
     - 36
     - 36
     - 23.5, 36.1
   * - ``AO22``
     - 36
     - 36
     - 22.8, 36.2
   * - ``BUF``
     - 36
     - 36
     - 22.9, 35.5
   * - ``sch_clk`` flop
     - 72
     - 72
     - 21.6, 34.0
   * - ``cfg_clk`` flop
     - 20, in the register groups
     - 20
     - 21.6 from any ``cfg_clk`` flop
   * - Tie high
     - 36
     - 36 (output open, no tie net)
     - 23.5, 36.4
   * - Tie low
     - 344, the sources of the tie nets
     -
     -

The distances are the spare check's largest, from a standard cell to the
nearest spare of the kind, given apart for the cells in a pin channel or on
a memory halo (bounds 27 and 42 um, and 25 um from every ``cfg_clk`` flop to
a ``cfg_clk`` spare flop). The table
comes from ``make spares-check`` on the routed DEF of closure 03, which
passed with 596 of 596 spares on M2 and M3, as in that run's record.
