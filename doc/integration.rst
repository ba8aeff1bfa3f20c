Integration notes
=================

The phone processor carries four copies of ``lyrebird_sch``, one per 16-bit
channel. Each sits between the fabric's request descriptors (west edge) and
the PHY's DFI command path and the channel's data path (east edge), with its
register port on the north edge. These notes are for the team that places the
four copies and closes the chip around them.

Hand-off views
--------------

``make views`` builds them under ``build/views/`` from the final routed
database. The timing models keep the block's 5% derates, so the chip level
should not derate the block's arcs again, and the exceptions that use
``-through`` or ``-to`` (the crossing and reset bounds) are not in them.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``lyrebird_sch.gds``
     - Memories as the kit's abstracts; merge with the memory release
   * - Abstract
     - ``lyrebird_sch.lef``
     - Pins on the edges given below, obstructions on M1 to M7, supply pins
       on M8 and M9
   * - Timing model
     - ``lyrebird_sch_<corner>.lib``
     - One file a corner (SS, TT, FF), each written in a session of its own
   * - Netlist
     - ``lyrebird_sch.v``
     - Final, with scan
   * - Parasitics
     - ``lyrebird_sch_<corner>.spef``
     - For flat timing at the chip level
   * - Constraints
     - ``lyrebird_sch_<mode>.sdc`` (``func``, ``shift``, ``capture``)
     - Written from ``constraints/``, each read back alone in a fresh session
   * - Pin order
     - ``lyrebird_sch.pin_order.txt``, ``lyrebird_sch.pins.tcl``
     - Order of the pins on each edge, and the placement the flow used

Figures that rest on the memories' typical-only timing view are estimates.

Clocks and resets
-----------------

- ``sch_clk`` is the channel's 800 MHz command clock, the same clock the PHY
  samples ``dfi_*`` with (DFI frequency ratio 1:1). Its pin is in the middle
  of the south edge, where the block's tree has its root.
- ``cfg_clk`` is the 100 MHz register clock, asynchronous to ``sch_clk``; its
  pin is on the north edge.
- Both resets are asynchronous to assert. The set-up before an edge and the
  three clock cycles in reset are in :doc:`interface`. Either reset can be
  applied alone.

Bus ownership and start-up
--------------------------

The PHY's training sequencer owns the DFI command bus until the scheduler is
active, and again once software has cleared ``CTRL.ENABLE`` and
``STATUS.IDLE`` reads 1. A start-up runs:

1. PHY initialisation, training, mode registers and ZQ, by the PHY.
2. Software programs ADDR_MAP, the TIMING registers, REFRESH, AGE and QUANTUM
   for the device, then writes CTRL.ENABLE = 1 and COMMIT = 1, and polls
   COMMIT.BUSY.
3. The block sends PREab and REFab, then traffic, and refreshes by itself from
   then on.

To change the address map, software clears ENABLE, commits, waits for IDLE,
and commits the new map with ENABLE = 1.

A reset of ``sch_clk`` alone in mid-traffic can cut an ACT-1 off its ACT-2; the
PHY should reinitialise the device after such a reset.

Data path
---------

Every accepted request is reported once on ``col_*``, in the cycle its
column command is on ``dfi_*``. The data path schedules write data and read
capture from that report and its own write and read latencies. A report with
``col_error`` = 1 has no DRAM command behind it: no write data is sent and a
read gets an error response from the data path.

Power
-----

The supply pins are the M8 and M9 mesh. The block's own static IR drop is
measured with 1.5 mW for each memory and the sustained workload's activity;
the chip grid must keep its own drop at the block's pins within the channel's
budget less the block's measured figure, since the two add.

Scan
----

Sixteen chains with ``scan_in[15:0]`` and ``scan_out[15:0]`` on the south edge,
shifted at 100 MHz with ``scan_mode`` = 1 and ``scan_en`` = 1. The chains are
balanced within each clock domain, and a chain may invert because the kit's
scan flip-flop has only an inverted output. In the routed block of run
``layout-07`` they are:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Output against input
   * - 0 to 13
     - ``sch_clk``
     - 666
     - true
   * - 14
     - ``sch_clk``
     - 667
     - inverted
   * - 15
     - ``cfg_clk``
     - 731
     - inverted

``make scan-flush`` traces the chains in the final DEF and shifts a pattern
through each of them in the routed netlist.
