Closure 03: the release 2.0 layout
==================================

Closure 02 with the spare tie cells of ``doc/floorplan.rst`` (Spare tie
nets) and the port buffers fixed in place before the tree's repair, at
commit a702b66 on 8 threads. The layout files did not change after that
commit (later commits change documents, checks and the views only). The
whole sign-off ran with ``--record`` on it, passed every check and wrote
``runs/signoff.csv``.

Port buffers
------------

The routed port buffer check failed on closure 02 and on trial 03 (a column
report buffer 6.79 um from its pin, bound 6), and with the fixed spare groups
the same buffer ended 23.3 um away. The repair after the tree moves cells off
the supply rails that sag most (``Moved 84 cells off the supply rails`` in
this run), port buffers among them. The tree stage now fixes the 310 port
buffers where detailed placement left them, and the routed check passes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 03
     - Closure 02
     - Closure 03
   * - Sign-off setup at SS in ``func`` (ps)
     - +52.0
     - +47.6
     - +46.7
   * - Sign-off output setup at SS (ps)
     - +87.2
     - +89.7
     - +73.2
   * - Sign-off hold SS, TT, FF (ps)
     - +24.5, +13.9, +7.7
     - +25.5, +14.1, +9.0
     - +27.7, +16.1, +9.0
   * - Power at TT on the workload (mW)
     - 25.40
     - 25.41
     - 25.22
   * - Static IR drop, VDD and VSS
     - 0.61 %, 0.68 %
     - not run
     - 0.63 %, 0.73 %
   * - Hold buffers
     - 2,044
     - 1,461
     - 1,085
   * - on scan links (links padded)
     - 857 (702)
     - 57 (24)
     - 62 (26)
   * - Spares whose tie nets stay on M2 and M3
     - 424 of 596
     - not counted
     - 596 of 596
   * - Instances, SLVT share (with the spares)
     - 50,693, 1.71 %
     - not counted
     - 49,774, 1.52 %
   * - M6 wire over the standard cells, share of its tracks
     - 21.3 %
     - 22.6 %
     - 22.8 %
   * - Router violations, global route overflow
     - 0, 0
     - 0, 0
     - 0, 0

Of the 1,085 hold buffers, 62 pad 26 scan links across leaves, 433 pad the
request port registers (the input hold that the port budget leaves), 301
the window's candidate fields (loaded from slots behind other clock gates),
258 the register block and the shadow copy, and 30 the quantum controller,
where closure 02 had 238. The drop in the quantum controller came with the
spare and port buffer change and was not traced.

Worst paths at sign-off::

    setup SS   +46.7  u_quantum.gpu_held[0] -> u_quantum.gpu_total[26]
    output SS  +73.2  u_sch_reset.g_staged.output_stages[1] -> dfi_cs_p0
    hold FF     +9.0  u_registers.software[148] -> u_registers.software[144] (scan input)

``scripts/path_slack.tcl`` on the routed DEF with the release run's SS
parasitics gives the issue loop +63.2 ps from ``grant_bl32`` and +67.5 ps
from ``act2_valid`` (+63.1 ps from ``grant_bl32`` on closure 02), more than
the 20 ps below which the plan copies it, so it is not copied.

M6 congestion
-------------

``make congestion-map`` routes the routed DEF globally again in OpenROAD
with the flow's layers and reserves (a quarter, M6 a tenth) and draws M6's
routing congestion by gcell (``scripts/congestion_map.tcl``)::

    congestion map: M6, 51724 gcells, mean 48.7 %, 1942 at 90 % or more, 0 over 100 %

.. image:: closure-03-m6.png
   :alt: M6 congestion over the die, highest over the middle of the core
         and over the memories' pin columns

No gcell is over its capacity. The crowded band lies over the middle of the
core between the memory rows, and over
the columns of the memories' pins. This is a second global route, not the
flow's own, which also ended without overflow.

Port settle at SS (``make port-settle``, latest change at the port after the
clock port's edge, and after the mean register arrival of 223.3 ps for
``sch_clk`` and 148.6 ps for ``cfg_clk`` at SS, beside what the block keeps
of the cycle after the budget outside and 40 ps of uncertainty):

.. list-table::
   :header-rows: 1

   * - Outputs
     - From the clock port
     - From the mean arrival
     - The block keeps
   * - ``dfi_*``
     - 422.8 ps (382.9 without the reset paths)
     - 199.5 ps
     - 272.5 ps
   * - ``col_*``
     - 468.1 ps
     - 244.8 ps
     - 347.5 ps
   * - ``*_req_ready``
     - 488.9 ps
     - 265.6 ps
     - 397.5 ps
   * - ``reg_ack``, ``reg_rdata``
     - 416.2 ps (397.1 without the reset paths)
     - 267.6 ps
     - 5,960 ps

The request inputs keep 152.9 ps of setup at SS against their 397.5 ps
(source constraints in the views' comparison), so their paths take 244.6 ps.

Not judged here: the views (``runs/views-sdc.rst``), the DRC draws with
other seeds and the clean-checkout run, which are in the release record.
