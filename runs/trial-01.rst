Trial 01: release 1.2.1's RTL at 0.9375 ns
=========================================

The first trial of release 2.0 took release 1.2.1's RTL (commit c09b04f),
unchanged, through synthesis and the flow with ``sch_clk`` at 0.9375 ns and
the floorplan, memory places, spare groups, port buffers and pins of release
1.2. It decided which paths the RTL of release 2.0 shortens and found a gap
in the crossing constraints. Every stage ran on 8 threads; synthesis to the
tree took under a minute and the whole flow to GDS about 3 minutes.

Constraint gap
--------------

With only the period changed, timing after the tree showed three crossings
into clock gate enables failing::

   -84.9 u_shadow.commit_accepted -> u_registers.u_committed_gate.u_icg/ENA
   -45.0 u_shadow.snapshot_status[0] -> u_registers.u_software_gate.u_icg/ENA
   -38.5 u_registers.commit_data[166] -> u_shadow.u_shadow_gate.u_icg/ENA

The crossing bounds ended at ``all_registers`` of the other clock, which
holds no clock gate, so these paths were timed between the two clocks'
nearest edges. At 1.25 ns each ``cfg_clk`` edge falls on a ``sch_clk`` edge,
which hid the gap; at 0.9375 ns the nearest edges are 312.5 ps apart. The
bounds now end at every endpoint of the other clock (commit 792bed0). The
layout's copy of the SDC, which leaves ``scan_en`` free for hold repair, had
repair working on ``scan_en`` paths against the functional period (-604.7 ps
at the start of the tree's repair); their setup is now left to the shift mode.

Figures
-------

At commit 792bed0, with release 1.2.1's RTL. "Placed" is after detailed
placement with ideal clocks, "tree" after the tree and its repair with
propagated clocks, both read by ``make placed-timing cts-timing`` at SS in
``func`` with wires estimated from the placement. "Routed" is the flow's final
report and sign-off's ``slack`` and ``electrical`` checks on the routed
layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Period only
     - Constraints fixed
   * - Synthesised cells, registers
     - 45,806, 10,735
     - 44,757, 10,735
   * - Placed cells, SLVT share
     - 50,431, 11.71 %
     - 48,452, 7.39 %
   * - Placed WNS (ps)
     - -6.3
     - +17.6
   * - Cells after the tree, SLVT share
     - 51,977, 10.32 %
     - 50,103, 1.86 %
   * - WNS after the tree (ps)
     - -84.9
     - +9.4
   * - Routed, flow report: setup SS, hold FF (ps)
     - not run
     - +42.3, +8.2
   * - Routed, sign-off: setup SS, TT, FF (ps)
     - not run
     - +48.1, +134.1, +162.1
   * - Routed, sign-off: hold SS, TT, FF (ps)
     - not run
     - +24.3, +13.3, +8.1
   * - Hold buffers (routed)
     - not run
     - 2,070
   * - Leakage at TT, cells and memories (mW)
     - not run
     - 0.046 and 1.031 (after the tree)

Sign-off's ``slack`` (63 items), ``electrical`` (19 items) and ``clocks`` (24
items) passed on the routed layout. Its ``power`` and ``ir`` checks did not run: the workload run of
release 1.2.1's bench fails at 0.9375 ns on the final netlist, on its own
check that REFab follows activation within 4,000 cycles. The cause was not
traced on this netlist, since release 2.0 changes the bench.

Worst paths
-----------

After the tree (constraints fixed), with wires estimated::

    +9.4 g_bank[1].u_window.candidate_fields[63] -> u_arbiter.grant_id[1]
   +21.5 u_quantum.gpu_total[0] -> u_quantum.divisor[26]
   +24.7 u_shadow.configuration[58] -> u_arbiter.grant_id[11]
   +27.6 u_shadow.configuration[89] -> g_bank[1].u_bank.pre_count[1]
   +30.9 u_sch_reset.stages[1] -> dfi_address_p0[12]

Routed, sign-off at SS, the worst path of each kind::

   +48.1 gpu_req_valid -> u_gpu_ingress.port_desc[11]
   +48.2 u_shadow.configuration -> u_arbiter.write_count
   +53.6 u_shadow.configuration -> g_bank.u_bank.pre_count
   +54.2 g_memory.u_queue.entry_error -> u_shadow.entry_errors
   +56.0 u_quantum.length -> u_quantum.phase_gpu
   +61.1 g_bank.u_window.candidate_valid -> u_arbiter.grant_id
   +83.3 u_sch_reset.stages[1] -> dfi_address_p0[6]

So the period is met at placement, after the tree and at sign-off with the
release 1.2.1 RTL. The RTL changes of release 2.0 (``doc/spec.rst``) shorten
the kinds of path at the top of these lists, for margin at closure: ``valid``
enabling the 72 descriptor flip-flops, the shadow copy's sums after a BL32
command, the rank counters' zero tests in the issue loop, and the reset
release to the outputs. The quantum controller's iterative unit and the
parity error counters are left.

Hold buffers
------------

``scripts/hold_buffers.tcl`` follows each hold buffer to the pins that end its
paths. The increase from release 1.1 to release 1.2 is at the window entries
and the request ports:

.. list-table::
   :header-rows: 1

   * - Ends at
     - Release 1.1
     - Release 1.2
     - Trial 01
   * - Hold buffers
     - 1,812
     - 2,380
     - 2,070
   * - Scan inputs
     - 779
     - 683
     - 691
   * - Window entries
     - 395
     - 987
     - 398
   * - Request port registers
     - 362
     - 531
     - 736
   * - Register block and shadow
     - 198
     - 130
     - 194
   * - Memories
     - 53
     - 54
     - 18

What was not run: sign-off's power and IR drop, the bench on the trial
netlists, equivalence and the views.

REFab failure of the workload run
---------------------------------

Release 1.2.1's RTL with its own bench (commit 9dc068e; c09b04f, named above,
adds only a run record) passes at ``+period_ns=0.9375`` in RTL simulation,
built under the build folder as its ``make bench`` does: all twelve runs in
Verilator, and the workload run in the four-state simulator at 0.9375 ns and
1.25 ns. The failing check waits after the enabling commit for the first REFab
and reports ``no REFab within 4000 cycles of activation``. It counts
``sch_clk`` edges, so its bound is in cycles. That bench's workload run turns
refresh off (tREFI 0) and keeps the 6400 values otherwise, so its only REFab
is the one of activation, which the block issues at least 512 of its own
cycles after activation, whatever the period. Neither the 3,120 of releases
1.x nor the 3,051 that the interface asks of their users plays a part here.
With a display added in a copy of the bench under the build folder, the REFab
came 397 cycles after the wait began at 0.9375 ns and 432 at 1.25 ns (cycles
1,282 and 1,096), because the commit's BUSY polls run on ``cfg_clk`` and cover
more ``sch_clk`` edges at the shorter period. The RTL is therefore 3,600
cycles inside the bound, and the period cannot explain the failure.

We rebuilt trial 01 from commit 792bed0 (44,757 synthesised cells, routed
setup +42.3 ps at SS and hold +8.2 ps at FF, as above) and ran the workload of release 1.2.1's
bench on both of its netlists in Verilator at ``+period_ns=0.9375``, with
the kit cells modelled from their Liberty functions and no delays, as
sign-off runs netlists. The synthesised netlist passes from zeros, from ones
and from three random starts. The final netlist fails from each of these
starts at cycle 4,885, 4,000 cycles after the commit ended at cycle
885, and issues no DFI command in the whole run (``commands: 0 column, 0
REFab, 0 PREab``). The commit did reach the block, since ``sched_enable``
rose and ``activate`` pulsed at cycle 750, but the arbiter's
``activation_count`` stayed at 0, so the PREab that waits for a count of 63
never came. The count's activate and reset term is cell ``_050045_``, and in
the final netlist its input ``net3890`` has no driver. After placement,
``u_shadow.activate`` drove that net through the repair buffer
``load_slew3906``, which also carried the scan link to
``u_shadow.snapshot_config[62]``. The chain reordering at the start of the
tree stage found no chain flop on the buffer's input net, took it for a link
buffer and removed it with the old link (``scan order: 16 chains, ... 2 link
buffers removed``). The net has its driver in the placed database and none
from the tree stage on. The fault is therefore in the layout and not in the
simulation, and trial 01's figures describe a block that never activates.
The reordering script now keeps such a buffer when its output still drives
anything once the old links are cut (commit 600c7e9). Equivalence of
the final netlist, which was not run on trial 01, would have caught it; it
passes on closure 02, whose one removed link buffer drove the link alone.
Sign-off's power check ran the workload of the release 2.0 bench, which has
the same activation wait, on the trial 03 netlist and reported 25.40 mW (Trial
03).
