Sign-off 03 and 04: SIGNOFF PASS
================================

The whole sign-off run on the routed database of run ``layout-06`` (RTL at
commit 5e54e51, flow at c65cba6, testbench at 39e95da) passed every check in
all three modes at SS, TT and FF::

    SIGNOFF PASS lyrebird_sch: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Two earlier whole runs had failed. We kept their verdicts and fixed each cause.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 01 (layout-04)
     - Run 02 (layout-06)
     - Run 03 (layout-06)
   * - structure
     - FAIL, ``reg_wdata[31:30]`` unread
     - PASS
     - PASS
   * - crossings
     - FAIL, raw resets reached the clock gates' enables; ``scan_out[15]``
       took ``cfg_clk`` data against ``sch_clk``
     - PASS
     - PASS
   * - electrical
     - FAIL, 7 scan ports without a buffer
     - PASS
     - PASS
   * - clocks
     - FAIL, clock-pin slew 80 ps at TT (limit 60)
     - PASS
     - PASS
   * - sdc
     - FAIL, scan ports had no functional budget
     - PASS
     - PASS
   * - mutants
     - ERROR, the no-mutant run failed
     - PASS
     - PASS
   * - gatesim
     - FAIL, register reads of the netlist returned 0
     - FAIL, acknowledge one edge late on the final netlist
     - PASS
   * - power, ir
     - ERROR, the workload failed on the final netlist
     - ERROR, same cause
     - PASS
   * - record
     - ERROR, no ``runs/signoff.csv``
     - ERROR, same
     - N/A, written by ``--record``

The fixes, in order: an allow entry for the two unused write-data bits; the
reset synchroniser's scan bypass built from a kit AND-OR cell, so that in
functional mode the raw reset reaches only the synchroniser's clears; the
``cfg_clk`` chain on ``scan_in[15]``/``scan_out[15]`` and timed against
``cfg_clk``; a buffer on every scan port; a clock buffer of its own for each
memory; the register port's fields registered with ``reg_req``; and, in the
testbench, the register port read 1 ns after the edge and its pins driven from
a module process, because Verilator evaluated a netlist's input buffers late
when the pins were written from a class task.

Figures of run 03
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS, func / shift and capture
     - +153 ps / +802 ps
   * - Setup slack at TT and FF, func
     - +348 ps, +405 ps
   * - Hold slack at FF / TT / SS
     - +5.5 ps / +10.7 ps / +20.8 ps
   * - Clock latency, skew, slew at TT
     - 198 ps, 20 ps, 24 ps
   * - Placed cells, cell area, utilisation
     - 53,879, 8,299 um2, 63.8 %
   * - Core and die
     - 150.12 x 107.19 um, 152.28 x 109.35 um
   * - Static IR drop (1.5 mW a memory, sustained workload)
     - 13.1 mV, 1.87 %
   * - Power at TT, sustained workload
     - 56.1 mW, of which 47.5 mW the memories' Liberty and stated power
   * - Router markers, DRC violations
     - 0, 0 (25,218 markers in 16 rules that stock blocks also break)
   * - Coverage, lines and branches
     - 98.9 %, 97.5 %
   * - Mutants caught, all and control
     - 28 of 30, 16 of 20

Not judged here: the memories' timing rests on a typical-only view derated by
10%, and their power on their Liberty and the stated 1.5 mW, so both are
estimates. The DRC deck ran on 36 of the die's 176 windows.

Run 04
------

Run 04 repeated the whole sign-off on layout 07, whose core was sized again
from the frozen netlist, with the testbench of commit 4c66794 (the model
counterexamples' directed tests added). It passed every check again and
wrote ``runs/signoff.csv``::

    SIGNOFF PASS lyrebird_sch: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 04
   * - Setup slack at SS / TT / FF, func
     - +153 / +348 / +405 ps
     - +164 / +366 / +415 ps
   * - Hold slack at FF / TT / SS
     - +5.5 / +10.7 / +20.8 ps
     - +2.6 / +11.5 / +21.4 ps
   * - Clock latency, skew, slew at TT
     - 198 ps, 20 ps, 24 ps
     - 205 ps, 17 ps, 29 ps
   * - Placed cells, cell area, utilisation
     - 53,879, 8,299 um2, 63.8 %
     - 52,735, 8,176 um2, 62.2 %
   * - Static IR drop
     - 1.87 % (13.1 mV)
     - 1.87 % (13.1 mV)
   * - Power at TT, sustained workload
     - 56.1 mW
     - 56.0 mW
   * - DRC violations, router markers
     - 0, 0
     - 0, 0

