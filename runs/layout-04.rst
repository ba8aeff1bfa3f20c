Layout 04: complete netlist through routing
===========================================

The netlist with the register block and the shadow copy (42,942 cells, 10,687
registers, 8,330 um\ :sup:`2` with the memories) is 27 % larger than the one of
runs 01 to 03. We sized the core again from it at 52 % (150.120 x 107.190 um)
and ran the flow to the final stage with the scripts of commit a24c914.

Cause and fix
-------------

The first attempt stopped in the scan stitch::

    scan stitch: every flop of a cfg_clk chain is a synchroniser's first stage

With the register block in, the last flop of the ``cfg_clk`` chain was the
first stage of a synchroniser for the first time. The stitch then moved that
same flop forward step by step, testing it again at every step, until it
reached the head of the chain. It now takes the nearest flop before the end
that is no first stage and moves it to the end.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Utilisation
     - Cells
     - Setup WNS / TNS at SS
     - Hold WNS at FF
   * - Floorplan, after the scan swap
     - 57.6 %
     - 42,942
     -
     -
   * - Global placement
     - 58.9 %
     - 49,229 with taps
     - +116 ps (placer's estimate)
     -
   * - Clock tree and repair
     - 62.3 %
     - 51,790
     - +32.3 ps / 0
     - +5.2 ps
   * - Routed, extracted
     - 62.7 %
     - 52,540
     - +39.0 ps / 0
     - +0.9 ps

Cells are counted without taps and fill from the clock tree on. 667 cells are
SLVT (1.3 %). The 10,683 scan flops form 15 ``sch_clk`` chains of 666 or 667
flops and one ``cfg_clk`` chain of 692. The floorplan check passed all 108
items on the placed design, and the router left no markers.

The floorplan check also failed, as it must, on both bad cases kept with the
tests: a south memory turned to R0 (``FAIL orientation``) and flow settings
with ``MAX_ROUTING_LAYER`` on M9 (``FAIL layers``). Sign-off's early run on the
placed DEF passed lock, placement (taps), exceptions and constrained, and
failed only ``sdc``, because the limits give ``scan_in`` and ``scan_out`` no
port budget in ``func``::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more:
      no [[timing.port]] gives input_ns (the SDC has [0, 0.5] ns as written at SS)

The routed hold figure comes from the flow's own report, which reads one SPEF
for both corners. Sign-off times hold on its own extraction and was not run
on this layout, so hold at FF is the figure to watch.

What limits timing
------------------

The worst ``sch_clk`` path after the tree, with 32 ps to spare, runs from the
CPU mapper register to the entry count of queue 4::

    u_cpu_mapper.mapped_bank[0]$_DFFE_PP_/QN (SDFHx1)        299.0
    hold4336 ... hold4340 (5 x BUFx2)                          463.7
    _45954_/Y (AND4x1_ASAP7_75t_SL)                            791.9
    hold4560 ... hold4564 (5 x BUFx2)                          892.9
    _64708_ ... _64718_ (5 x FAx1, carry)                     1315.9
    g_memory[4].u_queue.count[11]$_SDFF_PP0_/D                1371.7
                                          slack (MET)           32.3

Ten hold buffers put about 200 ps into this path. Hold repair placed them on
nets that also feed memory inputs, which need 50 ps of hold at every corner,
while the memories are clocked late: their clock pins hang on leaf nets whose
buffers stand 15 to 34 um away, and reach 287 ps of latency against 110 to
251 ps at the flops.
Of the 2,511 endpoints that failed hold before repair (with the 5 ps margin),
2,042 were scan inputs and 311 were memory inputs, which missed by up to
61 ps (``raddr_in``). Repair added 5,226 hold buffers.

Congestion
----------

Global routing ended with no overflow (4,155 tracks over on the first routes).
Usage was 39 % on M4, 37 % on M6 and 26 % over M2 to M7. The placement
congestion map peaks at 107 % at the corridor end of the pin channels, in
particular at the west pin edge of memory 1, and stays below 83 % in the
corridor.

Static drop
-----------

The flow's drop analysis, which takes the memories' power from their Liberty
(4.4 mW each, 52 % of the block's 68.5 mW), reads 10.6 mV on ``VDD`` (1.7 %)
and 14.3 mV on ``VSS`` (2.3 %), worst at the north memories. The cells alone
see at most 11.5 mV (1.8 %). The limit of 2 % holds at 1.5 mW for each memory,
which this run did not model, and sign-off's drop analysis was not run.
