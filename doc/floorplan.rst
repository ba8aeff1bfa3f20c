Floorplan
=========

The block is one flat core, 1.4 times as wide as it is high, with requests
entering on the west edge and DFI commands leaving on the east edge. The eight
``fakeregfile_64x64`` memories stand in two rows of four along the north and
south core edges, so that nothing lies across the west-east flow. The logic
fills the corridor between the rows and the space between the memories.

Outline
-------

The core is sized from the synthesised netlist at 52 % utilisation, counting
the standard cells and the memory outlines.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells in the frozen netlist (43,943 cells)
     - 6,606 um\ :sup:`2`
   * - Memories, 8 x 8.36 x 28.00 um
     - 1,873 um\ :sup:`2`
   * - Core at 52 %
     - 16,305 um\ :sup:`2`
   * - Core, on whole sites (0.054 um) and rows (0.270 um)
     - 151.092 x 108.000 um, 1.40:1
   * - Core to die
     - 1.080 um on every side
   * - Die
     - 153.252 x 110.160 um
   * - Utilisation of the frozen core
     - 52.0 %

The scan flop is 0.073 um\ :sup:`2` larger than the flop it replaces, which adds
about 780 um\ :sup:`2` for 10,700 flops. With taps, repair buffers and the clock
tree the placed design reaches about 62 %, which the channels below are sized
for. The numbers are frozen at RTL freeze and recomputed from the netlist
until then.

Memories
--------

Each memory has all its pins on one vertical edge on M4, with read data in the
lowest 6 um and write data above it. The north row is placed R0 or MY and the
south row MX or R180, so the read data of every memory is at its corridor end.
Within a row the first two memories face each other across a pin channel, and
so do the last two. The middle gap carries no memory pins, and the register
port and register block use it in the north row.

.. list-table:: Columns, west to east
   :header-rows: 1

   * - Column
     - Width (um)
     - Reason
   * - West margin
     - 23.81
     - at least a 2 um halo and a row of 14 um, which still gets taps
   * - Memory 0 (north MY, south R180)
     - 8.36
     -
   * - Pin channel
     - 20.00
     - rows of 16 um inside the halos for the pins of two memories
   * - Memory 1 (north R0, south MX)
     - 8.36
     -
   * - Middle gap
     - 30.00
     - 77 register port pins at 0.192 um (14.8 um) and the register block
   * - Memory 2 (north MY, south R180)
     - 8.36
     -
   * - Pin channel
     - 20.00
     -
   * - Memory 3 (north R0, south MX)
     - 8.36
     -
   * - East margin
     - 23.81
     -

The memory script finds the memories by cell name, sorts them by instance name
and places the first four in the north row. The south row sits on the south
core edge and the north row on the highest row that keeps it inside the core,
so the corridor between them is 51.9 um high. Memories are placed with
``place_macro``, which puts their M4 pins on the routing tracks. The south row
therefore sits 0.032 um above the core edge.

Each memory input needs 50 ps of hold at every corner. A soft placement
blockage covers each pin channel for the height of the memories, so that
global placement leaves it free and hold buffers can be placed there later.
At up to five BUFx2 (0.073 um\ :sup:`2`) for each of about 80 timed inputs, a
channel needs 58 um\ :sup:`2` of its 448 um\ :sup:`2` of rows. Rows are cut
2 um around every memory.

Pins
----

Pins are placed one by one at a pitch of 0.192 um (four tracks), in the order
below. West and east pins lie on M4, centred on the corridor. North and south
pins lie on M5. The flow writes the placed pins, with coordinates, next to its
results for chip integration.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Direction of the order
   * - West
     - ``cpu_req_valid``, ``cpu_req_ready``, ``cpu_req_desc[0]`` to ``[71]``,
       ``gpu_req_valid``, ``gpu_req_ready``, ``gpu_req_desc[0]`` to ``[71]``
     - north to south
   * - East
     - ``dfi_cs_p0``, ``dfi_address_p0[0]`` to ``[13]``, ``col_valid``,
       ``col_write``, ``col_bank``, ``col_length``, ``col_id``, ``col_wbuf``,
       ``col_qos`` (each from bit 0), ``col_source``, ``col_error``
     - north to south
   * - North, in the middle gap
     - ``reg_req``, ``reg_write``, ``reg_addr[0]`` to ``[7]``,
       ``reg_wdata[0]`` to ``[31]``, ``cfg_clk``, ``cfg_rst_n``, ``reg_ack``,
       ``reg_rdata[0]`` to ``[31]``
     - west to east, ``cfg_clk`` at the middle of the gap
   * - South
     - ``scan_in[0]`` to ``[15]``, ``scan_mode``, ``scan_en``, ``sch_clk``,
       ``sch_rst_n``, ``scan_out[0]`` to ``[15]``
     - west to east, ``sch_clk`` at the middle of the edge

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Role
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on the rows
   * - M5
     - vertical
     - 0.120
     - 5.4
     - straps over the rows
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps over the rows and the memories
   * - M7
     - vertical
     - 0.544
     - 10.8
     - via stacks from M6 to M8
   * - M8
     - horizontal
     - 1.6
     - 21.6
     - mesh, supply pins
   * - M9
     - vertical
     - 1.6
     - 21.6
     - mesh, supply pins

Each memory gets its own M5 straps (0.120 um at 2.16 um) across its M4 rails,
joined to the M6 straps above. The via arrays between M6 and M7 use a cut
pitch of 0.078 um and those between M8 and M9 one of 0.114 um, because the
default arrays break the kit's cut spacing. Signals route on M2 to M7.

Global routing keeps a quarter of each layer back for pin access and vias,
as the platform does, but only a fifth of M6. Over a memory M2 to M4 are
blocked and M6 is the only layer that runs west to east, so the nets that
cross a memory row between its middle gap and a pin channel meet the reserve
there alone. With a quarter, single gcell edges beside the memory pin
columns ended over capacity after repair.

The static drop is judged at 2 % of the supply on each rail, with 1.5 mW for
each memory. Sign-off reads 1.87 % on this grid in release 1.0 (56.2 mW) and
0.61 % in release 1.1 (22.3 mW), see :doc:`integration`.

Clock tree
----------

``sch_clk`` enters at the middle of the south edge, where the tree has its
root. The tree is built from BUFx12, and clock wires are estimated with the RC
of M5, where they are routed, instead of the platform's value.

Each memory clock pin is driven by a clock gate of its own in ``sch_memory``
(16 gates, two a memory), and each gate drives only its pin. The tree builder
would give the memories a tree of their own, so the gates' clock pins are
taken off the clock net before the tree is built, and the flow stops if a
memory clock pin is not on a gate of its own.

After the tree, each gate is placed in the pin channel 3 um from its memory
clock pin, and its clock pin is fed from the net two levels below the clock
port on the path to the leaf nearest the pin. The memory is then clocked ahead
of the flops that drive its inputs, which need 50 ps of hold. Those flops are
clocked from the tree and from the refill staging gates, never from the memory
gates. The synthesised gate is ICGx1, which gives 240 ps of slew at SS on a
memory clock pin (25 fF and its wire) and clocks the memory 90 ps later than
the flops. The flow swaps each memory gate for ICGx5, which gives 55 ps at SS
and about the delay of the BUFx12 that fed both pins of a memory in release
1.0. The 16 gate clock pins load the depth-2 nets in place of the eight buffer
inputs of release 1.0. Memory pins hung straight on a leaf net, with 15 to
34 um of wire and 50 fF of pins added to a leaf of about 36 flops, gave the
flops on those eight leaves up to 80 ps of clock slew at TT, against the kit's
limit of 60 ps.

Each scan chain is then taken leaf by leaf (see Scan). The constraints are
read again so that port budgets count from the mean clock arrival, and timing
is repaired at the slow and fast corners with a hold margin of 8 ps. The
block keeps 6 ps of hold at sign-off for chip-level timing, and the flow's
figure lies within about 2 ps of sign-off's. After routing, an ECO repairs
what is left on the extracted layout with the same margins.

Scan
----

After the floorplan every flop is replaced by the scan flop of the same drive
strength (DFFHQNx1 to x3 by SDFHx1 to x3), with ``SE`` on ``scan_en``. The four
flops of the reset synchronisers have an asynchronous reset, have no scan
twin, and stay unscanned.

After global placement the flops are stitched into the 16 chains. Each clock
domain gets a share of the chains by its flop count (largest remainder, at
least one). A domain's flops are cut by x into one strip for each of its
chains, and each chain runs north on the west half of its strip and back south
on the east half, so that both ends are near the scan pins. ASAP7's scan flop
has only an inverted output, so every chain inverts at each flop.

Domains take the port indices in order of flop count, largest first, so the
``sch_clk`` chains are on ``scan_in[0]`` to ``[14]`` and the ``cfg_clk`` chain
is on ``scan_in[15]`` and ``scan_out[15]``. Should the count ever give
``cfg_clk`` two chains, they take the two highest indices. The constraints
time each pair of scan ports against the clock of its chain, and the stitch
stops with an error when a chain's ports are timed against any other clock.

Once the clock tree is built, each chain keeps its flops and its last flop
but is taken leaf by leaf, the leaves in the order of the chain's old course.
A link between two flops on one leaf never needs hold padding, and most links
across leaves do.

The last flop of a chain drives ``scan_out``. It must be neither the first
stage of a synchroniser nor a flop whose output reaches a flop of the other
domain, because either would join a clock domain crossing to the port. The
nearest flop before the end that is neither moves to the end.

Each ``scan_in`` and ``scan_out`` then gets a BUFx4 of its own, placed 1 um
inside the core at its pin. The netlist ties the scan outputs low and leaves
the scan inputs open, so port buffering before the stitch cannot cover them.
``scan_en`` is buffered as a tree last.

Checks
------

A check of our own reads the placed design and the flow's settings after
global placement, in CI, and fails on any of the following.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - Layers
     - signal routing and signal pins on M1 to M7, ``MAX_ROUTING_LAYER`` M7
   * - Outline
     - core width over height 1.4 within 0.02
   * - Utilisation
     - cells, taps and memories over the core, 45 % to 65 %
   * - Memories
     - eight ``fakeregfile_64x64`` and no ``fakeregfile_128x64``, fixed, inside
       the core, x on the site grid, four within one row of each of the north
       and south core edges
   * - Orientation
     - north row R0 or MY, south row MX or R180
   * - Spacing
     - at least 14 um between neighbours in a row, middle gap of the north row
       wider than the other two
   * - Keep-outs
     - a soft blockage on every memory's pin edge, cells in the pin channels at
       most 10 % of their area, cells on the memories and halos at most 3 % of
       the cell area (overflow that legalisation removes)
   * - Pins
     - every port on the edge of its interface, west and east pins within the
       corridor, north pins within the middle gap, ``sch_clk`` within 1 um of
       the middle of the south edge
   * - Pin order
     - the pins of each edge in the order of ``flow/pin_order.tcl``, which
       the placement script reads
   * - Chains
     - 16 chains from ``scan_in[i]`` to ``scan_out[i]``, each in one clock
       domain and ending on neither a synchroniser's first stage nor a flop
       that feeds the other domain, every scan flop in exactly one chain,
       lengths within one flop in a domain and within 1.5 times overall,
       domains by port index in order of chain count, only the four
       asynchronous reset flops unscanned
   * - Port buffers
     - every ``scan_in`` and ``scan_out`` pin on a net with one buffer and
       nothing else
   * - Scan enable
     - every scan flop's ``SE`` reached from ``scan_en`` through buffers or
       inverter pairs, at most 64 loads on the port's own net
   * - Constraints
     - no unconstrained endpoint, no SDC object that matches nothing, every
       cell type with a Liberty view, each chain's ``scan_in`` and
       ``scan_out`` timed against the clock of its flops
   * - Supplies
     - every supply pin on a net, and ``VDD`` and ``VSS`` grids that pass
       ``check_power_grid``
