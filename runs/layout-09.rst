Layout 09: hold margin of 8 ps and no overflow before detailed routing
======================================================================

Two things were open after layout 08: hold at FF had only the flow's 5 ps of
margin, and global routing could hand overflow to the detailed router.

Hold margin
-----------

The block must keep 6 ps of hold at FF at sign-off, because hold inside a
block reads 4 to 6 ps worse in flat timing of the chip than alone. The flow's
figure lies within about 2 ps of sign-off's (run ``eco-01``), so
``HOLD_SLACK_MARGIN`` is now 8 ps, for repair after the tree, at global
routing and in the ECO. The sign-off configuration holds ``hold_slack_ns`` to
at least 6 ps as a goal.

Overflow
--------

Layout 07 ended its first global route with 3 gcell edges over their adjusted
capacity, and repair left 11 more before the router rerouted them. Layout 08
ended with one edge on M6 still over its adjusted capacity after repair, by
one track, as its congestion report shows::

    comment: capacity:6 usage:7 congestion:1
    bbox = (91.2000, 19.9500) - (91.7700, 20.5200) on Layer -

The edge lies on the west edge of memory 6 in the south row, and the tightest
area of the route (96 %) is over the same memory. The nets through it are
``wdata_in`` nets of memory 6, driven from cells in the south middle gap at
x = 88 to 89 um, and gated clock nets of the bank 12 and 13 windows, whose
flops sit on both sides of the memory. The memory's pins face east, so these
nets cross it on M6, the only free horizontal layer over it. The RUDY map
shows the same band across memories 2 and 6, and the hottest bins at the
corridor ends of the pin channels.

A check after global routing (``flow/global_route_check.tcl``) now clears the
congestion markers, routes the repaired nets once more and stops the flow
before detailed routing if any gcell edge is over. The earlier reports cannot
serve, because a route that stores no markers leaves those of an earlier
route in its report. The check stops, as it must, on the kept bad case
(``make check-global-route-case``, M6 cut to a tenth of its tracks)::

    global route: 2789 gcell edges over capacity after repair, see congestion_final.rpt

With the 8 ps margin the route ended without overflow, both after the first
route (final congestion table below) and after repair::

    Total          2190313        588661           26.88%             0 /  0 /  0
    global route: no overflow after repair

This is not a fix in the floorplan. The crossing of memory 6 by its own write
data is still there, and its tightest area still reads 96 %. Placing the write
data drivers east of the memory (a partial placement blockage in the south
middle gap) was considered and not tried.

Results
-------

Sign-off figures are from ``--only slack,electrical,routing`` on the final
layout; the other figures are the flow's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout 07 (sign-off 04)
     - Layout 09
   * - Setup WNS at SS, func (sign-off)
     - +163.7 ps
     - +138.7 ps
   * - Hold WNS at FF, every mode (sign-off)
     - +2.6 ps
     - +8.0 ps
   * - Hold WNS at FF (flow's final report)
     -
     - +8.75 ps
   * - Hold WNS at SS (sign-off)
     - +21.4 ps
     - +15.4 ps
   * - Overflow after the first route, after repair
     - 3, 11 (rerouted)
     - 0, 0
   * - Hold buffers (after tree, global route, ECO)
     - 5,239 (4,386, 853, none)
     - 1,673 (901, 771, 1)
   * - on scan, memory, D inputs
     - 3,971, 558, 696
     - 633, 8, 1,028
   * - Placed cells, cell area
     - 52,735, 8,176 um2
     - 48,958, 7,929 um2
   * - Utilisation, routed
     - 62 %
     - 61 %
   * - SLVT share
     - 1.5 %
     - 0.8 % (392 of 48,966)
   * - Wire length
     - 324,466 um
     - 338,780 um
   * - Router violations
     - 0
     - 0

The floorplan check passed all 126 items and failed on each of its four bad
cases. Sign-off's slack, electrical and routing checks passed. Not run: a
whole sign-off, the scan flush and the four-state reset check on this layout,
and the record check, whose figures in ``runs/signoff.csv`` (cell area, wire
length) move by more than 2 % and must be recorded again at the next whole
run.
