Metal change: release 1.2.1
===========================

Release 1.2's base layers are the ones the phone processor's masks take, so
a change of logic in this block is made in metal, on the spare cells (see the
floorplan's spare cells), and the base layers stay as they are. Release 1.2.1
is the first such change: it adds the read-only identification register ID at
number 0x14 (see the interface's register map and its Identification
section). It changes no other function, no port, pin, pin order or outline.

The files and commands named on this page are those of the release 1.2.1
commit (9dc068e). Release 2.0 has new base layers and spare groups with a tie
cell for every two or three spares (see the floorplan's Spare tie nets), so a
metal change on release 2.0 takes the stage up again with its own patch.

This page is the plan of the change and the reasoning behind its patch. The
patch itself is ``flow/metal/id_register.patch``, and the spares that it
takes are ``flow/metal/id_register.spares``; both are inputs of the stage.

RTL
---

``sch_registers`` gets four parameters, ``ID_BLOCK`` (8 bits), ``ID_MAJOR``,
``ID_MINOR`` and ``ID_METAL`` (4 bits each), 0x01, 1, 2 and 1, and the read mux
one line: number 0x14 reads ``{12'd0, ID_BLOCK, ID_MAJOR, ID_MINOR,
ID_METAL}``, 0x0000_1121. A later base-layer release sets the parameters in
the RTL; a later metal revision sets ``ID_METAL`` in the RTL and makes the
matching patch.

The new RTL is synthesised as before. That netlist is sign-off's synthesised
netlist, against which the patched layout is proved equal; the full flow also
takes it through placement in CI, for the next base-layer release. The
patched layout is not that netlist placed afresh: it is release 1.2's routed
database with the patch.

Which registers change
----------------------

Only the read data register ``u_registers.reg_rdata`` changes its next state.
In release 1.2 each bit loads ``read_value`` when the read strobe
``rd = rst_n & access & !port_write`` is 1, holds otherwise, and clears in
reset. Number 0x14 falls to the default of the read mux, which reads 0. So for
every bit

.. code-block:: text

   d_new = rd ? (port_addr == 0x14 ? ID : read_value) : hold
         = d_old | (rd & (port_addr == 0x14) & ID[bit])

A bit where ID is 0 keeps its next state, since ``read_value`` is 0 at 0x14.
ID has ones in bits 0, 5, 8 and 12, so four flops change. No other register's
next state depends on the read data.

The patch
---------

The read mux of release 1.2 decodes the register number in parts. The patch
takes four of its nets as they are:

.. list-table::
   :header-rows: 1

   * - Net of release 1.2
     - Function
   * - ``_014571_``
     - ``rd``, the strobe that enables every ``reg_rdata`` flop (reset in it)
   * - ``_014565_``
     - ``port_addr[7:4] == 1``
   * - ``_029012_``
     - ``port_addr[3:2] == 01``
   * - ``_014366_``
     - ``port_addr[1:0] == 00``

The three decode functions were found by evaluating each net's cone over the
eight ``port_addr`` flops. ``_014571_`` is the net that the ``AO32`` of
``reg_rdata[0]`` takes as its enable; its cone is ``rst_n & request & !done &
!reloading & !port_write``, with ``rst_n`` the synchronised register reset
(the raw port in scan mode). Sign-off's equivalence proves the result. The patch is
then seven gates of the spare mix:

.. code-block:: text

   id_rd_high_n = NAND2(rd, port_addr[7:4] == 1)
   id_low_n     = NAND2(port_addr[3:2] == 01, port_addr[1:0] == 00)
   id_hit       = NOR2(id_rd_high_n, id_low_n)              = rd & (port_addr == 0x14)
   d_new[b]     = AO22(d_old[b], d_old[b], id_hit, id_hit)  = d_old[b] | id_hit,  b = 0, 5, 8, 12

Each ``AO22`` takes the flop's old next-state net on both A inputs and
``id_hit`` on both B inputs; the flop's ``D`` moves to the ``AO22``'s output.
A tie high cell on the second input of each pair would serve as well, and
was tried first: it put two nets on the neighbouring pins B2 and B1, and the
route left an end-of-line spacing fault there in one group. With the pairs,
the two nets of an ``AO22`` meet at one gap between its pins. No cell is
added, removed, moved or resized; tie cells and fill stay.

Spares
------

``flow/metal_patch.tcl`` maps each gate onto a spare by query: among the free
spares of its kind in the ten register groups (the groups with ``cfg_clk``
flops), the nearest to the cell that the list names beside the gate, by the
Manhattan distance between cell centres. A spare is free while it is
``dont_touch``, every input is on a tie net of its group and its output is
open. The stage stops unless the query finds the spares that
``flow/metal/id_register.spares`` commits.

Cutting a spare's inputs off its tie net means routing that tie net again. A
tie net whose wires reach a layer that the plan holds would change that layer,
so the query takes only spares whose tie nets run on the plan's layers. That
leaves out the ``AO22`` of groups 20, 21, 29 and 32 and the logic cells of
groups 21, 22, 24, 30, 32 and 33, whose tie nets reach M4.

.. list-table:: Spares taken
   :header-rows: 1

   * - Gate
     - Spare
     - From its cell (um)
   * - ``id_rd_high``, ``id_low``, ``id_hit``
     - ``spare_g23_nand2_0``, ``spare_g23_nand2_1``, ``spare_g23_nor2_0``
     - 30.1, 31.9, 31.1 from the decode of ``port_addr[3:2]``
   * - ``id_bit0``
     - ``spare_g22_ao22_0``
     - 10.9 from ``reg_rdata[0]``
   * - ``id_bit5``
     - ``spare_g28_ao22_0``
     - 41.3 from ``reg_rdata[5]``
   * - ``id_bit8``
     - ``spare_g23_ao22_0``
     - 15.2 from ``reg_rdata[8]``
   * - ``id_bit12``
     - ``spare_g24_ao22_0``
     - 33.7 from ``reg_rdata[12]``

The nearest ``NAND2`` and ``NOR2`` to the decode, in group 22 at about 10 um,
are left out because their tie net reaches M4, so the decode sits 30 um away in
group 23. The spare check lists the spares left by kind and group, and the
distance from every cell to the nearest spare left of each kind. These are
figures for the next change, not bounds: after this patch the nearest free
``AO22`` lies up to 46 um from a cell of the corridor, against 22.8 um before.
Under the rule on tie nets, the register groups keep two usable ``AO22``
(groups 30 and 33) and the ``NAND2`` and ``NOR2`` of groups 20, 28 and 29 with
one ``NOR2`` of group 23; a later change that needs more would trim a tie net
to its remaining pins rather than route it again whole.

Masks
-----

A metal change pays for each mask that it changes, so the plan fixes the
layers first. The spares' pins are on M1; a connection to them needs a via V1
and wires on M2 and M3, the lowest pair of routing layers, one horizontal and
one vertical. The patch's wires are therefore routed on M2 and M3 alone.

.. list-table::
   :header-rows: 1

   * - Masks
     - Changed or held
     - Why
   * - V1, M2, V2, M3
     - changed
     - the patch's wires and vias
   * - M1
     - held
     - no M1 wire is drawn; each new or removed V1 via has a pad on M1 that
       lies on the pin it lands on, so the M1 mask does not change, though
       sign-off's DEF comparison counts those pads as M1 changes
   * - V3 to V8, M4 to M9
     - held
     - no net of the patch has a wire or via there, before or after
   * - base layers
     - held
     - cells, fill, taps and places are release 1.2's

Three kinds of net change:

- New nets (seven) are routed on M2 and M3.
- Nets that lose a pin are routed again, whole, on M2 and M3: the four old
  next-state nets, which now end at an ``AO22`` in place of the flop, and the
  five tie nets that lose the used spares' inputs. The patch stops if such a
  net has a wire outside the plan's layers, since routing it again would
  change that layer; this is why the query passes over the tie nets on M4.
- Nets that only gain a pin keep every wire, and get a branch: the four taps
  of the decode (``_014571_`` and ``_014565_`` reach M4 to M6).

The router cannot hold wires by itself (it moves neighbours and clock trunks,
whatever their wire type). So the route runs in a scratch session on the
patched DEF (``flow/metal_route.tcl``): every net that the patch leaves alone
becomes special, its wires turned into special wires, which the router only
avoids. A tapped net keeps its wires as its own special wires, keeps only its
new pin, and gets a block pin on its wire on M2 or M3 nearest that pin; the
router runs the branch from the pin to that wire. The tapped nets' old pin
vias keep their M2 pads, and their V1 cuts stand as obstructions, since their
pins are off the net in the scratch session and an M1 pad there would read as
a fault; the router then keeps its spacing to them. ``flow/metal_splice.tcl``
then writes release 1.2's DEF again with only the patch's nets changed: a new
or rerouted net with its pins and its new wires, a tapped net with its pins,
its old wires and its branch. Sign-off's ``frozen`` check compares the layers
that the plan holds with release 1.2's DEF (M1 aside, as above), a goal holds
its count of rerouted nets to the patch's 20, and its ``routing`` and ``drc``
checks judge the result. ``make metal`` also compares the result's stream
with release 1.2's on every layer and datatype (``scripts/mask_diff.py``),
and stops if any layer but V1, M2, V2 and M3 differs; that comparison names
the masks that the chip team takes again.

Timing
------

The new paths run in ``cfg_clk`` (10 ns) from the ``port_addr``, ``request``,
``done``, ``reloading`` and reset synchroniser flops through the old decode, the
three decode gates and an ``AO22`` to four ``reg_rdata`` flops, and the old
next-state paths of those four flops gain an ``AO22``. Setup has about 9 ns
to spare. Hold at FF must stay at least 6 ps on every new path; each new path
has at least three gates and tens of micrometres of wire more than the path it
sits beside, so no delay was expected to be needed. If one were, it would come
from a spare buffer or an inverter pair of a register group, never a new cell.
On the routed result (run ``metal-01``, ``make patch-timing``) the paths
through the patch's gates keep +62.2 ps of hold at FF and +134.1 ps at SS, the
least on ``reg_rdata[0]``, and +9.1 ns of setup; no delay was added, and the
block's worst hold stays +7.4 ps at FF, elsewhere.

The output ports do not move: ``reg_rdata`` leaves the same flops, through
their ``QN`` and an inverter, and only ``D`` moves, so no port arc changes by
construction. The timing models still change by small amounts, because the
new and rerouted wires couple into the register block's clock and output
nets; the views measure them again.

Sign-off of the change
----------------------

- ``[frozen]``: start is release 1.2's routed DEF, keep ports, base layers,
  pins, pin order and outline, and hold the layers V3 to V8 and M4 to M9. Its
  figures must show 0 cells added, removed, moved or resized.
- ``equiv`` proves the patched netlist against the new RTL's synthesised
  netlist, and ``rtl`` against the RTL.
- The project's own checks run as in release 1.2: the spare check (now with
  the patch list: each used spare connected as the list says, every other
  spare free, the spares left by kind and group, and the bounds over them),
  the scan flush on the patched netlist, the floorplan and scan check on
  release 1.2's placed DEF, whose base layers these are, the port buffers, the
  SLVT share, the memory clock probe and the withdrawn memory check.

Start and reproducibility
-------------------------

The start is release 1.2's routed database. ``make base-1.2`` builds it from
commit e0ab76e into ``build/release-1.2`` when it is absent, with none of the
calling make's variables (a variable given on the command line would reach
the other Makefile through the environment), and compares the DEF, GDS and
netlist with the checksums of the release 1.2 run, committed in
``flow/metal/release-1.2.sha256``; a build that differs, or an old one left
in ``build/``, stops the stage. A clone without commit e0ab76e cannot build
the start, and ``git archive`` then stops. ``make metal`` maps, routes and
splices the patch, runs the flow's final report and stream on the result,
and compares the streams. CI runs both, about three minutes.

Hand-off
--------

The chip team takes again the netlist, the SPEF, the timing models and the
GDS, whose changed masks are V1, M2, V2 and M3. The LEF, the pins and the
outline do not change, and neither do the hand-off SDCs unless their clock
reference moves (the views step checks them again). The views' hold arc of
``cpu_req_valid``, which release 1.2 left outside its tolerance at TT and FF,
is not touched by the patch and stays listed as open.
