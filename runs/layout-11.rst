Layout 11: memory clock gates, routing capacity over the memory rows, clock buffer sizes
========================================================================================

Layout 11 took the memory clock gates of release 1.1 through the flow. It
decided three things: the drive of the memory gates, the routing capacity
that let global routing end without overflow, and the clock tree's buffer
list. The trials ran in their own build folders from the same commits.

Memory gate drive
-----------------

The first trial kept the synthesised ICGx1 on each memory clock pin. After
the tree the flow's setup slack fell from +147.4 ps (release 1.0) to
+50.9 ps and hold repair inserted 2,087 buffers where release 1.0 needed
1,042. The memory pins were clocked at 294 to 308 ps at SS, about 70 ps after
the flops. We swapped the 16 gates in the tree stage's database and read the
memory clock pins again (estimated parasitics, SS):

.. list-table::
   :header-rows: 1

   * - Gate
     - Slew at the memory pin (ps)
     - Arrival at the memory pin (ps)
   * - ICGx1
     - 235 to 237
     - 294 to 308
   * - ICGx2
     - 121 to 122
     - 230 to 245
   * - ICGx3
     - 83 to 84
     - 211 to 227
   * - ICGx4
     - 64 to 65
     - 203 to 220
   * - ICGx5
     - 54 to 55
     - 199 to 217

The gates' clock pins see 137 to 149 ps. The clock-tree hook now swaps each
memory gate for ICGx5 when it places it. With it the tree stage ended at
+125.0 ps with 1,180 hold buffers (BUFx12 tree) and +146.6 ps with 1,004
(tree of BUFx4, BUFx8 and BUFx12).

Overflow at the memory rows
---------------------------

With ICGx5 both trees stopped at the overflow check after repair, on one or
two gcell edges::

   Error: global route: 1 gcell edges over capacity after repair, see congestion_final.rpt
   violation type: Horizontal congestion
       comment: capacity:6 usage:7 congestion:1
       bbox = (99.1800, 22.2300) - (99.7500, 22.8000) on Layer -
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

The edges lie over a memory beside its pin column (memory 6 and memory 1 in
different trials). Over a memory M2 to M4 are blocked and M6 is the only
layer that runs west to east, so a gcell edge there has 6 tracks after the
platform's reserve of a quarter. The nets on it join the middle gap of the
memory row to the channel beyond the memory, for example a repair buffer
in the east margin driving 28 loads in the south middle gap.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - ``PLACE_DENSITY`` 0.56 and 0.54
     - no change: the placer raises any target under 0.65 to a uniform 0.65
       in this floorplan (GPL-0302), as it did for 0.58 in release 1.0
   * - 100 congestion iterations in global routing
     - 1 edge over
   * - Full global route again after repair
     - 3 edges over
   * - A capacity cut of 0.10 on M6 over each memory
     - 97 edges over: the command only takes capacity away, on top of the
       platform's quarter
   * - M6 reserve of a fifth (``flow/fastroute.tcl``)
     - 0 edges over, both trees

We kept the fifth on M6. The detailed router ended with 0 violations on both
trees. Layout 10's record put its clearing down to ``PLACE_DENSITY`` 0.58;
the placer raises that value to 0.65 as well, so that change did not move the
placement, and the cause of layout 10's clearing was not found.

Clock buffer list
-----------------

Release 1.0 built the tree from BUFx12 alone. We compared it with a list of
BUFx4, BUFx8 and BUFx12, from which the tree builder picks by load, on the
same netlists (figures below from the flow's reports and from sign-off's
``slack``, ``electrical``, ``power``, ``ir`` and ``clocks`` checks).

.. list-table::
   :header-rows: 1

   * - Figure
     - BUFx12, memory gates only
     - List, memory gates only
     - BUFx12, all gates (kept)
     - List, all gates
   * - Sign-off power (mW)
     - 23.23
     - 23.06
     - 22.28
     - 22.30
   * - Clock buffers (mW), from the per-instance power
     - 2.40 (686)
     - 2.21 (693)
     - 2.10 (589)
     - 2.12 (717)
   * - Setup at SS, func (ps)
     - +142.6
     - +165.0
     - +180.1
     - +204.0
   * - Hold at FF (ps)
     - +6.0
     - +7.8
     - +7.7
     - +7.2
   * - ``sch_clk`` insertion at SS, mean (ps)
     - 243.4
     - 236.6
     - 225.1
     - 208.2
   * - Clock skew (ps)
     - 53.7
     - 48.4
     - 54.8
     - 43.8
   * - Hold buffers
     - 1,996
     - 2,154
     - 1,812
     - 1,901

"All gates" adds the clock gates on each bank's open row and each window's
order tables (``runs/power-02.rst``). The list saved 0.17 mW of clock
buffers on the first netlist and cost 0.02 mW on the final one, where the
tree builder took 717 buffers against 589. It gave more setup slack and less
skew, but no power, so we kept BUFx12 alone.

Result
------

The kept layout (commit 4a9b1ec, memory gates as ICGx5, M6 reserve of a
fifth, BUFx12 tree) routed with no overflow and 0 router violations. The
post-route ECO found one hold endpoint under its 8 ps margin (+7.06 ps at FF),
resized one cell and added none, and ended at +171.8 ps setup at SS and
+8.2 ps hold at FF by its own reading. Sign-off (``slack``,
``electrical``, ``power``, ``ir`` and ``clocks``) gave +180.1 ps and +7.7 ps,
22.28 mW and 0.61 % of IR drop. The 1,812 hold buffers split as 979 on data
paths, 779 on scan links, 39 on memory inputs and 14 on both (release 1.0:
1,100, 687, 29 and 7).

Not run in these trials: DRC, LVS and the rest of sign-off, which the full
run on this database covers.
