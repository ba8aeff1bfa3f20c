Window depth trials
===================

The window depth sets how many requests of each bank the picker sees, and it
is the parameter that moves the size most. We synthesised the RTL once at
each allowed depth, with the depth given as a parameter override to synthesis
only, and counted the cells. The RTL was at commit 52e3e33, with the register
block (``sch_registers``, ``sch_shadow``) still a port list, so the cfg_clk
domain held no flops.

.. code-block:: sh

   make synth-depth-3 synth-depth-4 synth-depth-5

Each run wrote its netlist and reports to ``build/synth/depthN``. Synthesis
used the LVT cells at SS with every RTL register kept, the same settings as
``make synth``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells
     - Flops
     - Clock gates
     - Logic
     - Inverters and buffers
     - Cell area (um2)
     - Area with memories (um2)
     - Worst register path (ps)
   * - 3
     - 25,804
     - 6,473
     - 58
     - 14,213
     - 5,050
     - 3,935
     - 5,770
     - +13
   * - 4
     - 31,263
     - 7,753
     - 74
     - 17,466
     - 5,960
     - 4,720
     - 6,555
     - -14
   * - 5
     - 36,520
     - 9,097
     - 90
     - 20,279
     - 7,044
     - 5,546
     - 7,381
     - -53

Each step of depth adds about 5,300 cells and 1,300 flops, nearly all in the
16 windows. Slack is the synthesis estimate with ideal clocks and wires by
fan-out. The worst register path in every run is the issue loop into
``u_arbiter.act2_pending_bank``. The worst path overall is the reset from
``sch_rst_n`` to ``dfi_cs_p0`` (-135 to -220 ps), which does not depend on
the depth and is discussed in the note below.

Placed size
-----------

We take placed cells as the synthesised cells plus about 2,000 for the
register block, then add 20% for scan, the clock tree and repair. The first
routed layout at depth 4 (run layout-03 in the run table) had 39,251 cells from a
31,600-cell netlist, which is 24%, so the factor is close.

.. list-table::
   :header-rows: 1

   * - Depth
     - Estimated placed cells
   * - 3
     - 33,400
   * - 4
     - 39,900
   * - 5
     - 46,200

Depth 5 comes nearest the 50,000 placed cells of the plan. It also misses the
issue loop by 53 ps at synthesis, against 14 ps at depth 4, because the picker
ranks five entries and the grant decode reaches 80 window entries. We keep
depth 4 until the register block is in and a depth 5 netlist has been placed.
No logic is added to reach a size.

Notes
-----

- The reset path to ``dfi_cs_p0`` has 125 ps: the 750 ps assertion bound of
  ``sch_rst_n`` less the 625 ps output budget. The synthesised netlist drives
  the output gate from the reset tree, so the path crosses the bypass gate and
  two levels of inverters first.
- The counts leave out the register block. They were not repeated after it
  landed.
- No depth was placed. The placed figures are estimates.
