Sign-off 09: release 1.2.1 candidate, with the record
=====================================================

The whole sign-off ran with ``--record`` on the layout of run ``metal-01``
(commit d130140): release 1.2's routed database, rebuilt from e0ab76e with
the release's checksums, and the metal patch of the identification register.
``files.synth`` is the new RTL's synthesised netlist. It took 26 minutes with
``-j 4``, beside a CI run of the same commit::

   SIGNOFF PASS lyrebird_sch: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` wrote 38 figures to ``runs/signoff.csv``; against release 1.2's
three of them moved: the synthesised cells (45,005 to 45,225, the new
register's read mux), the wire length (353,228 to 353,696 um) and power in
its fourth decimal (22.2806 to 22.2807 mW).

The ``[frozen]`` table compared the layout with release 1.2's routed DEF:
ports, base layers, pins, pin order and outline, and the wires, vias and
fill on V3 to V8 and M4 to M9, 0 changes; 0 cells added, removed, moved or
resized; 20 nets rerouted, which the new goal allows. ``equiv`` proved the
patched netlist equal to the new RTL's synthesised netlist with ``scan_en``
at 0, and ``rtl`` matched it to the RTL (6 of 33,461 points, in
``u_quantum``, rest on random cycles, as in release 1.2). ``gatesim`` ran the
bench, the new register's reads among it, on the patched netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 run
     - Sign-off 09
   * - Setup at SS, TT, FF in func (ps)
     - +188.9, +363.6, +413.4
     - +188.9, +363.6, +413.4
   * - Setup at SS, TT, FF in shift and capture (ps)
     - +841.1, +959.2, +1023.3
     - +840.9, +959.1, +1023.3
   * - Hold at SS, TT, FF, every mode (ps)
     - +24.1, +14.5, +7.4
     - +24.1, +14.5, +7.4
   * - Power (mW), IR drop
     - 22.281, 0.61 % (4.2 mV)
     - 22.281, 0.61 % (4.2 mV)
   * - Placed cells, cell area (um2), die (um2)
     - 51,246, 8,100.6, 16,882
     - 51,246, 8,100.6, 16,882
   * - Coverage, mutants
     - 99.9 / 98.9 %, 28 of 30 and 19 of 20
     - 99.9 / 98.9 %, 28 of 30 and 19 of 20
   * - DRC
     - 0 violations in 39 of 192 windows, 27,521 stock markers
     - the same
   * - Router violations, vias
     - 0, 541,452
     - 0, 541,841

Release 1.2's records (``runs/signoff-08.rst``, ``runs/release-1.2.rst``)
give setup at TT and FF as +430.7 and +497.3 ps; the report of the release
1.2 run itself, read again here, says +363.6 and +413.4, and so does every
later run of the same layout. The two figures are the items
``setup/func/TT`` and ``setup/func/FF`` of the register paths, whose worst
path runs from ``cpu_req_valid`` to the request port's descriptor register.
The check's own figure is the lowest of those items and of the output items,
and its worst path at TT and FF ends at a DFI output
(``u_sch_reset.stages[1]`` to ``dfi_address_p0[8]``). Both records now give
the check's figures and keep the first ones in parentheses.
