Layout 03: routing the first netlist
====================================

We took the netlist of runs 01 and 02 through routing and the final stage, to
find faults of the grid and the pin access before the complete netlist
arrives. The first attempt routed with 12 router markers and stopped at the
GDS.

Cause and fix
-------------

All 12 markers were metal spacing between ``VDD`` and ``VSS`` straps, one on
each M8 and M9 strap pair::

    violation type: Metal Spacing
        srcs: net:VDD net:VSS
        bbox = (1.0800, 5.8800) - (137.1600, 6.2800) on Layer M8

The straps run the full core, and wires that long need 1.0 um of spacing where
the grid had 0.4 um. The grid generator had warned about it. We set the M8 and
M9 spacing to 1.0 um. The final stage also did not write the GDS, which is a
separate step of the flow, so the make include now runs it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Router markers
     - 12
     - 0
   * - GDS written
     - no
     - yes

Results after routing
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (without taps and fill)
     - 39,251, of them 882 SLVT (2.2 %)
   * - Design area
     - 7,898 um\ :sup:`2`, 60 %
   * - Global route
     - one gcell edge one track over at the end, at the mouth of the
       south-west pin channel; detailed routing cleared it
   * - Wire length
     - 324,371 um
   * - Setup WNS / TNS at SS, extracted
     - -21.7 ps / -21.7 ps, only ``sch_rst_n`` to ``dfi_cs_p0``
   * - Worst ``sch_clk`` register path
     - +81.4 ps, ``u_arbiter.act2_pending_bank`` (the issue loop)
   * - Hold WNS at FF
     - +4.4 ps
   * - Static drop, the flow's own estimate
     - 7.4 mV on ``VDD`` (1.2 %), 9.2 mV on ``VSS`` (1.5 %)

The flow reads one SPEF for both corners, and its drop analysis feeds the grid
from every top strap, so neither the hold figure nor the drop is a sign-off
figure. Sign-off was not run on this layout, since the netlist still lacks
the register block.
