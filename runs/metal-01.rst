Metal 01: the identification register on release 1.2's spares
==============================================================

The first metal patch (:doc:`../doc/metal_change`) ran on release 1.2's routed
database, built from e0ab76e into ``build/release-1.2`` (``make base-1.2``):
its DEF, GDS and netlist equal the release 1.2 run's byte for byte
(``flow/metal/release-1.2.sha256``). The release 1.2 build took 2 minutes on
8 threads; each trial of the stage below, mapping to stream, took about one
minute. The last trial is the stage of commit d130140.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Trial
     - Result
   * - Each ``AO22`` with a tie high cell on A2 and B2; the branch of a
       tapped net routed to the old pin nearest the new one
     - The router stopped at pin access (no access point on the old pin of
       ``_014571_``): the tracks over it are held, and the old via on it
       belongs to the held wiring. The branch now ends on a block pin laid
       on the tapped net's own wire on M2 or M3, nearest the new pin
   * - The same, branches to the wire
     - One violation left at the end: an end-of-line spacing between
       ``id_hit`` on B1 and the tie high net on B2 of group 23's ``AO22``,
       on M2. The pairs A1, A2 and B1, B2 now take one net each
       (``d_old`` and ``id_hit``), so the tie high cells and four nets drop
       out; 7 gates in place of 11
   * - Paired inputs
     - 30 to 60 violations in the last iterations, all minimum-area faults on
       M1 of ``_014571_``: the old pin vias of a tapped net, whose pins are
       off the net in the scratch session. Those vias were left out
   * - Old pin vias of the tapped nets left out
     - 4 corner and end-of-line faults between held nets and the tapped
       nets' M2 wires where a via's M2 pad had stood: the vias keep their M2
       pad
   * - M2 pads kept
     - 0 violations. Sign-off's ``frozen`` (run ``so-metal-try``): 0 cells
       added, removed, moved or resized, 20 nets rerouted, every held layer
       unchanged but M1, where the check counted 19 new V1 pads on pins;
       ``equiv`` against the new netlist, ``rtl``, ``structure`` and
       ``routing`` passed. M1 left the held list; the streams differ on V1,
       M2, V2 and M3 alone (M1: 0 shapes)
   * - V1 cuts of the tapped nets' old vias kept as cuts
     - 30 enclosure faults, since the cuts stood without their M1 pads; they
       stand as obstructions instead (DR-56)
   * - Cuts as obstructions (commit d130140)
     - 0 violations, the same streams: 242 M2, 81 V1, 446 V2 and 216 M3
       shapes differ from release 1.2's, no other layer

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Gates
     - 7 spares (2 ``NAND2``, 1 ``NOR2`` of group 23; the ``AO22`` of groups
       22, 23, 24, 28), at 10.9 to 41.3 um from their cells
   * - Nets
     - 7 new, 9 routed again (4 next-state nets, 5 tie nets), 4 tapped with
       a branch
   * - Router
     - 0 violations, 402 um of global route
   * - Final report (flow)
     - setup at SS +182.7 ps, hold at FF +7.34 ps (release 1.2's flow: the
       same)
   * - Sign-off ``slack``, ``electrical``, ``clocks`` (run ``so-metal-slack``)
     - pass; setup +188.9 ps, hold +7.4 ps (release 1.2: +188.9, +7.4)
   * - Through the patch's gates (``make patch-timing``)
     - worst hold +62.2 ps at FF (``reg_rdata[0]``), +134.1 at SS; worst
       setup +9,136.5 ps at SS
   * - Views
     - hand-off SDCs within 1.0 ps of the source; the listed
       ``cpu_req_valid`` hold arc as in release 1.2 (3.09 ps at TT, 2.35 at
       FF); timing models within 0.42 ps of release 1.2's at SS (0.28 TT,
       0.20 FF), on the register port's arcs; LEF and pin order unchanged

Every run here used the flow's 8 threads; the sign-off trials ran with
``-j 4`` into folders of their own under ``/var/cache``, not committed.
