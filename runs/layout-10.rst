Layout 10: the new arbiter netlist, and overflow at memory 7
============================================================

Layout 10 ran the flow of layout 09 (chains ordered by clock leaf, memory
clocks fed at tree depth 2, hold margin 8 ps, overflow stop before detailed
routing, post-route ECO) on the netlist of the new arbiter (aged batches and
the two-step round-robin, 43,843 synthesised cells). It ended at the overflow
stop::

   Error: global route: 1 gcell edges over capacity after repair, see congestion_final.rpt
   violation type: Horizontal congestion
       comment: capacity:6 usage:7 congestion:1
       bbox = (119.7000, 21.6600) - (120.2700, 22.2300) on Layer -

Cause
-----

The edge lies on the pin column of memory 7 (west edge at x = 120.0 um,
``MX``, pins on M4). Four of its seven nets join memory 7's read or write
data to cells in the east margin (x = 130 to 135 um), and two more are long
nets from x = 54 to 75 um to the same margin, one of them memory 5's read
data. They all cross the pin column horizontally where the memory's pins
already leave on M4. The cells behind the outer memories sit at 0.59 to 0.60
density, the channel between memories 6 and 7 at 0.03 (its soft blockage).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow after repair
     - Result
   * - Flow of layout 09, ``PLACE_DENSITY`` 0.62
     - 1 edge
     - stopped before detailed routing
   * - Partial blockages (35 %) behind the four outer memories
     - 398 edges (2,718 tracks before repair)
     - the cells moved to the corridor ends and the north edge; dropped
   * - ``PLACE_DENSITY`` 0.58
     - 0 (11, 3 and 1 edges in the passes before)
     - kept

The first blockage try failed in detailed placement, because the blockages
took the rows' fixed end caps under them (DPL-9532); the second stopped short
of the end caps and placed, but crowded the corridor ends. Lowering the target
density spreads the placement evenly instead, and the pin column of memory 7
then has room for the crossing nets.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (flow's own reports)
     - Layout 09 (old netlist)
     - Layout 10
   * - Setup WNS at SS
     - +138.7 ps (sign-off)
     - +147.5 ps
   * - Hold WNS at FF, ECO's reading before repair
     - +8.75 ps
     - +8.2 ps
   * - Hold WNS at FF, final report
     -
     - +6.4 ps
   * - Hold buffers (``scripts/hold_buffers.tcl``)
     - 1,673
     - 1,823 (1,100 data, 687 scan, 29 memory, 7 mixed)
   * - Scan links across clock leaves with a hold buffer
     -
     - 552 of 10,715
   * - ECO stage
     - 1 hold buffer
     - nothing to repair
   * - Instances with fill
     -
     - 102,317

The sign-off figures of this layout are in ``runs/signoff-06.rst``.
