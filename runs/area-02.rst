Area 02: repair that pads only the hold ends that miss
======================================================

With the memory clock fixed (``runs/area-01.rst``), release 3.0's first
routed layout had 1,326 hold buffers: 536 after the tree and 789 added by
the stock repair on global routes. Two things drove the second figure.

- Setup repair on global routes sized up 1,318 cells on paths that met (its
  table started at +7.5 ps), so the paths beside them became faster.
- Hold repair padded ends far past the 8 ps margin. With the margin halved
  to 4 ps it still started from 2 ends under the margin and added 682
  buffers, its table ending at +7.6 ps, because it keeps slack in hand at
  ends that already meet the margin unless told not to.

Buffers are also poor delay cells: BUFx2 gives about 11 ps at FF.

Runs
----

Each run changed one thing from the one before it, all on the release 3.0
outline with the memory clock buffers, on 8 threads. Figures are the flow's
(ECO report, ``scripts/hold_buffers.tcl``).

.. list-table::
   :header-rows: 1

   * - Change
     - Hold cells
     - Setup SS, hold FF (ps)
     - Outcome
   * - None (area 01's third run)
     - 1,326
     - +33.4, +8.3
     - 789 added on global routes
   * - Stock repair on global routes skipped
     - not routed
     -
     - one M6 gcell edge over capacity over memory 2; the route check
       stopped the run
   * - Delay cells HB1xp67 to HB4xp67 taken off the dont-use list
     - 1,175
     - 
     - 1,164 HB1xp67; port buffering took HB1xp67 for 189 input buffers,
       and the port buffer step then added a BUFx4 to each of them; dropped
   * - Own repair on global routes, setup on failing paths only
     - 905 added on global routes
     -
     - 7 cells resized instead of 1,638
   * - Hold padded with HB3xp67 and HB4xp67 alone
     - 965
     - +29.9, +8.3
     - the smaller delay cells still free outside hold repair; dropped
   * - Delay cells barred again outside hold repair
     - 1,094
     - +24.9, +8.0
     -
   * - Hold margin halved on global routes
     - 1,042
     - +24.9, +8.0
     - repair still padded to +7.6 ps; taken back
   * - Only ends under the margin padded, after the tree and on global routes
     - 392
     - +26.6, +8.1
     - kept
   * - Overflow check on a full route (below)
     - 394
     - +23.3, +8.1
     - kept
   * - Spare grid of release 3.0 (32 groups)
     - 604
     - +28.8, +8.3
     - release 3.0's layout

The kept flow (``flow/global_route_repair.tcl``, ``flow/repair.tcl``,
``flow/hold_repair.tcl``):

- The stock repair on global routes is skipped, and the hook repairs
  design rules, then setup on failing paths only, then hold.
- Hold repair pads only ends under the 8 ps margin, after the tree, on
  global routes and in the ECO, and uses the kit's delay cells HB3xp67 and
  HB4xp67 alone. Buffers and the smaller delay cells are barred while it
  runs, and the delay cells stay barred everywhere else.

The ECO then starts from hold +3.3 ps at FF on the extracted layout and
pads 3 to 9 ends to the margin, so ends that global routes only estimated
under the margin are not padded twice.

Overflow check
--------------

The check after repair (``flow/global_route_check.tcl``) cleared the
congestion markers and routed incrementally. The router warns
that an incremental route stores no congestion markers, so a clean result
of that check proved nothing, although it did report one edge in the run
without the stock repair. The check now routes the repaired design again in
full, counts that route's markers and writes its guides. ``make
check-global-route-case`` still fails as it must, on M6 cut to a tenth of its
tracks: 5,779 gcell edges over capacity after repair.

What was not checked
--------------------

No sign-off ran on these runs. The hold cell counts vary by up to 200 with
small changes of placement (392 to 604 between the last three rows), so
the count is judged on release 3.0's own layout.
