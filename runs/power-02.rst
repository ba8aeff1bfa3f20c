Power 02: flip-flops behind clock gates, and the clock buffer list
===================================================================

With the memory clocks gated the block's sign-off power fell to 23.2 mW
(run ``layout-11``, BUFx12 tree), of which the flip-flops took 4.98 mW and
the clock buffers 2.40 mW. A flop pays for its clock pin on every edge,
whether it loads or not, so we listed which register groups sit behind a
clock gate and how often each gate opens and each ungated group loads.

The table comes from ``make clock-gate-activity``: ``scripts/clock_gate_groups.tcl``
reads the synthesised netlist, and probes bound into the design
(``tests/clock_gate_activity.sv``) count, over ``test=workload`` in the
four-state simulator from the release of both resets, the edges with each
gate's enable high and the edges at which each large ungated group takes a
new value. The figures below are from the release 1.1 RTL (6,492
``sch_clk`` edges).

.. list-table:: Clock gates (enable: share of edges)
   :header-rows: 1

   * - Gate
     - Gates
     - Flops
     - Enable
   * - Window entry payload (``g_slot[*].u_gate``)
     - 64
     - 3,648
     - 0.63 %
   * - Quantum history
     - 1
     - 1,024
     - 0.28 %
   * - Window order and overlap tables (``u_order_gate``, new)
     - 16
     - 448
     - 2.50 %
   * - Bank open row (``u_row_gate``, new)
     - 16
     - 288
     - 0.02 %
   * - Snapshot, shadow configuration
     - 2
     - 456
     - 2.06 %, 0.03 %
   * - Quantum bitmap
     - 1
     - 256
     - 20.1 %
   * - Register block (``cfg_clk``)
     - 4
     - 637
     - 0.25 % to 16.5 %
   * - Refill read address
     - 8
     - 48
     - 4.85 %
   * - Memory clocks (no flops)
     - 16
     - 0
     - 4.85 %

.. list-table:: Largest ungated groups (load: share of edges with a new value)
   :header-rows: 1

   * - Group
     - Flops
     - Load
   * - Window candidate register
     - 1,024
     - 3.77 %
   * - Window wait counters
     - 512
     - 79.7 %
   * - Ingress skid buffers
     - 284
     - 21.8 %, 23.6 %
   * - Bank counters (ACT, PRE, RCD)
     - 336
     - 0.97 %, 19.7 %, 0.22 %
   * - Queue counts and pointers
     - 256
     - 4.9 % to 9.2 %
   * - Ingress port registers, mapper registers
     - 144, 128
     - 20.0 %
   * - Quantum divider and multiplier
     - about 250
     - 0.03 % to 0.32 %
   * - Arbiter counters, grant fields, quantum sums
     - about 200
     - about 80 %

Before the change the open row and the order tables were ungated, with
0.02 % and 2.5 % loads. We gated the two groups whose existing load
condition is a register decode or an early signal: the open row on the
bank's ACT grant, which comes from the arbiter's grant register, and the
order tables on the window's insert. The probes counted no change of either
group outside its new enable. The other proposals from the table were not
made, for these reasons:

.. list-table::
   :header-rows: 1

   * - Group
     - Estimated saving
     - Not made because
   * - Window candidate register, behind a gate on a new winner
     - 0.41 mW, and up to 0.21 mW of clock buffers
     - its enable lies in the issue loop's cone, the block's critical path,
       with 2 ps of synthesis margin at its worst endpoint, and it needs a
       reachable-state argument for equivalence
   * - Bank counters, quantum arithmetic, skid buffers, queue pointers
     - 0.10 to 0.12 mW each
     - enables of four to eight terms, some from the enqueue decision; the
       saving is under 0.5 % of the block each
   * - Port and mapper registers
     - about 0.05 mW each
     - they load on 20 % of the edges
   * - Window wait counters
     - 0.04 mW
     - they change on 80 % of the edges

Results
-------

Sign-off's power on the workload (``slack``, ``electrical``, ``power``,
``ir`` and ``clocks`` checks), the same flow on both netlists:

.. list-table::
   :header-rows: 1

   * - Figure
     - Memory gates only
     - With the row and order gates
   * - Power (mW)
     - 23.23
     - 22.28
   * - Flip-flops (mW)
     - 4.98
     - 4.32
   * - Clock buffers (mW)
     - 2.40 (686)
     - 2.10 (589)
   * - Clock gates (mW)
     - 0.05 (96)
     - 0.06 (128)
   * - Setup at SS, func (ps)
     - +142.6
     - +180.1
   * - Hold at FF (ps)
     - +6.0
     - +7.7
   * - Synthesised cells
     - 45,611
     - 45,013

The two gates saved 0.95 mW, more than the table's estimate of 0.33 mW for
the flops and 0.17 mW for the tree, because the tree below 448 + 288 flops
lost 97 buffers. Synthesis gave 598 fewer cells, since a gated register needs
no multiplexer to hold its value.

Clock buffer list
-----------------

A list of BUFx4, BUFx8 and BUFx12 in place of BUFx12 alone was tried on both
netlists (``runs/layout-11.rst``). It saved 0.17 mW on the first and cost
0.02 mW on the second, with more setup slack and less skew on both, so the
tree stays BUFx12.
