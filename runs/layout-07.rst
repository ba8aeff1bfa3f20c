Layout 07: core sized from the frozen netlist
=============================================

The reset synchroniser's kit cells and the registered register port added
about 1,000 cells after the core had been sized, so the frozen netlist
filled the core of run 06 to 52.4% rather than the specified 52%. We sized
the core again from the frozen netlist (6,606 um2 of cells and 1,873 um2 of
memory outlines at 52%, on whole sites and rows) and reran the whole flow.
Nothing else changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 07
   * - Core
     - 150.120 x 107.190 um
     - 151.092 x 108.000 um
   * - Starting utilisation of the frozen netlist
     - 52.4 %
     - 52.0 %
   * - Placed cells (sign-off), utilisation
     - 53,879, 63.8 %
     - 52,735, 62.2 %
   * - Hold buffers
     - 5,335
     - 4,386
   * - Setup slack at SS, func
     - +153 ps
     - +164 ps
   * - Hold slack at FF
     - +5.5 ps
     - +2.6 ps
   * - Global-route overflow after repair, router markers
     - 3, 0
     - 11, 0
   * - Static IR drop
     - 1.87 %
     - 1.87 %

The slack figures are sign-off's (runs 03 and 04). Hold at FF is thinner
than before but positive; the global route's overflow was cleared by the
detailed router. The whole flow took under two minutes with 8 threads.
