Layout 02: hold margin of 5 ps
==============================

Run 01 spent 5,151 hold buffers, most of them on scan chain links that met
hold without margin but not within the 10 ps hold margin. Sign-off already
times hold with 10 ps of uncertainty, and a chain link is a short local wire
whose estimate hardly moves after routing. We lowered the flow's hold margin
to 5 ps and ran the clock tree stage again on the same netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Margin 10 ps
     - Margin 5 ps
   * - Endpoints failing hold before repair
     - 4,208
     - 2,168
   * - Hold buffers
     - 5,151
     - 4,062
   * - Cells after repair
     - 39,870
     - 38,781
   * - Utilisation
     - 60.1 %
     - 59.4 %
   * - Setup WNS at SS (``dfi_cs_p0``)
     - -38.1 ps
     - -38.2 ps
   * - Hold WNS at FF
     - +9.9 ps
     - +5.8 ps

Setup did not change. The margin stays at 5 ps. If sign-off finds hold
misses of a few ps after routing, they are repaired there.

The remaining 4,062 buffers are still mostly on chain links. Chains are
stitched by location before the tree exists, so neighbouring flops often sit
under different leaf buffers. Not tried: reordering each chain by leaf buffer
after the tree, and freeing the HB delay cells for hold repair.
