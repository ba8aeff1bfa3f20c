Area 01: release 2.0.1's floorplan on the release 3.0 outline, and the memory clock
=================================================================================

The first trial took release 2.0.1's flow unchanged onto the new core of
142.128 x 101.520 um (die 14,960 um\ :sup:`2`), with the pin channels cut
from 20 to 10 um. Release 2.0.1's routed layout held only 2 to 13 um\ :sup:`2`
of cells in each 4 um of channel width, so the channels were cut first, and
the margins grew from 23.8 to 29.3 um. The netlist is release 2.0.1's.

At global placement the cells, taps and memories took 66 % of the core and
70.6 % of the free area, and the placer raised its target density to 0.71.
Placed setup at SS in ``func`` was +39.5 ps, +11.0 ps after the tree. The
global route ended with 0 overflow after repair on the check of the time
(an incremental route, which stores no congestion markers; see
``runs/area-02.rst``), M6 at 38.4 % of its resource (release 2.0.1:
33.5 % in its own flow log), 2.4 % of the die over what detailed routing can
fill (0.7 %). The layout routed with 0 router violations, and the flow's
ECO report gave setup +16.6 ps at SS and hold +6.8 ps at FF. It needed 2,288
hold buffers, against release 2.0.1's 1,085.

Cause
-----

``scripts/hold_buffers.tcl`` put 1,248 of them on paths into the windows,
272 on memory inputs and 254 into the shadow registers. A hold path into a
window flop read at FF on the tree's database::

    clkbuf_0_sch_clk/Y          24.0  ps
    clkbuf_leaf_1_sch_clk/Y     63.0  (80.4 fF, 47.6 ps slew)
    clkbuf_leaf_7_sch_clk/Y    132.5  (69.5 ps for one BUFx12)
    u_order_gate GCLK          153.6
    blocked[2][2]/CLK          174.9

The memory clock gates were hung, as in release 2.0.1, on the tree net two
levels below the clock port, on the path to the leaf nearest each memory.
The tree builder made another topology on this outline, and that net was
``clknet_leaf_1_sch_clk`` for six of the eight memories, with wires to both
memory rows. Its load slowed every gated branch below it: the window flops
were clocked at up to 175 ps at FF against 155 ps in release 2.0.1, and the
memories at 108 to 147 ps, late enough that their inputs needed buffers too.

Fixes tried
-----------

.. list-table::
   :header-rows: 1

   * - Memory clock feed
     - Memories at FF (ps)
     - Window flops, median and latest (ps)
     - Hold buffers after the tree
     - Routed
   * - Gates on the depth-2 tree net (release 2.0.1)
     - 108 to 147
     - 136, 175
     - 1,536
     - 2,288 hold buffers
   * - A BUFx12 per pin channel, fed from the depth-2 net
     - 130 to 145
     - 133, 141
     - 946
     - not routed
   * - A BUFx12 per pin channel, fed from the net below the root buffer
     - 98 to 111
     - 135, 143
     - 536
     - 1,326 hold buffers

The third form was kept (``flow/cts_post.tcl``): the gates of the two
memories that face each other across a channel share a BUFx12, fed from the
net below the root buffer and placed beside the root buffer, so that no
tree net carries memory load and the memories are clocked at one point of
the tree whatever its shape. It routed with 0 router violations, setup
+33.4 ps at SS and hold +8.3 ps at FF in the flow's ECO report. Its 1,326
hold buffers were still over release 2.0.1's count, 789 of them added on
global routes for 135 endpoints; ``runs/area-02.rst`` follows that.

All figures are from the flow's reports on 8 threads and from OpenROAD
sessions on the tree's database with estimated parasitics at FF, not
sign-off's. No sign-off ran on these layouts.
