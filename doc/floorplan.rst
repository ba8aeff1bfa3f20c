Floorplan
=========

The block is one flat core, 1.4 times as wide as it is high, with requests
entering on the west edge and DFI commands leaving on the east edge. The eight
``fakeregfile_64x64`` memories stand in two rows of four along the north and
south core edges, so that nothing lies across the west-east flow. The logic
fills the corridor between the rows and the space between the memories.

Release 3.0 is the same block on a smaller outline, for a chip slot of less
area: the die is at most 15,000 um\ :sup:`2`, against release 1.0's
16,882 um\ :sup:`2`, which releases 1.0 to 2.0.1 keep. The arrangement of
memories, pins, grid and clock is that of release 2.0.1. The pin channels
are narrower, and the sections below give both releases' figures.

Outline
-------

Release 1.0 sized the core from the synthesised netlist at the
specification's 52 % starting utilisation, counting the standard cells and
the memory outlines. Release 3.0 takes the largest 1.4:1 core on whole sites
and rows whose die stays within 15,000 um\ :sup:`2`, so it starts from the
area that the routed layout needs rather than from a utilisation.

.. list-table::
   :header-rows: 1

   * - Item
     - Releases 1.0 to 2.0.1
     - Release 3.0
   * - Standard cells in the frozen netlist (44,868 cells from release 2.0)
     - 6,606 um\ :sup:`2` (release 1.0's 43,943 cells)
     - 6,606 um\ :sup:`2`
   * - Memories, 8 x 8.36 x 28.00 um
     - 1,873 um\ :sup:`2`
     - 1,873 um\ :sup:`2`
   * - Core, on whole sites (0.054 um) and rows (0.270 um)
     - 151.092 x 108.000 um, 1.40:1
     - 142.128 x 101.520 um (2,632 sites, 376 rows), 1.40:1
   * - Core to die
     - 1.080 um on every side
     - 1.080 um on every side
   * - Die
     - 153.252 x 110.160 um, 16,882 um\ :sup:`2`
     - 144.288 x 103.680 um, 14,960 um\ :sup:`2`
   * - Synthesised cells and memories over the core
     - 52.0 %
     - 58.8 %
   * - Cells, taps and memories over the core after global placement
     - 60.2 %
     - 68.1 %
   * - Cells and memories over the core after routing
     - 61.5 %
     - 69.5 %

The next larger 1.4:1 core, one row higher, gives a die of
15,038 um\ :sup:`2`. The specification's 52 % start would need a die of
about 16,870 um\ :sup:`2`, so release 3.0 cannot meet it. Release 3.0 starts
from about 70 % of the core after routing instead, because release 2.0.1's
routed layout showed where its room went: the pin channels held almost no
cells, and the rest of the core was filled at about the density that release
3.0 places at throughout.

Where the area goes
-------------------

The table gives the standard cell area of the routed layouts by what made
each cell (``make area-classes``, ``scripts/area_classes.tcl``). Fill and
decap cells are left out. A resized cell keeps its synthesised name and
counts in the logic.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 2.0.1, cells
     - um\ :sup:`2`
     - Release 3.0, cells
     - um\ :sup:`2`
   * - Logic from synthesis
     - 31,229
     - 3,288.3
     - 30,399
     - 3,184.9
   * - Logic from synthesis, resized
     - 1,565
     - 160.6
     - 3,199
     - 332.2
   * - Registers (scan flops)
     - 10,811
     - 3,951.9
     - 10,811
     - 3,950.8
   * - Clock gates
     - 128
     - 34.5
     - 128
     - 34.5
   * - Clock tree buffers
     - 613
     - 143.0
     - 708
     - 165.2
   * - Repair buffers
     - 2,549
     - 255.1
     - 2,298
     - 198.7
   * - Hold buffers
     - 1,085
     - 92.2
     - 604
     - 52.5
   * - Port buffers
     - 310
     - 23.8
     - 310
     - 23.6
   * - Spare cells
     - 940
     - 97.9
     - 844
     - 88.8
   * - Taps, end caps and ties
     - 3,775
     - 117.9
     - 3,805
     - 118.8
   * - Standard cells
     - 53,005
     - 8,165.3
     - 53,106
     - 8,150.1
   * - Rows outside the memory halos
     -
     - 13,313.3
     -
     - 11,424.2
   * - Rows under the pin channels' soft blockages
     -
     - 1,784.2
     -
     - 665.3
   * - Cells over the rows open to global placement
     -
     - 70.8 %
     -
     - 75.8 %

Scan flops are half the cell area and are fixed by the netlist. The logic
grows by 68 um\ :sup:`2` in release 3.0, because more cells are resized,
most of them to a faster threshold voltage of the same footprint (the
resized cells grew by 2.3 um\ :sup:`2` in all, against 11.3 in release
2.0.1). What release 3.0 saves is in the hold buffers, the repair buffers and
the spares, 106 um\ :sup:`2` together, against 22 um\ :sup:`2` more for the
clock tree and its four memory clock buffers. The outline itself comes from
the pin channels: release 2.0.1's four channels kept 1,784 um\ :sup:`2` of
rows for hold buffers and held 2 to 13 um\ :sup:`2` of cells in each 4 um of
their width, because the memories are clocked ahead of the flops that drive
them (see Clock tree). Release 3.0's channels keep 665 um\ :sup:`2`.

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
     - Release 2.0.1 (um)
     - Release 3.0 (um)
     - Reason
   * - West margin
     - 23.81
     - 29.32
     - what the others leave; at least a 2 um halo and 14 um of rows
   * - Memory 0 (north MY, south R180)
     - 8.36
     - 8.36
     -
   * - Pin channel
     - 20.00
     - 10.00
     - two memories' pins out to the corridor, and their clock gates
   * - Memory 1 (north R0, south MX)
     - 8.36
     - 8.36
     -
   * - Middle gap
     - 30.00
     - 30.00
     - 77 register port pins at 0.192 um (14.8 um) and the register block
   * - Memory 2 (north MY, south R180)
     - 8.36
     - 8.36
     -
   * - Pin channel
     - 20.00
     - 10.00
     -
   * - Memory 3 (north R0, south MX)
     - 8.36
     - 8.36
     -
   * - East margin
     - 23.81
     - 29.33
     -

The memory script finds the memories by cell name, sorts them by instance name
and places the first four in the north row. The south row sits on the south
core edge and the north row on the highest row that keeps it inside the core,
so the corridor between them is 45.4 um high (51.9 um in release 2.0.1).
Memories are placed with ``place_macro``, which puts their M4 pins on the
routing tracks. The south row therefore sits 0.032 um above the core edge.

A pin channel carries the pins of two memories to the corridor. Of each
memory's 208 signal pins, the 64 write mask pins are tied to constants by tie
cells inside the channel, so about 290 nets leave each channel's mouth on the
vertical layers M3, M5 and M7. At the kit's pitches (0.036, 0.048 and
0.064 um) 10 um give 642 tracks, 613 beside the M5 and M7 straps, and 460 with
a quarter held back for global routing. Rows are cut 2 um around every
memory, which leaves 5.94 um of rows in a channel. The tap command puts an
end cap, which is a tap cell, at both ends of every row, so these short rows
are tapped, and the floorplan check counts the row segments of each channel
without a tap.

Each memory input needs 50 ps of hold at every corner, and the memory clock
gates are placed in the channels (see Clock tree). A soft placement blockage
covers each pin channel for the height of the memories, so that global
placement leaves it free and the gates and hold buffers can be placed there
later. Release 3.0's routed layout has 67 hold buffers on memory inputs.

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

Port buffers
------------

Every port but the clocks has one buffer of its own, the only cell on the
net between the pin and the logic: the flow's port buffering for the data
ports, ``scan_en`` and the resets, and a buffer for each scan port, which
the stitch inserts and repair may resize. Release 1.1 left the placer free
with them, and output buffers of ``reg_rdata`` and ``col_wbuf`` stood up to
82 um from their pins, ``reg_wdata`` input buffers up to 54 um. Such a net
is outside the chip's port budget's reach and adds its wire to the timing
model's boundary.

From release 1.2, after global placement, each port buffer is moved next to
its pin: 1 um inside the core, opposite the pin, and detailed placement
legalises it there. The net inside the block then carries the distance, and
repair sizes and buffers it like any other net. The bound is 6 um, from the
pin's centre to the buffer's centre (Manhattan): 1.1 um from the pin to the
core, the 1 um inset, and up to about 3.5 um of legalisation, since 53 east
pins share 10 um of edge with the logic cells there. ``scan_mode`` has no
buffer from port buffering, which skips inputs under case analysis, so it
gets one of its own, ``dont_touch`` because timing repair removes a buffer on
a net that case analysis holds constant. A port with no buffer of its
own, or a buffer further away, fails the port buffer check, which reports the
largest distance of each port group.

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
as the platform does, but none of M6, which carries no cell pin. Over a
memory M2 to M4 are blocked and M6 is the only layer that runs west to east,
so the nets that cross a memory row between its middle gap and a pin channel
meet the reserve there alone. With a quarter, single gcell edges beside the
memory pin columns ended over capacity after repair. With a tenth, a gcell
row over a memory held 8 of its 8.9 M6 tracks, and release 3.1's netlist
ended one track over on three edges over memory 6 (run record "Sign-off
10"). M4 keeps a fifth back: it carries no cell pin either, only the
memories' pin columns, and along the top of a south memory, where the
west-east nets that cannot cross the memory on M4 meet its clock nets,
release 3.2's netlist ended two edges over after repair with a quarter
(run record "Sign-off 12").

The static drop is judged at 2 % of the supply on each rail, with 1.5 mW for
each memory. Sign-off reads 1.87 % on this grid in release 1.0 (56.2 mW),
0.61 % in release 1.1 (22.3 mW) and 0.73 % in release 2.0.1 (25.2 mW), see
:doc:`integration`. Release 3.0 keeps the grid's layers, widths and
pitches on a core 9 um narrower and 6.5 um lower between the memory rows.
At 25.3 mW sign-off reads 0.91 % on VDD and 1.13 % on VSS (7.9 mV), worst
at a clock leaf buffer in the south row's east pin channel, beside memory 2.
We have not traced the rise from release 2.0.1's 0.73 % to its causes.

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
clock pin. The synthesised gate is ICGx1, which gives 240 ps of slew at SS on
a memory clock pin (25 fF and its wire) and clocks the memory 90 ps later
than the flops. The flow swaps each memory gate for ICGx5, which gives 55 ps
at SS. Memory pins hung straight on a leaf net, with 15 to 34 um of wire and
50 fF of pins added to a leaf of about 36 flops, gave the flops on those
eight leaves up to 80 ps of clock slew at TT, against the kit's limit of
60 ps.

The memory must be clocked ahead of the flops that drive its inputs, which
need 50 ps of hold there. Those flops are clocked from the tree and from the
refill staging gates, never from the memory gates. Up to release 2.0.1 each
gate's clock pin was hung on the net two levels below the clock port, on the
path to the leaf nearest the pin. On release 3.0's outline the tree builder
made another topology, in which that rule put six memories on one net of
80 fF: its slew and delay made every gated branch below it up to 50 ps late,
and hold repair needed twice release 2.0.1's buffers (``runs/area-01.rst``).
From release 3.0 the four gates of each pin channel share a BUFx12 of their
own, fed from the net below the root buffer and placed beside it, so that
the memories are clocked at the same point of the tree whatever its shape.
The tree nets then carry no memory load. The memories are clocked at 98 to
111 ps at FF, and the flops at a median of 133 to 138 ps (estimated
parasitics after the tree).

Each scan chain is then taken leaf by leaf (see Scan). The constraints are
read again so that port budgets count from the mean clock arrival, and timing
is repaired at the slow and fast corners with a hold margin of 8 ps. The
block keeps 6 ps of hold at sign-off for chip-level timing, and the flow's
figure lies within about 2 ps of sign-off's. After routing, an ECO repairs
what is left on the extracted layout with the same margins. From release 3.0
setup repair after the tree and on global routes changes only the cells of
failing paths, and hold repair pads only the ends that miss the margin, with
the kit's delay cells HB3xp67 and HB4xp67 (see Closure for release 3.0).

Scan
----

After the floorplan every flop is replaced by the scan flop of the same drive
strength (DFFHQNx1 to x3 by SDFHx1 to x3), with ``SE`` on ``scan_en``. The flops
of the reset synchronisers have an asynchronous reset, have no scan twin,
and stay unscanned: four in releases 1.x, and six from release 2.0, which
adds the two output stages of the ``sch_clk`` synchroniser.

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

Spare cells
-----------

Release 1.2 puts spare cells into the base layers, so that a late change of
logic can be made in metal alone. The spares are placed once, after global
placement, and are then left alone by every later stage. Release 1.2.1 uses
seven of them for the identification register (:doc:`metal_change`); the
integration notes list the spares left.

Likely changes
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Change
     - Where its logic sits
     - What it takes
   * - A read-only register or field added to the register map
     - the register block and its read mux, ``cfg_clk``, the north-west
       quarter and the north middle gap by the register port pins
     - a decode term (NAND2, NOR2, an inverter), one read mux input per bit
       (AO22, or AOI22 and an inverter), two ``cfg_clk`` flops for a status
       bit that comes from ``sch_clk`` through a synchroniser
   * - A bank state machine or timing counter term
     - the 16 bank machines, spread along the corridor
     - a NAND2 or NOR2 term, an AOI21 or OAI21 into the next-state logic, a
       ``sch_clk`` flop for a new state bit
   * - A picker or arbiter term
     - the window and arbiter, the corridor and the east half
     - AOI22 or OAI22 and an inverter
   * - A DFI command encoding bit
     - the arbiter's output stage by the east edge
     - XOR2, AO22 as a two-way mux, a ``sch_clk`` flop
   * - A counter bit
     - anywhere in the corridor
     - XOR2, NAND2 for the carry, a ``sch_clk`` flop

One group
~~~~~~~~~

Every change above fits in one group, so each group holds the same mix, with
the drive strength of the common logic cells (x1, the smallest that layout may
use; the xp cells are barred from layout). ASAP7 has no two-input mux cell:
AO22 with an inverter on the select serves as one.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a group
     - Inputs tied
   * - Inverter
     - ``INVx1``
     - 2
     - 2
   * - NAND2
     - ``NAND2x1``
     - 2
     - 4
   * - NOR2
     - ``NOR2x1``
     - 2
     - 4
   * - AOI21, OAI21
     - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - 6
   * - AOI22, OAI22
     - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - 8
   * - XOR2
     - ``XOR2x2`` (smaller than ``XOR2x1`` in this library)
     - 1
     - 2
   * - AO22 (mux)
     - ``AO22x1``
     - 1
     - 4
   * - Buffer
     - ``BUFx2``
     - 1
     - 1
   * - Scan flop, ``sch_clk``
     - ``SDFHx1``
     - 2
     - 6 (``D``, ``SI``, ``SE``)
   * - Scan flop, ``cfg_clk``
     - ``SDFHx1``
     - 2 in register groups only
     - 6
   * - Tie low
     - ``TIELOx1``
     - 9 (11 in register groups)
     - the sources of all the above
   * - Tie high
     - ``TIEHIx1``
     - 1, output open
     - a spare constant 1

A group is 25 cells and about 2.49 um\ :sup:`2`; a register group is 29
cells and about 3.31 um\ :sup:`2`. Its cells are laid out in three rows
around its site, on the site grid and clear of taps and memory halos, and
fixed there; the other cells are legalised around them.

Inputs and outputs
~~~~~~~~~~~~~~~~~~

Every spare input is tied to a ``TIELOx1`` beside it in its row, and every
spare output is left unconnected. A tie cell serves at most three spares, so
its net spans a few microns and is routed on M2 and M3 (Spare tie nets, below).
A metal change that uses a spare cuts its pins off the tie net and connects
them. The tie high cell gives a change a constant 1 without a new base
layer.

The gates and tie cells are ``dont_touch`` and their tie nets too, so that no
repair, tree or ECO step resizes, buffers or removes them. Each repair then
warns that it leaves the 310 tie low cells as they are, which is expected; a
different count means a tie cell was lost or merged. The spares are created
after the stitch's own repair, which merges ordinary tie cells. The flops
are not ``dont_touch``: the tree builder must reach their clock pins (it
stops on a ``dont_touch`` sink).

Spare flops
~~~~~~~~~~~

A spare flop is the scan flop of the design, ``SDFHx1``, so that a change
that uses it can also put it on a chain in metal. Its clock pin joins the
clock net before the tree is built, so the tree builder gives it a leaf like
any other sink and a later change finds it clocked and balanced. ``D``,
``SI`` and ``SE`` are tied low and ``QN`` is open. The scan flop has no
asynchronous reset, like every scanned flop of the design; a change that
needs a reset builds a synchronous one from spare gates.

The spare flops are not on the scan chains. A flop on a chain has its output
connected, and a chain through spares would take shift and hold repair on
paths that do nothing. Held with ``SE`` low they load 0 at every edge in
every mode, so they are no crossing and no X source. The floorplan check and
the README count them apart from the chained flops. A change that uses one
either links it into the nearest chain of its clock in metal (``SI`` from
that chain's previous flop, ``SE`` from the ``scan_en`` tree) or leaves it
off the chains, and says so.

Groups and sites
~~~~~~~~~~~~~~~~

From release 3.0 the sites are derived from the core and the memory rows
that ``flow/spares.tcl`` finds in the database, so the grid follows the
outline. On release 3.0's core (142.128 x 101.520 um from 1.080, 1.080) the
memory rows fill y 1.11 to 29.11 and 74.54 to 102.54 um, and the corridor
between them is 45.43 um high.

- **Columns.** Eight columns split the core width, x every 17.77 um from
  9.96 um.
- **Corridor rows.** Two rows split the corridor into equal bands of
  22.72 um, at y 40.47 and 63.19 um. Each lies 9.36 um from the halo of its
  memory row, which keeps the groups away from the corridor's edges, where
  the nets into the memory rows converge. On the old outline a group 2.4 um
  above the south halo left one gcell edge at its capacity after global
  routing.
- **Memory rows.** One row in each memory row, a third of the way from
  the core edge to the nearest corridor row (y 14.21 and 89.46 um). The
  core edge then lies as far from the site, 13.13 um, as the middle of the
  band above it.
- **Dropped and moved sites.** A site that falls on a memory, its 2 um halo
  or a pin channel is dropped, because the channels are kept for hold
  buffers. A site within 3 um of a halo (half a register group's width and
  a margin) is moved along its row until it is 3 um clear, by at most a
  quarter of a column, since the group would otherwise step over the memory
  into the pin channel. Farther sites are dropped. In the memory rows this
  drops the columns at x 45.49 and 98.79 um, which lie in the pin channels,
  and moves those at 27.73 and 116.56 um, 0.67 um outside the halos, to
  25.40 and 118.88 um. The margins and the middle gap keep two sites each.
- **Added sites.** Four groups stand where the likely changes sit: two side
  by side at the middle of the north middle gap, 4.1 um either side of
  x 72.14 and 7 um below the north core edge, under the register port pins,
  and two in the east column by the DFI pins, splitting the gap between its
  corridor sites into thirds.

.. list-table:: Release 3.0 sites
   :header-rows: 1

   * - Row, y (um)
     - Sites, x (um)
     - Groups
   * - 89.46 (north memory row)
     - 9.96, 25.40, 63.26, 81.03, 118.88, 134.32
     - 6
   * - 63.19, 40.47 (corridor)
     - 9.96 to 134.32, all eight
     - 16
   * - 14.21 (south memory row)
     - 9.96, 25.40, 63.26, 81.03, 118.88, 134.32
     - 6
   * - Added
     - (68.04, 95.60), (76.24, 95.60), (134.32, 48.04), (134.32, 55.61)
     - 4

That is 32 groups. The register groups are those that lie where the
``cfg_clk`` logic is, west of the north middle gap's east edge (x at most
87.16 um) and north of the corridor's middle (y at least 51.83 um): the
sites at y 63.19 from x 9.96 to 81.03, the four at y 89.46 west of the gap's
east edge, and the two register port sites, 11 groups. Every group has its
two ``sch_clk`` flops, and the register groups have two ``cfg_clk`` flops as
well.

No site lies within 7 um of a core edge, so the groups stay out of the port
buffer band (see Port buffers) and out of the scan port buffers 1 um inside
the core.

Releases 1.0 to 2.0.1 placed the sites by absolute coordinates on the old
153.252 x 110.160 um die: x every 18.89 um from 10.52 um, rows at y 11.88,
37.75, 55.05, 72.35 and 98.28 um, added sites at (72.5, 102.0),
(80.7, 102.0), (140.0, 46.4) and (140.0, 63.7) um, and register groups at x
at most 90 um and y at least 70 um. That gave 36 groups and 940 cells in
release 2.0.1. A global placement on release 3.0's outline with those
figures gave 40 groups and 1,044 cells, with groups cut apart by the halos
(seven tie nets longer than 5 um, up to 14.5 um) and cells up to 28.4 um
from the nearest AOI22, OAI21 and OAI22.

Count and area
~~~~~~~~~~~~~~

21 groups of 25 cells and 11 of 29 give 844 cells and 88.8 um\ :sup:`2`,
0.6 % of the core, with 310 tie low cells. After global placement that is
1.7 % of the 48,502 standard cells (taps, fill and decap cells left out),
and on the routed layout 1.7 % of 50,370, within the 1 to 2 % of the
specification. All 534 tied spares keep their tie nets on M2 and M3 on the
routed layout.

Bound
~~~~~

The distance is Manhattan, between cell centres, because a metal change
routes it in x and y. The worst distance from a cell to a site follows from
the grid:

- In the corridor, half a column and half a band, 8.88 + 11.36 = 20.24 um.
- In the margins and the middle gap, half a column and the distance from
  the memory-row site to the core edge or to the middle of the band above,
  8.88 + 13.13 = 22.01 um.
- At the far ends of the pin channels, where only hold buffers and the
  memory clock gates stand, about 31.8 um, from the channel's core end to
  the nearest memory-row site.

The check measures to the legalised spare cells, which stand up to about
2.5 um from their site, so the bounds add that spread: 22.0 + 2.5 = 24.5 um
against 27 um, and 31.8 + 2.5 = 34.3 um against 42 um. We kept release
2.0.1's bounds, which the grid meets. The spare check measured the worst
distances below on release 3.0's layouts.

.. list-table::
   :header-rows: 1

   * - Layout
     - Any cell, worst kind
     - Beside the memories
     - ``cfg_clk`` flops
   * - After global placement
     - 23.1 um (tie high)
     - 25.3 um
     - 19.6 um
   * - Routed
     - 23.0 um (tie high)
     - 29.9 um
     - 19.7 um

.. list-table::
   :header-rows: 1

   * - From
     - To the nearest spare of
     - Bound
   * - Every standard cell but those beside the memories
     - each kind, ``sch_clk`` flops included
     - 27 um
   * - Every standard cell in a pin channel or on a memory's halo
     - each kind
     - 42 um
   * - Every ``cfg_clk`` flop
     - a ``cfg_clk`` spare flop
     - 25 um

The column and row counts are the smallest that meet these bounds. Seven
columns leave one site in each margin of a memory row, and the margin's
corner by the halo 28.7 um from it. Three corridor rows would bring the
worst distance from 22.0 to 20.6 um for eight more groups (40 groups and
1,044 cells, 2.1 % of the standard cells after global placement).

Tap, fill and decap cells do not count as standard cells here. With 20 um of
M2 to M4 a net adds about 5 fF, so a two-gate change across 27 um fits in
the cycle where the path keeps the setup slack of release 2.0.1. The
``cfg_clk`` bound is measured over every ``cfg_clk`` flop, wherever
placement put it, including those below the register region.

Stage and check
~~~~~~~~~~~~~~~

A later metal-only change clears ``dont_touch`` on the spares that it uses
before it reconnects them, and its ``[frozen]`` table keeps the base layers
of release 1.2.

``flow/spares.tcl`` runs after global placement, after the scan chains are
stitched and the port buffers moved, in the same step. It finds the core,
the memories, their halos, the pin channels' blockages, the north middle
gap and the clock nets by query, derives the sites as above, creates the
groups with names that begin with ``spare``, ties their inputs, sets
``dont_touch``, joins the flops' clock pins to the clock nets, and writes
``spares.rpt`` with each group's site and cells. Detailed placement
legalises the other cells around them.

``scripts/check_spares.tcl`` reads a placed or routed DEF and fails unless
every planned group is present on its site with every cell of its mix, every
spare input is on a tie net of its own group, every spare output is open,
every spare flop's clock pin is on a clock tree of its clock, and the
largest distances are within the bounds above. Its planned sites are the
list that ``flow/spares.tcl`` reports for release 3.0's outline, so a new
outline needs the list written again. It runs in CI on the placed DEF and in
``make signoff`` on the routed one, and it is seen to fail on a group
removed, a group moved onto another site, an input left floating, a shared
tie cell and a tie net on M4 (``make spares-case``).

Closure for release 2.0
-----------------------

Release 2.0 keeps this floorplan: outline, pins, memory places, pin
channels, spare sites and port buffers as in release 1.2. The trial netlist
at 0.9375 ns routed on it with 0 router violations (``runs/trial-03.rst``),
so the closure needed no new channel or outline and worked on the paths,
the hold buffers and the spares' tie nets. The release layout is run
``closure-03``, and the review of the plan is DR-69 to DR-77 in
:doc:`design_review`.

Paths
~~~~~

The issue loop, from the arbiter's registered grant state (``act2_valid``,
``grant_bl32``) to the grant registers, the rank zero flags and the bank
precharge counters, was the worst family in the trial. The plan was to
copy ``grant_bl32`` once for the west and once for the east banks if the
closure layout left it less than 20 ps. It keeps +63.2 ps at SS on the
release layout (``scripts/path_slack.tcl``), so it is not copied. The worst setup path at
sign-off is now ``u_quantum.gpu_held[0]`` to ``gpu_total[26]`` at +46.7 ps,
and the outputs keep +73.2 ps.

Over the memories, M6 kept only a tenth of its capacity for global routing
in release 2.0 (``flow/fastroute.tcl``), because the nets that reach a memory's pins from
its far side cross it on M6 alone. M6 carries 22.8 % of its tracks over the
standard cells and 28.8 % over the memories, and no gcell is over capacity
(``make congestion-map``).

Hold buffers
~~~~~~~~~~~~

Release 1.1 had 1,812 hold buffers, release 1.2 2,380 and the trial 2,044,
857 of them on scan links between clock leaves. Release 2.0 has 1,085, as
``scripts/hold_buffers.tcl`` counts them on the routed layout:

- **Chain order down the clock tree.** After the tree is built,
  ``flow/scan_reorder.tcl`` takes each domain's flops in the order of a walk
  down its clock tree, whole leaves one after another and siblings next to
  each other, and cuts them into the domain's chains again. Links across
  leaves fell from 6,877 to 567, and the scan buffers from 857 to 62. A
  repair buffer on a link that also drives logic is kept.
- **Shift registers on one leaf** was tried and dropped
  (``runs/closure-01.rst``). The window's candidate fields load from slots
  behind other clock gates, and the quantum history's worst hold paths run
  between leaves of its own gated sub-tree, so moving flops between leaves
  raised the count and cost 20 ps of setup.
- **Request ports.** 433 buffers pad the input hold that the port budget
  and the mean insertion leave. They stay, unless the chip's clock plan
  moves the launch at the fabric.

The port buffers are fixed where detailed placement leaves them before the
tree's repair, which otherwise moves cells off the supply rails that sag
most and took a column report buffer 23 um from its pin.

Spare tie nets
~~~~~~~~~~~~~~

A spare whose tie net reaches M4 costs the M4 and V3 masks when a metal
change cuts it loose. With one tie net of each kind per group, as in release
1.2.1, the trial 03 layout kept 424 of the 596 spares on tie nets within M2
and M3. From release 2.0 every spare sits next to a ``TIELOx1`` of its own
row, and each tie cell serves at most three spares:

- The flops are placed in pairs, each flop between two tie cells and each
  with a gate on either side (gate, tie, flop, tie, gate, tie, flop, tie,
  gate). ``D`` and ``SE`` take the tie cell to the left of the flop and
  ``SI`` the one to its right. ``D`` and ``SI`` are M2 pins on one track,
  and the router joined them over M4 whenever they shared a tie net.
- The other gates are placed in pairs around a tie cell, and an odd gate
  joins the narrowest pair.

A group holds 9 tie low cells (11 in a register group), 344 in all against
118 before. The clusters are laid out in three rows around the group's site,
on the site grid, and are fixed there, because legalisation and the
mirroring pass of detailed placement split them apart. The other cells are
legalised around them.

The spare check fails on a tie cell with more than three spares, on a tie
net whose pins span more than 5 um (half perimeter), and, in a routed DEF,
on a tie net with a wire or via above M3. Its ``ties`` lines count by group
the spares whose tie nets stay on M2 and M3, and after a metal change the
``left`` lines give the same count for the spares left. On the layout routed
from commit 7101af1 with this arrangement, all 596 spares keep their tie
nets on M2 and M3, with no router violation.

Closure for release 3.0
-----------------------

Release 3.0 keeps release 2.0.1's netlist and arrangement on the smaller
core (Outline, Memories), and the review of its plan is DR-87 to DR-92 in
:doc:`design_review`. Each trial was judged at placement and global route
before it was routed (``runs/area-01.rst``, ``runs/area-02.rst``). The first
floorplan that passed them routed with 0 router violations and signed off
(``runs/area-03.rst``), so no second floorplan was drawn.

Two changes to the flow, not to the floorplan, brought the hold cells from
2,288 in the first trial to 604, against release 2.0.1's 1,085:

- **Memory clock.** The memory clock gates hang on a buffer of their own per
  pin channel, fed from the net below the root buffer (see Clock tree).
  Hung on a tree net as before, they slowed every gated branch below it.
- **Repair.** Setup repair after the tree and on global routes changes only
  the cells of failing paths, where the stock repair resized 1,318 cells on
  paths that met and made the paths beside them faster. Hold repair pads
  only the ends under the 8 ps margin, with the delay cells HB3xp67 and
  HB4xp67, which give more delay for their area than buffers. The delay
  cells are barred outside hold repair, because port buffering otherwise
  takes them for input buffers.

The check after repair on global routes now routes the whole design again
and counts its congestion markers, because an incremental route stores none
and so proved nothing.

.. list-table:: Release 3.0 against release 2.0.1, at sign-off unless named
   :header-rows: 1

   * - Figure
     - Release 2.0.1
     - Release 3.0
   * - Die
     - 16,882 um\ :sup:`2`
     - 14,960 um\ :sup:`2`
   * - Setup at SS in ``func``, outputs
     - +46.7 ps, +73.2 ps
     - +44.6 ps, +92.7 ps
   * - Issue loop at SS from ``grant_bl32``, from ``act2_valid``
       (``scripts/path_slack.tcl``)
     - +63.2 ps, +67.5 ps
     - +62.1 ps, +142.7 ps
   * - Hold at SS, TT and FF
     - +27.7, +16.1, +9.0 ps
     - +18.1, +10.7, +7.1 ps
   * - Hold cells (on memory inputs)
     - 1,085
     - 604 (67)
   * - Repair buffers, resized cells
     - 2,549, 1,565
     - 2,298, 3,199
   * - M6 gcells at 90 % or more, mean M6 use
     - 1,942, 48.7 %
     - 2,986, 52.0 %
   * - Static IR drop, worst rail
     - 0.73 %
     - 1.13 %
   * - Spares, tied spares with tie nets on M2 and M3
     - 940, 596 of 596
     - 844, 534 of 534

The worst setup path is now inside the window, from a slot's stored fields
to the candidate fields, and the worst hold path is a scan link into the
window. The issue loop keeps more than the 20 ps below which the plan copies
``grant_bl32``, so it is not copied.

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
     - core width over height 1.4 within 0.02, die at most 15,000 um\ :sup:`2`
   * - Utilisation
     - cells, taps and memories over the core, 64 % to 72 % (release 3.0
       places at 68 %)
   * - Memories
     - eight ``fakeregfile_64x64`` and no ``fakeregfile_128x64``, fixed, inside
       the core, x on the site grid, four within one row of each of the north
       and south core edges
   * - Orientation
     - north row R0 or MY, south row MX or R180
   * - Spacing
     - at least 10 um between neighbours in a row, a tap or end cap on every
       row of a pin channel, middle gap of the north row wider than the other
       two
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
       domains by port index in order of chain count, only the six
       asynchronous reset flops unscanned (four before release 2.0), and every spare flop off the
       chains with ``D``, ``SI`` and ``SE`` on a tie low and ``QN`` open
   * - Port buffers
     - every ``scan_in`` and ``scan_out`` pin on a net with one buffer and
       nothing else
   * - Scan enable
     - every chained flop's ``SE`` reached from ``scan_en`` through buffers
       or inverter pairs, at most 64 loads on the port's own net
   * - Constraints
     - no unconstrained endpoint, no SDC object that matches nothing, every
       cell type with a Liberty view, each chain's ``scan_in`` and
       ``scan_out`` timed against the clock of its flops
   * - Supplies
     - every supply pin on a net, and ``VDD`` and ``VSS`` grids that pass
       ``check_power_grid``
