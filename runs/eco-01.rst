ECO 01: post-route repair stage on layout 07
============================================

The flow had no step after detailed routing, so the last hold misses of a
routed database could only be met by padding with margin before routing.
We added an ECO stage (``flow/eco.tcl``) between routing and the final
report. It reads the routed database, extracts it, reads the extraction for
the slow and the fast corner, and times the three modes with the sign-off
constraints, each at both corners. Where a slew, capacitance or fanout limit,
the setup margin or the hold margin is missed, it repairs that item with
cells held in place, legalises only the new and resized cells, destroys the
wires of every net whose pins changed or moved, and routes them again
incrementally. It then extracts again and reports. With nothing to repair it
writes the routed database unchanged. The make stage is keyed by content like
the others and ``make final`` runs it.

We ran it on the routed database of layout 07 with the hold margin of that
run (5 ps). The ECO's own report::

    eco before: fast     397.06  0.00  0.45  0.00
    eco: 0 cells added, wires of 6 touched nets destroyed
    eco: 0 router violations
    eco after: fast      397.06  0.00  5.46  0.00

Hold repair found 3 endpoints under the margin and resized 3 cells. The worst
one is the register port input ``reg_wdata[23]`` into
``u_registers.port_wdata[23]``.

.. list-table:: Sign-off (``--only slack,electrical,routing``)
   :header-rows: 1

   * - Figure
     - Layout 07
     - After the ECO
   * - Setup WNS / TNS at SS, func
     - +163.7 ps / 0
     - +163.7 ps / 0
   * - Hold WNS / TNS at FF, every mode
     - +2.6 ps / 0
     - +5.8 ps / 0
   * - Hold WNS at SS
     - +21.4 ps
     - +21.8 ps
   * - Slew, capacitance, fanout violations
     - 0, 0, 0
     - 0, 0, 0
   * - Cells added / resized
     -
     - 0 / 3
   * - Router violations
     - 0
     - 0

Per-corner final report
-----------------------

``flow/final_report.tcl`` now extracts the final layout, reads the result for
each corner and times it with the functional sign-off constraints read
afresh, so that port budgets count from the built tree. On the database after
this ECO it read +5.77 ps of hold at FF against sign-off's +5.81 ps.

On layout 07 itself the flow read +0.45 ps where sign-off read +2.6 ps. The
difference is in the reference pin that the port budgets count from: with
both corners loaded in one session the register nearest the mean arrival is
chosen over both corners, and sign-off, which times one corner at a time,
chose another register 2.2 ps later. The flow is the pessimistic one there.

Not checked: the shift and capture modes gave the same hold figure as func at
every corner, because the scan flop's hold check on ``SI`` holds in every mode.
No whole sign-off run was made on this database.
