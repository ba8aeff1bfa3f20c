Area 03: release 3.0's layout and its sign-off
===============================================

The last row of ``runs/area-02.rst`` is release 3.0's layout: the outline of
142.128 x 101.520 um (die 14,959.8 um\ :sup:`2`), 10 um pin channels, the
memory clock buffers of ``runs/area-01.rst``, repair that sizes only failing
paths and pads only the hold ends that miss, and the spare grid of 32 groups.
It is the first floorplan that passed the trials at placement and global
route, and it routed and signed off without a change. The layout builds
byte for byte again from commit eabde75 (DEF ``c81b6492``, GDS ``fc921d18``,
netlist ``9df4b5ca``, first eight digits of SHA-256).

Placement and global route
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0.1
     - Release 3.0
   * - Cells, taps and memories over the core after global placement
     - 60.2 %
     - 68.1 %
   * - Placed setup at SS in ``func``, worst path
     - not recorded
     - +46.2 ps (``grant_bl32`` to ``read_zero``)
   * - Setup at SS after the tree (flow estimate)
     - not recorded
     - +12.3 ps
   * - Global route overflow after repair, on a full route
     - 0
     - 0
   * - M6 gcells at 90 % or more, mean M6 use (``make congestion-map``)
     - 1,942 of 51,724, 48.7 %
     - 2,986 of 45,793, 52.0 %
   * - Placement density in 10 um bins, mean (``MAP_LAYER=placement``)
     - not drawn
     - 68.9 %, none at 90 % or more

.. image:: area-03-m6.png
   :alt: M6 congestion over release 3.0's die, highest over the middle of
         the corridor and over the memories' pin columns

M6 is busiest over the middle of the corridor and over the pin columns of
memories 1 and 2, as in release 2.0.1, and no gcell is over its capacity.
The band is wider because the same nets cross a corridor 6.5 um lower and
a core 9 um narrower.

.. image:: area-03-density.png
   :alt: Placement density over release 3.0's core in 10 um bins, even
         across the corridor

Routing and ECO
---------------

The router finished with 0 violations. The ECO started from setup +28.8 ps
at SS and hold +6.8 ps at FF on the extracted layout and added 3 delay cells
(hold +8.3 ps at FF after it)::

    eco before: slow              28.84       0.00     23.58       0.00
    eco before: fast             167.03       0.00      6.77       0.00
    eco: 3 cells added, wires of 0 touched nets destroyed
    eco: 0 router violations
    eco after: fast             167.03       0.00      8.30       0.00

Area by class
-------------

``make area-classes`` on the routed DEF (``scripts/area_classes.tcl``)::

    class                                 cells        um2   share
    logic from synthesis                  30399     3184.9   39.1%
    logic from synthesis, resized          3199      332.2    4.1%
    registers (scan flops)                10811     3950.8   48.5%
    clock gates                             128       34.5    0.4%
    clock tree buffers                      708      165.2    2.0%
    repair buffers                         2298      198.7    2.4%
    hold buffers                            604       52.5    0.6%
    port buffers                            310       23.6    0.3%
    spare cells                             844       88.8    1.1%
    taps, end caps and ties                3805      118.8    1.5%
    standard cells                        53106     8150.1  100.0%
    memories                                        1872.6
    core                                           14428.8
    cells and memories over the core               10022.7   69.5%
    rows (outside the memory halos)                11424.2
    rows under soft blockages                        665.3
    cells over the open rows                        8150.1   75.8%

Release 2.0.1 had 53,005 cells of 8,165.3 um\ :sup:`2` (``doc/floorplan.rst``,
Where the area goes). Release 3.0 has 15 um\ :sup:`2` less, although it
resizes twice as many cells: 481 fewer hold cells and 251 fewer repair
buffers.

Of the 604 hold cells (``scripts/hold_buffers.tcl``), 572 are HB3xp67, 2
HB4xp67, 26 BUFx2 and 4 BUFx4 (from the repair after the tree, before the
delay cells are freed). 260 pad the request port registers, 83 the window,
82 the shadow registers, 49 the register block, 63 scan links and 67 the
memory inputs.

Sign-off
--------

``make signoff SIGNOFF_MODE=--record`` on this layout at commit eabde75
ended in ``SIGNOFF PASS`` with 29 checks passed (antenna, rebuilt, levels,
faults and record not applicable) and renewed ``runs/signoff.csv``::

    PASS  frozen       2 of 2 items passed
    PASS  slack        63 of 63 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 36 of the die's 165 windows; --seed draws others
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS lyrebird_sch: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0.1
     - Release 3.0
   * - Setup at SS, ``func``
     - +46.7 ps
     - +44.6 ps, ``g_slot[0].stored[4]`` to ``candidate_fields[18]`` in
       bank 3's window
   * - Outputs at SS
     - +73.2 ps
     - +92.7 ps (``col_id[13]``)
   * - Setup at SS, ``shift`` and ``capture``
     - +503.6 ps
     - +419.9 ps
   * - Hold at SS, TT, FF in every mode
     - +27.7, +16.1, +9.0 ps
     - +18.1, +10.7, +7.1 ps, ``scan_in[4]`` to a window flop's ``SI``
   * - Issue loop at SS, from ``grant_bl32`` and ``act2_valid``
     - +63.2, +67.5 ps
     - +62.1, +142.7 ps
   * - Power on the workload at TT (estimate)
     - 25.22 mW
     - 25.30 mW
   * - Static IR drop, VDD and VSS
     - 0.63 %, 0.73 %
     - 0.91 %, 1.13 % (7.9 mV)
   * - Die, goal at most 15,000 um\ :sup:`2`
     - 16,882 um\ :sup:`2`
     - 14,960 um\ :sup:`2`
   * - Hold goal, at least 6 ps at FF
     - met
     - met
   * - Wire length
     - 358,463 um
     - 350,646 um

The issue loop figures come from ``scripts/path_slack.tcl`` on the routed
DEF with sign-off's SS parasitics. The worst hold path moved from the
register block to a scan link into the window, and the worst setup path
into the window, whose slots and candidate fields sit in a core 9 um
narrower.

Of the 15 steps of our own that ``make signoff`` runs after sign-off, 14
passed. The models failed because the model checker rumur was not installed
on this machine; ``make model`` passed alone once it was. The views and
their bad cases, the clock insertion table, the scan flush (16 chains over
10,805 flops), the four-state reset check on the RTL and the netlist, the
memory clock probe, the SLVT share (3,022 of 49,846 instances, 6.06 %), the
floorplan and chain checks on the placed and routed DEF, the withdrawn
memory and the port buffers passed.

The spare check passes with all 534 tied spares on tie nets within M2 and
M3. The farthest cell from a spare of its kind lies 23.0 um away (tie
high, bound 27 um), 29.9 um beside the memories (AOI22, bound 42 um) and
19.7 um for a ``cfg_clk`` flop (bound 25 um), and the floorplan
check passes on the placed DEF (68.1 %).

What was not checked
--------------------

Only one floorplan was routed, because the first that passed the trials
closed. The placed setup, the setup after the tree and the hold cell counts
are the flow's figures, not sign-off's. The DRC draws beyond sign-off's own
are recorded in ``runs/drc-seeds.rst``. The rise of the IR drop from 0.73 %
was not traced.
