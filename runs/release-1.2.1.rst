Release 1.2.1
=============

Release 1.2.1 is commit 9dc068e: release 1.2's base layers (e0ab76e) with a
metal patch that adds the read-only identification register ID at number
0x14 (0x0000_1121; ``doc/interface.rst``, Identification). The release run
went first from 696554f; its bad cases showed one fault in a case's pattern,
fixed in 9dc068e, where the release run and every bad case were run again
with the same result and the same layout (below). For the first run we
cloned the repository at 696554f into an empty folder beside the locked
limits, with ``build/`` a link to an empty cache folder, and ran::

    make signoff SIGNOFF_MODE=--release

which rebuilt the memory views and the synthesised netlist of the new RTL,
built release 1.2 from e0ab76e into ``build/release-1.2`` (no earlier build
existed), compared its DEF, GDS and netlist with release 1.2's checksums,
ran the metal patch on its routed database (mapping, scratch route, splice,
final report, stream, stream comparison), ran the whole sign-off in release
mode, wrote and checked the hand-off views, and ran every check of our own
that ``make signoff`` holds. It took 34 minutes 1 second.

::

    lyrebird_sch.def: OK
    lyrebird_sch.gds: OK
    lyrebird_sch.v: OK
    mask diff: 45 layers compared, masks changed: M2, V1, V2, M3; 0 layers outside the plan differ
    SIGNOFF PASS lyrebird_sch: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       17 of 17 items passed
    PASS  equiv        6 of 6 items passed
    PASS  record       40 of 40 items passed
    signoff: views failed
    signoff: 11 passed, 1 failed

The sign-off command passed in release mode, with the frozen base layers
against release 1.2, the equivalence with the new RTL's synthesised
netlist, the record (of sign-off run 09) and the goals. One check of our own
failed, the one listed since release 1.2: the timing models' hold arc of
``cpu_req_valid`` lies 1.73, 3.09 and 2.35 ps above the routed block's at
SS, TT and FF, against a tolerance of 2 ps, the same figures as in release
1.2. The patch does not touch that path. The item stands in
``signoff/pending``, so release 1.2.1 is not signed off in full. The
synthesised netlist, the patched DEF, netlist and GDS were byte for byte
those of run ``metal-01`` on which sign-off run 09 recorded
``runs/signoff.csv``.

Start
-----

Release 1.2's database was built in the release checkout from e0ab76e in
about 2 minutes, and its DEF, GDS and netlist equal the release 1.2 run's
(``flow/metal/release-1.2.sha256``)::

    03a93b4a406d189d249a35004c24ed299d36f400dc092da9ffbae605a41c4517  lyrebird_sch.def
    0cc992bc29c1240742c93200e2c54849c78dc930b22966d01363abd5260d8b4c  lyrebird_sch.gds
    c99c8121209267dfebbebfbc45827ccbaad8e58359938afd5a6a862ef05d7766  lyrebird_sch.v

The same build in a clean clone under CI, and every metal run, gave the same
checksums. Releases 1.0 and 1.1 were built again from their commits on the
same day: ``make frozen-start`` left ``signoff/release-1.0.def`` unchanged,
and f569f2a built in an empty folder gave release 1.1's DEF, GDS and netlist
byte for byte.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - build (``make kit synth metal``)
     - passed; release 1.2 rebuilt with its checksums; the patch took the
       seven committed spares; the route ended with 0 violations; the flow's
       final report gave setup +182.7 ps at SS and hold +7.34 ps at FF; the
       streams differ on V1, M2, V2 and M3 alone
   * - signoff (release mode)
     - ``SIGNOFF PASS``, 30 checks, the record, ``frozen``, ``equiv``,
       ``rtl`` and the goals included
   * - views
     - failed on the listed arc; hand-off SDCs within 1.0 ps of the source
       constraints in every mode, corner and capture clock; abstract matches
       the routed DEF; every view written
   * - scan flush
     - passed, 16 chains over 10,731 flops, 92 spare flops off the chains
   * - four-state reset check
     - passed on the RTL and the patched netlist
   * - memory clock probe
     - passed in all twelve runs
   * - SLVT share
     - 472 of 51,254 instances (0.9 %), as in release 1.2
   * - floorplan and scan check (release 1.2's placed DEF)
     - 0 failures, 131 items
   * - withdrawn memory
     - none in the new synthesised netlist, release 1.2's placed DEF and the
       patched DEF
   * - Murphi models
     - both pass, as in release 1.2
   * - spare cells
     - the seven used spares and four moved pins as the patch list says;
       every other spare tied and open; 0 failures
   * - port buffers
     - 0 failures

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.2.1
   * - Setup at SS in func, shift and capture (ps)
     - +188.9, +841.1
     - +188.9, +840.9
   * - Setup at TT, FF in func (ps)
     - +363.6, +413.4 (its records first said +430.7, +497.3, the
       register items alone, see ``runs/signoff-09.rst``)
     - +363.6, +413.4
   * - Hold at SS, TT, FF, every mode (ps)
     - +24.1, +14.5, +7.4
     - +24.1, +14.5, +7.4
   * - Hold and setup through the patch's gates (``make patch-timing``)
     - none
     - hold +62.2 ps at FF and +134.1 at SS; setup +9,136.5 ps at SS
   * - Power (mW), IR drop
     - 22.281, 0.61 % (4.2 mV)
     - 22.281, 0.61 % (4.2 mV)
   * - Placed cells, cell area, die
     - 51,246, 8,100.6 um2, 16,882 um2
     - the same
   * - Frozen against release 1.2
     - none
     - 0 cells added, removed, moved or resized; 20 nets rerouted; ports,
       base layers, pins, pin order, outline and V3 to M9 unchanged
   * - Synthesised cells (logic), coverage, mutants
     - 44,946, 99.9 / 98.9 %, 28 of 30 and 19 of 20
     - 45,155, 99.9 / 98.9 %, 28 of 30 and 19 of 20
   * - DRC
     - 0 violations in 39 of 192 windows, 27,521 stock markers
     - the same; see below for the patch's area
   * - Router violations
     - 0
     - 0

Masks
-----

The stream comparison in ``make metal`` (``build/metal/masks.rpt``) read
every layer and datatype of both streams, flattened:

.. list-table::
   :header-rows: 1

   * - Mask
     - Shapes of the XOR
     - Area (um2)
   * - V1
     - 81
     - 0.026
   * - M2
     - 242
     - 5.380
   * - V2
     - 446
     - 0.145
   * - M3
     - 216
     - 3.710
   * - the other 41 layers and datatypes, M1, V3 to V8, M4 to M9, the pin,
       label and cell layers among them
     - 0
     - 0

The chip team takes again the masks V1, M2, V2 and M3. Sign-off's
``frozen`` check counted 19 new V1 pads as M1 changes in the DEF; the M1
stream is unchanged, since each pad lies on its pin.

Spares
------

.. list-table:: Used
   :header-rows: 1

   * - Gate
     - Spare
     - Pins
   * - ``id_rd_high``
     - ``spare_g23_nand2_0``
     - A ``_014571_`` (read strobe), B ``_014565_`` (``port_addr[7:4]`` = 1)
   * - ``id_low``
     - ``spare_g23_nand2_1``
     - A ``_029012_`` (``[3:2]`` = 01), B ``_014366_`` (``[1:0]`` = 00)
   * - ``id_hit``
     - ``spare_g23_nor2_0``
     - the two NAND2 outputs
   * - ``id_bit0``, ``id_bit5``, ``id_bit8``, ``id_bit12``
     - ``AO22`` of groups 22, 28, 23 and 24
     - A1, A2 the old next-state net, B1, B2 ``id_hit``; Y to the
       ``reg_rdata`` flop's ``D``

Left: 707 of 714. The 26 groups outside the register block are untouched.
In the ten register groups 6 of 10 ``AO22``, 18 of 20 ``NAND2`` and 19 of 20
``NOR2`` are left, and every other kind in full. Counting only the spares
whose tie nets run on M2 and M3, so that using them changes no further
mask, the register groups keep 2 ``AO22``, 6 ``NAND2``, 7 ``NOR2``, 8
inverters, 4 each of ``XOR2`` and buffers, 6 each of the AOI and OAI cells,
2 ``cfg_clk`` flops and no ``sch_clk`` flop (``doc/integration.rst``). The
nearest free ``AO22`` lies up to 46.0 um from a cell outside the memory rows
(22.8 um before); the other kinds keep release 1.2's distances.

DRC of the patch's area
-----------------------

The deck runs on 39 of the die's 192 windows. The default draw covered about
53 % of the area where the streams differ. Ten more draws (seeds 2 to 11,
the DRC check alone on the same GDS) passed with 0 violations and brought
the covered share of that area to about 96 % (``runs/drc-seeds.rst``). About
4 % of the changed shapes had no run of the deck, only the router's check
and sign-off's ``routing``.

What the chip team takes again
------------------------------

.. list-table::
   :header-rows: 1

   * - View
     - Take again
     - Change
   * - GDS
     - yes
     - masks V1, M2, V2, M3
   * - Netlist
     - yes
     - seven spare gates connected, four flops' ``D`` moved
   * - SPEF (SS, TT, FF)
     - yes
     - 20 nets and their neighbours' coupling
   * - Timing models (SS, TT, FF)
     - yes
     - the same arcs; values within 0.42 ps (SS), 0.28 (TT) and 0.20 (FF) of
       release 1.2's, on the register port almost only; 5,396 of 76,314
       numbers moved at SS
   * - Hand-off SDCs
     - no
     - the same but for the commit in the header
   * - LEF, pin order, pin placement
     - no
     - the same pins and shapes; the LEF lists the supply pins in another
       order
   * - Outline, supply pins, power
     - no
     - unchanged; power 22.28 mW as in release 1.2

Bad cases in the release checkout
---------------------------------

After the run, the bad cases ran in the release checkout. Each check failed
on its bad input as it must: the scan flush on a stuck enable, the four-state
check on an open output, the four view checks, the memory clock probe, the
floorplan check's six cases, the overflow stop after global routing, the
Murphi model variants, the start's checksums (``make metal-case``: altered
checksums refused) and the mask plan (a plan of M2 and M3 alone fails on V1).

One case step failed in the harness, not in the check: ``make spares-case``
on the patched DEF. The spare check failed on the floating input as it must
(``FAIL inputs 1 of 1462 spare inputs (outside the patch) floating:
spare_g12_nand2_0/B``), but the case's pattern expected the wording without
the patch, which CI uses, so the step stopped and the cases after it in
``make signoff-cases`` did not run there. The pattern now takes both
wordings; the metal spare cases and the port buffer case were then run
alone. The release run was repeated at the commit with that fix (below).

Repeat at 9dc068e
-----------------

9dc068e changes only the pattern of one bad case and records. We cloned it
into another empty folder beside the locked limits, with an empty cache
folder, and ran ``make signoff SIGNOFF_MODE=--release`` and then every bad
case. The start was built again from e0ab76e with release 1.2's checksums,
and the patched DEF, netlist and GDS were byte for byte those of the first
run. It took 34 minutes 42 seconds::

    SIGNOFF PASS lyrebird_sch: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       17 of 17 items passed
    PASS  equiv        6 of 6 items passed
    PASS  record       40 of 40 items passed
    views: TT cpu_req_valid hold: model 99.61, routed 96.52
    views: FF cpu_req_valid hold: model 84.95, routed 82.60
    signoff: views failed
    signoff: 11 passed, 1 failed

Every bad case then failed as it must: ``make signoff-cases`` (scan flush,
four-state check, views, memory clock, spare cells with the floating input
and the removed group, the metal spare cases with the used spare on its tie
and the free spares connected by an input and an output, port buffers),
``make metal-case``, ``make check-floorplan-cases``, ``make
check-global-route-case``, ``make model-variants``, ``make
memory-clock-case`` and ``make clock-gate-groups-case``.
