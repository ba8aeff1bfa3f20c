Trial 02: release 2.0 RTL through placement at 0.9375 ns
========================================================

We ran ``make synth placed-timing cts-timing`` on the RTL of commit 812f2bb
with the constraints of 792bed0 (``sch_clk`` 0.9375 ns, crossings bounded at
every endpoint of the other clock), release 1.2's floorplan, memory places,
spare groups, port buffers and pins. Setup is read at SS in ``func``, port
paths included. The run stopped after the clock tree, and neither routing nor
sign-off was run on it.

The four RTL changes against trial 01 (release 2.0 section of the
specification) are the output reset stages, the registered rank-rule zero
flags, the precomputed BL32 sums and the request port registers that load on
ready. They removed the three worst path families of trial 01: the request
valid into the port register enables, the shadow configuration through an
adder into the write and precharge counters, and the window candidate to the
grant through the counter zero tests.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 01 (792bed0)
     - Trial 02 (812f2bb)
   * - Synthesis cells
     - 44,757
     - 44,876
   * - Registers
     - 10,735
     - 10,811
   * - Synthesis area (um2)
     - 8,543.5
     - 8,566.9
   * - Placed WNS (ps)
     - +17.6
     - +61.5
   * - Placed cells, SLVT share
     - 48,452, 7.39 %
     - 48,456, 7.34 %
   * - WNS after the tree (ps)
     - +9.4
     - +36.3
   * - Cells after the tree, SLVT share
     - 50,103, 1.86 %
     - 49,845, 1.74 %

The worst placed paths now start at the registered ``grant_bl32`` and end at
the rank zero flags and the bank precharge counters::

    61.5 u_arbiter.grant_bl32$_DFF_P_/QN -> u_arbiter.write_zero[0]$_SDFF_PP1_/D
    74.1 u_arbiter.grant_bl32$_DFF_P_/QN -> u_arbiter.read_zero[1]$_SDFF_PP1_/D
    86.1 u_arbiter.grant_bl32$_DFF_P_/QN -> g_bank[0].u_bank.pre_count[1]$_SDFF_PP1_/D
    99.8 u_arbiter.grant_command[1]$_SDFF_PP0_/QN -> g_memory[3].u_queue.count[10]$_SDFF_PP0_/D

The select of a BL32 sum still fans out from one flop to all 16 banks and
the four group counters, and is the next candidate for a copy per side.

Not run on this trial: routing, sign-off, the power and IR estimates at the
new RTL (trial 01's estimate, about 29.3 mW against the 30 mW limit, is
the latest), the hold buffer trace and the leakage report.
