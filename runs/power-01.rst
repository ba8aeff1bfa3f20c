Power 01: what release 1.0's power is made of, and the memory access rates
==========================================================================

Release 1.0 signs off at 56.2 mW (sign-off's ``power_mw``, TT, the
``workload`` run on the final netlist over 8,194 ns). We summed sign-off's
per-instance power of that database (run ``signoff-06``, the release 1.0
layout) by class.

.. list-table:: Release 1.0 power by class
   :header-rows: 1

   * - Class
     - Instances
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - Memories, Liberty
     - 8
     - 34.448
     - 0.007
     - 1.031
     - 35.486
   * - Memories, the stated 1.5 mW each
     - 8
     -
     -
     -
     - 12.000
   * - Flip-flops
     - 10,735
     - 4.843
     - 0.152
     - 0.030
     - 5.025
   * - Clock buffers (the eight memory clock buffers 0.196)
     - 683
     - 0.947
     - 1.647
     - 0.004
     - 2.598
   * - Logic and repair buffers
     - 35,939
     - 0.391
     - 0.601
     - 0.045
     - 1.038
   * - Clock gates
     - 80
     - 0.027
     - 0.001
     - 0.000
     - 0.028
   * - Hold buffers
     - 1,823
     - 0.018
     - 0.005
     - 0.002
     - 0.025
   * - Total
     -
     -
     -
     -
     - 56.200

The memories' internal power is the Liberty energy of both clock pins on
every edge: 2 pins x 2 edges x 1.345 pJ x 800 MHz = 4.30 mW a memory. Leakage
of the whole block is 1.1 mW, so threshold-voltage swaps cannot gain much.

Access rates
------------

A probe bound into every ``sch_memory`` (``tests/memory_clock_probe.sv``)
counted the cycles with ``write_enable`` and with ``read_enable`` high in each
bench run, from reset release to the end. We ran it on the release 1.0 RTL and
again with the memory clock gates; every count was the same, and the twelve
runs' figures did not change.

.. list-table:: ``test=workload``, 6,503 cycles out of reset (6,556 edges in all)
   :header-rows: 1

   * - Memory
     - Writes
     - Reads
   * - 0
     - 308
     - 308
   * - 1
     - 316
     - 316
   * - 2
     - 318
     - 318
   * - 3
     - 316
     - 316
   * - 4
     - 311
     - 311
   * - 5
     - 316
     - 316
   * - 6
     - 318
     - 318
   * - 7
     - 316
     - 316
   * - All
     - 2,519 (4.84 % of the ports' cycles)
     - 2,519 (4.84 %)

Every entry of the workload is written once and read once. The other runs
use the ports less, from 0.06 % (``bank_groups``) to 3.5 % (``overload``).

Expected figure
---------------

With each pin clocked only in its enabled cycles, the memories' internal
power scales with the share of edges that remain, 2,519 of 6,556 a pin on
average (4.80 % over the whole run, reset included): 34.45 mW x 0.048 =
1.66 mW. The eight memory clock buffers (0.20 mW) give way to 16 clock gates,
whose clock pins toggle every cycle. We allow 0.13 mW for them, an estimate
that was not read from their Liberty. The rest is unchanged.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0 (mW)
     - Expected (mW)
   * - Memories, Liberty internal
     - 34.45
     - 1.66
   * - Memories, leakage and the stated 1.5 mW
     - 13.03
     - 13.03
   * - Flip-flops
     - 5.03
     - 5.03
   * - Clock buffers and gates
     - 2.63
     - 2.56
   * - Logic, repair and hold buffers
     - 1.06
     - 1.06
   * - Total
     - 56.2
     - 23.3

The floor is therefore well under the goal of 30 mW. What is left after the
gates is mostly the stated 12 mW of the memories, then the flip-flops' clock
pins (5.0 mW) and the clock tree (2.6 mW); the memories' Liberty leakage is
1.0 mW.
