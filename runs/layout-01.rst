Layout 01: first netlist through the clock tree
===============================================

We ran the flow through clock tree synthesis and post-tree repair on the first
synthesised netlist (31,612 cells, 7,737 registers), with the layout scripts
of commit 2fd58f3. The netlist does not yet hold the register block or the
shadow copy, so ``cfg_clk`` has no registers and only the ``sch_clk`` reset
synchroniser is present. The core was sized from this netlist (see the
floorplan notes), with an allowance for the missing blocks.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Utilisation
     - Cells
     - Note
   * - Synthesis
     - 49.9 %
     - 31,612
     - before the scan swap, memories included
   * - Floorplan
     - 54.9 %
     - 31,612
     - 7,694 flops swapped to scan flops
   * - Global placement
     - 56.1 %
     - 37,316
     - taps, port buffers, scan_en tree
   * - Clock tree and repair
     - 60.1 %
     - 39,870
     - 5,151 hold buffers, 507 SLVT cells (1.3 %)

Timing at SS in ``func``, with placement parasitics after the tree:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS / TNS
     - -38.1 ps / -38.1 ps, one endpoint
   * - Worst ``sch_clk`` register to register
     - +24.4 ps
   * - Hold WNS at FF
     - +9.9 ps

The only failing endpoint is the reset path to the DFI chip select::

    Startpoint: sch_rst_n (input port)
    Endpoint: dfi_cs_p0 (output port clocked by sch_clk)
       7.0    7.0 v sch_rst_n (in)
      21.9   28.9 v input745/Y (BUFx6f_ASAP7_75t_SL)
      ...
      24.7  156.2 v output799/Y (BUFx6f_ASAP7_75t_SL)
                  125.0   data required time   (750 max_delay - 625 output delay)
                  -38.1   slack (VIOLATED)

The reset ports are bounded by a 750 ps ``set_max_delay`` over all their paths,
and the DFI output delay of 625 ps leaves 125 ps for the path from the reset
pin through the gating to ``dfi_cs_p0``, from the south edge to the east edge.
That is a constraint question, not a placement one. The reset gating of
``col_valid`` and ``*_req_ready`` passes with 8 to 26 ps.

The worst register path runs from ``g_memory[4].u_queue.read_valid`` to
``g_memory[2].u_queue.count[11]``, through a chain of six full adders. It
starts with six hold buffers, which hold repair put at the head of the path
for a hold-critical endpoint elsewhere in its fan-out. They cost about 145 ps
of the path.

Congestion
----------

A trial global route on the tree's database ended with no overflow after
four rounds (3,785 tracks over on the first routes). Usage was 37 % on M4,
35 % on M6 and 25 % over M2 to M7. The placement congestion map is highest at
the mouths of the pin channels (up to 114 % in a 10 um bin) and over the
memories, and below 80 % in the corridor.

Hold buffers
------------

Of the 5,151 hold buffers, 3,741 drive a scan input. The scan input of SDFHx1
has a hold time of about -4 ps and the flop's clock to QN is about 29 ps at
FF, so a chain link fails only on skew. With the hold margin of 10 ps most
links fall inside it. Counted without hold buffers, the failing endpoints
were:

.. list-table::
   :header-rows: 1

   * - Hold margin
     - Scan inputs
     - Memory inputs
     - Other
   * - 0 ps
     - 367
     - 237
     - 145
   * - 5 ps
     - 1,753
     - 273
     - 145
   * - 10 ps
     - 3,749
     - 294
     - 166

The worst memory input missed hold by 49 ps (``raddr_in``) before repair. This
led to run 02.

Checks
------

The floorplan check passed 105 items and failed two, both caused by the
missing register block: two unscanned flops where four are expected, and four
SDC warnings from the crossing exceptions whose ``cfg_clk`` register list is
empty. Sign-off's early run on the placed DEF passed placement and failed
``sdc`` and ``exceptions`` for the same empty lists and for the scan ports,
which have no port budget in the limits.

Not run: detailed routing, DRC, the static IR drop and extraction.
