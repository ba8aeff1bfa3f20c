Closure 01: chain order down the clock tree, and shift registers on one leaf
===========================================================================

Trial 03 left 2,044 hold buffers on the routed layout, 857 of them on 702
scan links between flops on different clock leaves (``runs/trial-03.rst``).
This run took both hold steps of the closure plan at once, on the netlist
and constraints of trial 03.

The chain order after the tree (``flow/scan_reorder.tcl``) no longer keeps
each chain's flops. Each domain's flops are taken in the order of a walk
down its clock tree: whole leaves one after another, siblings together,
and at each branch the latest mean arrival first. The walk is cut into the
domain's chains again, 671 or 672 flops in the ``sch_clk`` chains and 737 in
the ``cfg_clk`` chain, and each chain ends on one of the domain's old last
flops. Links across leaves fell from 6,877 in the stitched order to 567.

A second script gathered flops that feed each other through at most two
cells in the quantum history and the window onto one leaf of their own
clock gate, twelve at a time, with each leaf gaining at most two loads.
It moved 699 of 6,816 flops.

All figures are from commits 6b0cf46 and af4ef48 on 8 threads, from the flow's
own final report and ``scripts/hold_buffers.tcl`` on the routed DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 03
     - Chain order alone (closure 02)
     - Chain order and leaf groups
   * - Flow report: setup SS, hold FF (ps)
     - +43.3, +8.1
     - +39.7, +9.1
     - +19.2, +8.2
   * - Hold buffers
     - 2,044
     - 1,461
     - 1,519
   * - on scan links
     - 857
     - 57
     - 61
   * - into the window entries
     - 306
     - 425
     - 414
   * - into the quantum controller
     - 205
     - 238
     - 250

The leaf groups did not pay. The worst hold path into the quantum history
at FF runs between two leaves below the history's own clock gate, whose
sub-tree the tree builder balanced to within 21 ps only (leaf 14 at 121 ps,
leaf 24 at 139 ps). Moving flops onto fuller leaves added to that skew
rather than removing it, and the moved flops' longer leaf wires cost 20 ps
of setup. The grouping was taken out (bf6ac3e, cc551b5) and the chain
order kept (``runs/closure-02.rst``).

Not run on this layout: sign-off, the scan flush and the bench.
