Trial 03: release 2.0 RTL routed, with power and IR drop at 0.9375 ns
======================================================================

Trial 02 stopped after the clock tree. Taking the same netlist on with
``make final`` stopped at our global route check, which refuses detailed
routing while any gcell edge is over its adjusted capacity::

    violation type: Horizontal congestion
        comment: capacity:7 usage:8 congestion:1
        bbox = (99.1800, 21.0900) - (99.7500, 21.6600)

The edge lies over memory 6 (south row, pins on its east edge), one gcell
west of its pin column. Of the eight nets on it, six end at the memory's own
pins (``wdata_in[1]``, ``[3]`` to ``[5]``, ``[42]`` and ``rdata_out[61]``) and
reach them from cells west and north of the memory. Over a memory the only
west-east layer is M6, because the memory blocks M1 to M4. The router had
free tracks on the edge and found the overflow only against the reserve.

M6 kept a fifth of its capacity back, against a quarter on the other layers,
for the same reason. A reserve of 0.15 still left seven tracks on that edge,
so M6 now keeps a tenth (``flow/fastroute.tcl``). Nothing below M6 over a
memory needs a via, so the reserve there protects nothing. Over the standard
cells the detailed router then had to fit the extra M6 wires, and it ended
with 0 violations.

All figures are from commit 9b08005 (the RTL of 812f2bb, the constraints of
792bed0 and the routing reserve above), on 8 threads. The main checkout, rebuilt from the
same files, gave the same routed DEF (same checksum). Sign-off ran with
``--only slack,electrical,power,ir`` on the routed layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 01 (release 1.2.1 RTL)
     - Trial 03
   * - Placed WNS at SS, cells, SLVT share
     - +17.6 ps, 48,452, 7.39 %
     - +61.5 ps, 48,456, 7.34 %
   * - WNS after the tree, cells, SLVT share
     - +9.4 ps, 50,103, 1.86 %
     - +36.3 ps, 49,845, 1.74 %
   * - Routed cells, SLVT share (with the 714 spares)
     - not recorded
     - 50,693, 1.71 %
   * - Router violations, vias
     - not recorded
     - 0, 536,703
   * - Flow report: setup SS, hold FF (ps)
     - +42.3, +8.2
     - +43.3, +8.1
   * - Sign-off: setup SS, TT, FF in func (ps)
     - +48.1, +134.1, +162.1
     - +52.0, +140.2, +170.7
   * - Sign-off: output setup at SS (ps)
     - +83.3
     - +87.2
   * - Sign-off: hold SS, TT, FF (ps)
     - +24.3, +13.3, +8.1
     - +24.5, +13.9, +7.7
   * - Power on the workload at TT (limit 30 mW)
     - not run
     - 25.40 mW
   * - Static IR drop, VDD and VSS (limit 2 %)
     - not run
     - 0.61 %, 0.68 %
   * - Leakage at TT: LVT, SLVT, memories (mW)
     - 0.046 and 1.031 (cells and memories, after the tree)
     - 0.041, 0.006, 1.031
   * - Hold buffers (routed)
     - 2,070
     - 2,044

The TT and FF setup figures are the lowest of the register and output items
of ``slack``, as sign-off reports them. Sign-off's power splits as 15.07 mW in
the memories (with 1.5 mW a memory from the limits file), 5.81 mW sequential,
3.12 mW clock tree and 1.40 mW combinational, with 1.12 mW of leakage in the
total. At 800 MHz release 1.2.1 drew 22.28 mW, and the earlier estimate for
0.9375 ns, from that figure scaled by the clock, was about 29.3 mW. Sign-off
notes that the activity comes from a run without cell delays and that the
memories' power is the stated figure, so both power and IR drop are
estimates.

Worst paths
-----------

Sign-off at SS in ``func``::

    +52.0 u_arbiter.act2_valid -> u_arbiter.grant_row[7]
    +87.2 u_sch_reset.g_staged.output_stages[1] -> dfi_address_p0[0]

and at TT and FF the request input ``cpu_req_valid`` to the GPU port's
older-entry count (+219.0 and +260.1 ps). The output stage took the DFI
outputs from the worst at TT and FF in release 1.2 to 87.2 ps of margin at
SS.

Hold buffers
------------

``scripts/hold_buffers.tcl`` on the routed DEF:

.. list-table::
   :header-rows: 1

   * - Ends at
     - Release 1.1
     - Release 1.2
     - Trial 01
     - Trial 03
   * - Hold buffers
     - 1,812
     - 2,380
     - 2,070
     - 2,044
   * - Scan inputs
     - 779
     - 683
     - 691
     - 857
   * - Window entries
     - 395
     - 987
     - 398
     - 306
   * - Request port registers
     - 362
     - 531
     - 736
     - 394
   * - Register block and shadow
     - 198
     - 130
     - 194
     - 279
   * - Memories
     - 53
     - 54
     - 18
     - at most 1

The script now also names the quantum controller, whose history and
divisor registers take 205 buffers, and counts a buffer once for each unit
that it reaches. Of the 2,044, 1,184 end only at data pins, 857 only at scan
inputs, 2 at both and 1 at another pin. All 857 scan buffers sit on 702 of the
10,789 flop-to-flop scan links, each between flops on different clock leaf
nets. The plan to bring them down is in ``doc/floorplan.rst`` (Closure
plan).

``make views`` on this layout stopped at its own comparison of the hand-off
SDC with the source constraints::

    views: func FF setup: source 156.80, hand-off 166.57

The hand-off SDC reads 9.8 ps more setup at FF in ``func`` than the source
constraints, against a tolerance of 1.0 ps; SS and the test modes agree. The
worst FF setup path is a request input, whose budget the hand-off SDC counts
from one register's clock pin (``-reference_pin``), while the source
constraints count it from the mean arrival that their helper computes. In
release 1.2 no port path was the worst at FF, so the check could not see a
difference there, and at SS the worst is still a register path. How the
timer takes the reference pin's arrival under the 5% derates is the likely
cause, which was not checked. The models' arcs were written but not
compared. This is left to the closure of
release 2.0, since the views are written from the signed-off layout.

Not run on this layout: the bench and gate-level runs other than sign-off's
power workload, equivalence, DRC and LVS.
