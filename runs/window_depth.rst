Window depth trials
===================

The window depth sets how many requests of each bank the picker sees, and it
is the parameter that moves the size most. We synthesised the RTL once at
each allowed depth, with the depth given as a parameter override to synthesis
only, and counted the cells.

.. code-block:: sh

   make synth-depth-3 synth-depth-4 synth-depth-5

Each run wrote its netlist and reports to ``build/synth/depthN``, with the
settings of ``make synth``: LVT cells at SS, every RTL register kept, and the
functional SDC with ``scan_en`` free. The depth 4 netlist is the same, byte
for byte, as the one that ``make synth`` writes.

Results
-------

The RTL was at commit 533b796, the first with the register block filled in.

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells
     - Flops (sch_clk / cfg_clk)
     - Clock gates
     - Logic
     - Inverters and buffers
     - Cell area (um2)
     - With memories (um2)
     - Worst slack (ps)
   * - 3
     - 38,111
     - 8,713 / 694
     - 64
     - 21,778
     - 6,852
     - 5,775
     - 7,609
     - -19
   * - 4
     - 42,942
     - 9,993 / 694
     - 80
     - 24,207
     - 7,958
     - 6,495
     - 8,330
     - -58
   * - 5
     - 49,089
     - 11,337 / 694
     - 96
     - 27,128
     - 9,824
     - 7,346
     - 9,181
     - -40

Each step of depth adds 5,000 to 6,000 cells and 1,300 flops, nearly all in
the 16 windows. The worst slack is from the synthesis report, with ideal
clocks and wires by fan-out alone. Every worst path lies in the arbiter's
grant update (``u_arbiter.read_count``, ``grant_wbuf``, ``write_count``),
and the spread between depths is within the few percent that synthesis moves
between runs. Against its own estimate of the layout, synthesis met the clock
at every depth, by 35, 17 and 18 ps.

Placed size
-----------

We take placed cells as synthesised cells plus 20% for scan, the clock tree
and repair. The first routed layout (run layout-03 in the run table) grew 24%
from its netlist, so the factor is close.

.. list-table::
   :header-rows: 1

   * - Depth
     - Estimated placed cells
   * - 3
     - 45,700
   * - 4
     - 51,500
   * - 5
     - 58,900

Depth 4, the planned depth, comes nearest the 50,000 placed cells of the
plan. We keep it. No logic is added or removed to reach a size.

First pass
----------

A first pass at commit 52e3e33, with the register block and the shadow still
port lists, gave 25,804, 31,263 and 36,520 cells. Its rows stay in the run
table. The register block, the shadow and the RTL changes between the two
commits added 11,700 cells at depth 4, of which 2,950 are flops. The plan
had 2,000 cells for the register block, so its table of unit sizes is low.

What was not checked
--------------------

- No depth but 4 was placed. The placed figures are estimates.
- Timing rests on the synthesis estimate alone.
