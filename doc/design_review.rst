Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below came
with a failing case worked through the plan. The plan was changed as stated,
and no requirement was eased. The last column names the testbench run
(``+test=NAME``), model or flow run that covers the finding.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Row hits in banks 0 and 1 of one bank group issued 2 cycles apart,
       where tCCD_L is 4; WR bank 0 then RD bank 1 got the short turnaround
     - serious
     - Bank number is {group, bank}; tCCD_L/S and tWTR_L/S
     - DRAM checker in every run; ``bank_groups`` (same-group stream, WR to RD
       in one group)
   * - DR-02
     - A CPU write held at the write port was overtaken by a later GPU read
       of the same address that bypassed into the window
     - serious
     - Bypass also needs no older entry for the bank in either port's
       pipeline; enqueue in acceptance order; a held entry holds its bank
     - ``ordering`` (the exact sequence); ``random`` (overlapping pairs across
       ports); ordering model (:doc:`models`)
   * - DR-03
     - PREs 1 cycle apart broke tPPD; REFab after PREab waited tRP, not tRPab
     - moderate
     - tPPD counter on PRE and PREab; tRPab field
     - DRAM checker rules tPPD and tRPab; ``bank_groups`` (back-to-back PREs)
   * - DR-04
     - ACT-2 had no slot: it either pushed a column or drifted past tAAD
     - moderate
     - One waiting ACT-2 takes the next slot without a column, within 1 to
       3 cycles of ACT-1
     - DRAM checker rule tAAD; ``workload`` with row misses mixed in; issue
       model
   * - DR-05
     - A GPU row miss blocked by tWR ranked first in the GPU phase while CPU
       row hits could issue, so the bus idled
     - moderate
     - Rank first the entries that the bank's counters allow now
     - ``ordering`` (the tWR case)
   * - DR-06
     - The phase split was ready 64 cycles after the quantum boundary
     - minor
     - Counts close 64 cycles before the quantum ends
     - ``quantum`` (phase boundary against the model)
   * - DR-07
     - A BL32 write at column 4 and a BL16 read at column 5 were taken as
       different addresses
     - minor
     - Compare column ranges; BL32 covers the aligned pair
     - ``ordering`` (overlapping BL32 and BL16)
   * - DR-08
     - Outputs stayed open at the first edge of a reset, so a transfer was
       lost, also with the clock stopped
     - serious
     - Ready, DFI and column valid and ``reg_ack`` gated with the
       synchronised reset after their registers; reset set-up stated
     - ``sch_reset`` and ``cfg_reset`` (reset 0.3 ns after an edge with a
       transfer offered, clock stopped)
   * - DR-09
     - After a reset of ``sch_clk`` alone the banks restarted idle with
       expired counters, breaking tRFCab and hitting open banks
     - serious
     - Banks restart unknown with counters at maximum; PREab and REFab first;
       the cut ACT-1 is specified
     - ``sch_reset`` (checker across the reset, reset between ACT-1 and
       ACT-2)
   * - DR-10
     - Row-hit traffic on all banks kept PREab illegal, so refresh slipped
     - serious
     - Refresh due stops new ACT and column grants; PREab as soon as legal
     - ``refresh`` (refresh under the sustained load, REFab interval)
   * - DR-11
     - The first commit after a ``cfg_clk`` reset pushed defaults into the
       running scheduler
     - moderate
     - Registers reload from the shadow copy before any access is
       acknowledged; the map is accepted only while inactive and idle
     - ``cfg_reset`` (weight commit after the reset leaves map and timings)
   * - DR-12
     - A descriptor parity error was lost on the queued path; the parity
       field was sized for 8 bytes
     - moderate
     - 7 byte parity bits plus a descriptor-error flag; counted once at the
       port
     - ``parity`` (both paths and at refill)
   * - DR-13
     - Zero counts made the GPU_PRO rules ambiguous or divided by zero; 256
       needs 9 bits
     - moderate
     - CPU = 0 first; four quanta include the current one; ratio 0 when
       D4 = 0; 9-bit counts
     - ``quantum`` (idle, GPU-only, CPU-only and 256-ID quanta)
   * - DR-14
     - A short ``sch_clk`` reset left the scheduler disabled until a commit
       that software had no reason to issue
     - moderate
     - The shadow copy is fetched again after the reset; sticky reset bits
     - ``sch_reset`` (short reset, traffic resumes without a commit)
   * - DR-15
     - 52% utilisation of the planned core left no room for the real placed
       cell area
     - moderate
     - 52% applies to the synthesised netlist; the placed design is sized for
       about 60%
     - First synthesis and placement runs in runs/ report both
   * - DR-16
     - The south row in R0 faced its read-data pins away from the corridor
     - minor
     - South row MX or R180, north row R0 or MY
     - Floorplan check (orientation); the layout picture
   * - DR-17
     - Two cfg_clk chains of 650 flops disagreed with 450 counted flops
     - minor
     - Chains balanced from the counted netlist
     - Floorplan and scan check (chain lengths per domain)

Second review
-------------

A second reading of the plan found the cases below. Each held for the plan,
and each is fixed in :doc:`interface`.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - Four BL32 reads in four groups spaced by tCCD_S = 2 overlapped their
       data on the bus
     - serious
     - Every rule that starts at a BL32 command is longer by BL32_EXTRA,
       which keeps the gap between its halves
     - DRAM checker (BL32 rules); ``bank_groups`` (BL32 spacing)
   * - DR-19
     - A write whose row bit flipped in the queue was still issued and
       overwrote another row
     - serious
     - An entry with a parity error gets no DRAM command and is retired on
       ``col_*`` with ``col_error``
     - ``parity`` (no DRAM command for a failed entry)
   * - DR-20
     - A reset of ``sch_clk`` alone activated uncommitted or refused register
       values
     - serious
     - A committed copy in the ``cfg_clk`` domain is what the scheduler
       fetches
     - ``sch_reset`` (uncommitted map survives the reset unused)
   * - DR-21
     - Row hits and opposite-direction columns kept reloading the counters
       that an aged entry waited for, so the age cap never acted
     - moderate
     - While the oldest aged entry waits for PRE its bank issues no column;
       an aged column waiting for turnaround stops the other direction
     - ``ordering`` (aged row-B write behind row-A writes); issue model
   * - DR-22
     - Disabling the scheduler had no drain, and re-enabling trusted stale
       bank states after the PHY had used the bus
     - moderate
     - Disable drains, sends PREab and reports idle; activation restarts
       all banks as unknown with PREab and REFab first
     - ``registers`` (disable, drain, enable)

Third review: aged batches
--------------------------

After the block had signed off, a reading of the verification results showed
the column rate falling to about 15 cycles a column under overload, because
the aged direction rule turned the bus round for every aged column. The rule
was redesigned as aged batches (:doc:`spec`, Aged batches). Before the RTL
changed, the revised section was given with the requirements alone to a
reviewer with no part in it, who worked the cases below through it, partly in
a cycle model of the section's own text. Each was fixed in the plan and the
RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-23
     - Both ports valid every cycle, a third writes, row hits over all banks,
       reset age caps: every entry ages and the bus turns for every column,
       about 15 cycles a column for as long as the load lasts
     - serious
     - Aged batches: after a turn for an aged column the other direction is
       held back for the column that opens the batch and up to 32 more
     - ``overload`` (rate and longest wait); issue model (batch rule and its
       broken variant)
   * - DR-24
     - Reads on banks 0, 1 and 4 with every entry aged: the bank after the
       last grant is in the same group and fails tCCD_L, so bank 1 never got
       a column; with BL32 reads on all banks, banks with BA = 2 or 3 got none
     - serious
     - Round-robin in two steps, over the groups and then within the group.
       A first fix, one scan with the groups interleaved (0, 4, 8, 12, 1,
       ...), still kept aged reads of bank 0 waiting 1,467 to 1,939 cycles
       while banks 1 and 4 streamed, which ``rotation`` showed
     - ``rotation`` (every bank served, longest wait); ``rotation_groups``
       of ``tests/rotation_groups_tb.sv`` (each bank held beside the bank
       before it in its group, in every group)
   * - DR-25
     - CPU reads to bank 0 only and GPU BL32 reads to the other banks in a GPU
       phase: all GPU entries age, and the arbiter's phase rank among aged
       candidates kept bank 0 waiting for the whole phase
     - serious
     - The phase source ranks only candidates that are not aged, in every
       command class
     - ``aged_phase`` (bank 0 wait bounded in a GPU phase)
   * - DR-26
     - Age caps 0, writes only to bank 5 and reads only to bank 9: the
       bank's candidate is absent for two edges after each grant, so the
       batch closed after one column and every column cost a turn
     - moderate
     - A batch column of the last two edges counts as offered
     - ``batch_gap`` (cycles a column with one bank per direction)
   * - DR-27
     - A batch that closed when no aged column of its direction was left
       ended early at larger age caps (2.7 cycles a column at 128, 4.2 at
       255); the stated rate counted 32 cycles of turn where 28 are lost
     - moderate
     - The batch stays open while any column of its direction is offered,
       up to the opening column and 32 more; rate derived as 2 + 28 / (r + w),
       with refresh stated apart
     - ``overload`` at reset caps and at ``AGE_CAP`` = 255
   * - DR-28
     - The wait bound left out the refresh's ACT ordering, a start inside a
       filling batch of the request's own direction and the urgent-overlap
       case; the words "present", the closing edge, the count, the reset
       state and the scan order were open to two readings
     - moderate
     - Bound restated (about 920 cycles for an aged request, and the test's
       2,200 cycles from acceptance); each wording fixed in the plan and the
       interface specification
     - ``overload`` (longest wait); ``batch_gap``

The reviewer's cases for DR-24 and DR-25 were worked in a cycle model of the
plan's text. On the frozen RTL the tests ``rotation`` and ``aged_phase`` did
not show them as described, because the acceptance order across the ports
thins the streams that starve the held bank (:doc:`verification`, Open
points). ``rotation`` did catch the intermediate interleaved scan.

Memory clock gates
------------------

For release 1.1 each memory clock pin is gated by its own port enable
(:doc:`spec`, Memory clock gates). Before the RTL changed, the plan of the
change was given with the requirements alone to a reviewer with no part in
it, who worked the enable timing, the write and refill pipelines, resets,
scan and the memory input hold through it on paper. The cases below were
found and fixed in the plan and the RTL or flow. The reviewer also worked the
enable setup at SS and hold at FF, back-to-back and first accesses, both banks
refilling, a write-port conflict, each reset alone and the test modes, and
found no fault there.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-29
     - A gate of the wrapper's drive on a memory clock pin (25 fF and its
       wire): about 280 ps of slew at x1 by the plan's own figures, and the
       memory clocked about 100 ps late, which takes the refill path's
       setup margin and adds memory input hold padding
     - moderate
     - The flow swaps each memory gate for ICGx5 when it places it; slew and
       arrival stated in :doc:`floorplan`
     - sign-off slew and hold checks; the gate sizes read on the clock-tree
       database (240 ps at x1, 55 ps at x5, SS) in run ``layout-11``
   * - DR-30
     - The plan put "the address flops behind the read and write clock
       gates": clocked by the memory's read gate, the read address would miss
       the edge after an idle memory, and the memory would read a stale word
     - moderate
     - Plan restated: each memory gate drives only its pin, and the read
       address register stays on the refill staging gate
     - flow stop in the clock-tree stage when a memory pin's gate has another
       load; refill probe in every run
   * - DR-31
     - A full queue whose head refill won the read port shows 31 entries in
       the next cycle, so a waiting write goes to the head word at the edge
       where the memory reads it; with two gates the two edges are some
       picoseconds apart in either order
     - moderate
     - Queue full also at 31 entries while the head read is in flight; the
       memory model returns such a read inverted, which fails its parity
     - every bench run (11 of the 12 fail with release 1.0's room rule and
       the new model); ordering model (word freed at the read)
   * - DR-32
     - Gating is seen by nothing: with the gate's enable tied high the ports
       behave the same, so neither the bench nor equivalence can tell
     - moderate
     - A probe bound into every memory fails a run on any memory clock edge
       with its port enable low and on any enabled cycle without an edge
     - ``make memory-clock`` (all twelve runs) and its bad case
       ``make memory-clock-case`` (write gate enable tied high)
   * - DR-33
     - Power figures: the eight memories' clock energy is 34.43 mW by the
       Liberty figures, and the plan gave no expected figure for the gated
       case
     - minor
     - Bound of 2.15 mW for the memory clock pins at the sustained rate, and
       about 24 mW for the block, stated in the plan
     - sign-off power with a goal of 30 mW; ``runs/power-01.rst``
   * - DR-34
     - The clock-tree section kept release 1.0's text on the memory pins and
       buffer, and the integration notes release 1.0's memory insertion
       delays
     - minor
     - Sections rewritten; insertion delays taken again from the release 1.1
       views
     - release 1.1 record

Spare cells and port buffers
----------------------------

Release 1.2 adds spare cells to the base layers and moves the port buffers
to the pins (:doc:`floorplan`, Port buffers and Spare cells). The plan of
both was given, with the requirements, to a reviewer with no part in it, who
read it against the flow scripts, the project's own checks, the views and
sign-off's help, and looked for failures between the parts. Draft scripts
and one draft layout run existed while the review went on, and the reviewer
read them as well. The cases below were found, and the plan, flow and checks
changed as stated. DR-49 was found on the first layout with spares.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-35
     - The spare flops are scan flops on no chain: the floorplan check
       (every scan flop on a chain, every ``SE`` reached from ``scan_en``)
       and the scan flush would both fail
     - serious
     - Both checks count a spare flop apart when it is named ``spare*``,
       its ``D``, ``SI`` and ``SE`` are on a tie low and ``QN`` is open
     - ``make layout-check``, ``make scan-flush``; bad case
       ``floorplan_spare_on_scan_en.sed`` in ``make check-floorplan-cases``
   * - DR-36
     - The buffer inserted on ``scan_mode`` is removed by timing repair
       after the tree, since case analysis holds its net constant
     - moderate
     - That buffer is ``dont_touch``
     - ``make port-buffers-check`` on the routed DEF
   * - DR-37
     - ``reg_wdata[31:30]`` are unread inputs with no net, so "a port with no
       buffer fails" fails on them
     - moderate
     - The check lists ports that connect no cell and passes them; sign-off's
       structure check rules on unread inputs
     - ``make port-buffers-check``
   * - DR-38
     - A 5 um port buffer bound leaves 2.9 um for legalisation, since each
       buffer starts 2.1 um from its pin; a draft run reached 4.8 um
     - moderate
     - Bound of 6 um, derived in the plan
     - ``make port-buffers-check``; bad case ``port_buffer_moved.tcl`` in
       ``make port-buffers-case``
   * - DR-39
     - The spare distance bounds came from site centres, while the check
       measures to the legalised cells, and the far ends of the pin channels
       lie 39.0 um from a site, over the 38 um bound
     - moderate
     - Bounds of 27 and 42 um, from the site geometry and the group spread
     - ``make spares-check``; bad cases in ``make spares-case``
   * - DR-40
     - The hand-off SDC's reference could be a spare flop, which a metal
       change may rewire
     - minor
     - The reference search leaves out ``spare*`` flops, and the views step
       fails if it ever picks one
     - ``make views`` (reference step)
   * - DR-41
     - The integration notes and README said that every flop is scanned; the
       spare cells' faults cannot be observed
     - minor
     - Integration notes (Scan) list the spare cells, their state and their
       place outside the fault list; the README counts chained and spare
       flops apart
     - release 1.2 record
   * - DR-42
     - The ``scan_en`` port buffer stood 44 um from its pin, untreated by the
       plan
     - minor
     - It is moved to its pin like the others and checked
     - ``make port-buffers-check`` (``scan_en/mode``)
   * - DR-43
     - Sign-off's equivalence and structure checks and CI's equivalence run
       had not seen a netlist with spare flops and open outputs
     - minor
     - Run before the release run
     - CI's ``make equiv`` on the placed DEF with the spares; sign-off's
       ``equiv``, ``rtl``, ``structure``, ``lvs`` and ``gatesim`` in run
       ``signoff-08`` and the release 1.2 run
   * - DR-44
     - Every repair warns about the spare tie cells, and an ordinary tie
       merged by the stitch's repair could be taken for a spare
     - minor
     - The plan states the expected warning (118 tie low cells) and that the
       spares are created after the stitch's repair
     - ``make spares-check`` (mix of every group)
   * - DR-45
     - Moving the buffers changes every boundary net, so hold at the ports
       and every model arc move, the listed ``cpu_req_valid`` arc included
     - minor
     - Port figures and the arc comparison taken again
     - ``make views``; release 1.2 record
   * - DR-46
     - Some ``cfg_clk`` flops lie below the register region; the plan named
       a ``BUFx4`` for the scan ports, which repair resizes; the check gave
       the channel bound to the memory halos without the plan saying so
     - minor
     - The ``cfg_clk`` bound is measured over every ``cfg_clk`` flop; plan
       text corrected
     - ``make spares-check``
   * - DR-47
     - A later metal change finds the spares ``dont_touch`` and must keep
       the base layers
     - minor
     - Stated in the plan for that change
     - none in this release
   * - DR-48
     - The 714 LVT spares lower the SLVT share
     - minor
     - The share is reported with and without them
     - ``scripts/check_slvt_share.tcl``
   * - DR-49
     - The post-route ECO ran without the dont-use list, which no database
       keeps, and its hold repair took the barred ``HB1xp67``; release 1.1's
       ECO had resized one cell to the barred ``HB2xp67``, which stands in
       that release's layout
     - moderate
     - ``flow/eco.tcl`` sets the dont-use list before it repairs
     - run ``layout-12`` and the release 1.2 run: no barred cell in the
       routed DEF

Release 1.2.1 metal change
--------------------------

Release 1.2.1 adds the identification register in metal on release 1.2's
spare cells (:doc:`metal_change`). Before the patch landed, its plan, the
patch and spare lists, and the draft scripts of the stage were given, with
the requirements and the change's aims, to a reviewer with no part in them,
who looked for failures between the parts: the equivalence of the patched
netlist, scan and the read data flops, hold on the new paths, the spare
check, the mask plan, the start's reproducibility and the hand-off views.
One trial mapping and route of the patch existed in ``build/`` while the
review went on, and the reviewer read and ran against it (a stream
comparison, a sign-off ``frozen`` run, random cases of the next-state
functions). The cases below were found, and the plan, stage and checks
changed as stated.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-50
     - The plan named M1 among the changed masks, but the streams differ on
       V1, M2, V2 and M3 alone: each new V1 pad lies on its pin. Nothing
       guarded M1 or any other layer in the stream
     - moderate
     - ``make metal`` compares the streams layer by layer
       (``scripts/mask_diff.py``) and stops if a layer outside V1 to M3
       differs; the hand-off names the masks from that comparison. Sign-off's
       ``frozen`` holds V3 to M9, since it counts V1 pads as M1 changes
     - ``make metal`` (``build/metal/masks.rpt``); ``make metal-case``
       (a plan of M2 and M3 alone fails on V1)
   * - DR-51
     - Nothing made sure that the rebuilt start is release 1.2: an old build
       in ``build/`` was taken as it was, its checksums were compared with
       nothing, and variables given to the calling make on its command line
       reach the other Makefile through the environment
     - serious if it happens, unlikely
     - Release 1.2's checksums are committed and compared on every run; the
       build unsets every variable that release 1.2's Makefiles assign
     - ``make base-1.2``; ``make metal-case`` (altered checksums refused);
       the release run builds the start from an empty folder
   * - DR-52
     - The patch's timing script timed ideal clocks in one mode; in
       OpenROAD it stopped at linking without a technology
     - minor
     - Clocks propagated; the script runs in the router's tool, which links
       the netlist; sign-off's slack check covers every mode and corner
     - ``make patch-timing`` (worst hold at FF +62.2 ps over the seven gates);
       sign-off's ``slack``
   * - DR-53
     - The spare check printed the distances over the spares left without
       judging them, and the interface notes promised fifteen metal
       revisions, which the usable spares of the register groups cannot give
     - minor
     - The plan says that the figures over the spares left are for the next
       change (46 um for the ``AO22``), names the usable spares, and the
       interface notes no longer promise a count
     - ``make spares-check`` (``left`` lines)
   * - DR-54
     - No bad case connected a free spare's output, the harmful kind
     - minor
     - The bad case also drives ``id_hit`` from a free ``XOR2``
     - ``make metal-spares-case`` (``FAIL outputs``)
   * - DR-55
     - CI's spare check on the placed DEF took the patch list by default and
       failed; CI never ran the metal stage
     - moderate
     - CI checks the placed DEF without the list, then runs ``make metal``,
       the spare check on the patched DEF and its bad cases
     - ``make ci`` steps ``metal``, ``metal_spares``, ``metal_cases``
   * - DR-56
     - The scratch route dropped the tapped nets' old pin vias whole, so the
       router could not keep cut spacing to them, and its 0 violations
       proved less than it seemed
     - minor
     - Their V1 cuts stand as obstructions in the scratch session; the route
       still ends with 0 violations
     - ``make metal`` (router's count); sign-off's ``routing`` and ``drc``
   * - DR-57
     - The plan said the register port's read arcs change; by construction
       only ``D`` moves, and the listed ``cpu_req_valid`` arc carries over
       untouched
     - minor
     - Plan corrected: the models change only through parasitics; the
       pending row stays
     - ``make views``; the comparison of the 1.2.1 and 1.2 models in
       ``runs/release-1.2.1.rst``
   * - DR-58
     - The plan said the read strobe's function was found over the
       ``port_addr`` flops, which are not in its cone
     - minor
     - The plan gives its cone; random cases of the four next-state
       functions agreed with the derivation
     - sign-off's ``equiv`` and ``rtl``; the bench on the patched netlist
       (``gatesim``)
   * - DR-59
     - Scan: the four flops keep ``SI`` and ``SE``, and the scan mux is inside
       the flop, so moving ``D`` leaves shifting alone (no fault, to be run)
     - none
     - none
     - ``make scan-flush`` on the patched netlist
   * - DR-60
     - A splice that lost a held net's wires would show as more rerouted
       nets, which nothing bounded
     - minor
     - A goal holds ``nets_rerouted`` to the patch's 20
     - sign-off's ``goals``

Release 2.0 review
------------------

Release 2.0 moves ``sch_clk`` to 0.9375 ns for LPDDR5X-8533 and keeps
LPDDR5-6400 at 1.25 ns on the same part. Before the RTL changed, the plan
(the release 2.0 sections of :doc:`spec` and :doc:`interface`, with the rest
of the documents) was given with the requirements to a reviewer with no part
in it, who worked cases through it: the widened counters against their
comparisons, resets and scan, both timing tables, the internal changes
against the latency bounds and the column rate, clock gating, the port
budgets at the new period, and the part's use at 1.25 ns. The reviewer read
no RTL, bench or flow script. The cases below were found, and the plan
changed as stated.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-61
     - The refresh timer starts at REFab, so each REFab comes at least
       tRPab + 1 cycles later than tREFI after the one before. With 3,120 at
       1.25 ns the interval is 3,144 to 3,207 cycles (3.93 to 4.01 us), and
       the lag adds up until the device is eight refreshes behind, within
       about 4 ms. The same holds for releases 1.x and for 4,160 at 8533
     - serious
     - tREFI is programmed below the device's 3.9 us by the longest wait of a
       due refresh: 3,051 (6400), 4,073 (8533), reset 3,033, safe on both
       grades. The interface tells 1.x users to program 3,051
     - ``refresh``: every REFab interval within tREFI plus the stated wait,
       and the sum of any nine intervals within nine times 3.9 us, at the
       run's period for the 8533 table (37,440 cycles) and at 1.25 ns for the
       reset values (28,080 cycles), since they must hold on both grades
   * - DR-62
     - Request inputs: with release 1.2's 171.8 ps of setup at SS from the
       clock pin and a mean insertion of 225.2 ps, a descriptor bit that
       arrives 500 ps after the mean keeps 0.5 ps at 0.9375 ns. ``valid``
       enables all 72 descriptor flip-flops, so its path is the long one
     - moderate
     - The port registers load at every edge with ``ready`` = 1, so ``valid``
       reaches only the valid flip-flop and the handshake logic
     - placed and post-tree timing of the trial (``runs/trial-01.rst``);
       every run (nothing changes at the ports)
   * - DR-63
     - The wait bound counted refresh as 490 cycles, with 15 ACT commands at
       tRRD. tRRD runs from ACT-2, so ACT-1 commands are 7 to 8 cycles apart
       and refresh costs about 520; the acceptance bound then reaches 2,853
       against a limit of 2,850
     - moderate
     - Refresh 520 cycles, an aged wait of about 1,080, a longest wait of
       2,900 from acceptance
     - ``overload`` (longest wait), ``rotation+batch_gap`` (aged waits)
   * - DR-64
     - The overload bound with refresh took the stall inside tREFI and left
       out the reopening of the rows, which gives 3.60 and more, not 3.59
     - minor
     - Refresh every 3,113 cycles at most, 400 of them without a column:
       3.58 cycles a column with batches of 33 columns, under the test's
       bound of 3.62
     - ``overload``
   * - DR-65
     - The registered rank rules, read as flags computed from a next value
       that depends on this edge's grant, put the same zero test at the
       end of the loop instead of its start
     - moderate
     - The plan states that the counters load from the registered grant, so
       a flag's next value comes from flip-flops and the ranking reads a
       flip-flop; an assertion in the arbiter holds each flag to its zero test
     - the arbiter's assertions in every run; the trial's paths from the
       counters before and after
   * - DR-66
     - The precomputed sums had no stated width. With tWR 63 and
       ``BL32_EXTRA`` 63 a sum reaches 126, and a 6-bit sum of 60 and 4
       wraps to 0, so PRE follows WR32 after 3 cycles
     - minor
     - Every sum and every counter that loads one is 7 bits wide
     - ``bank_groups`` (tWR and tRTP at 63 with ``BL32_EXTRA`` 8)
   * - DR-67
     - The verification plan still gave a 1.25 ns period and the 1.x
       overload limits (2.85, 3.14, 2,200, k x 920), which the new reset
       values exceed on a correct design
     - moderate
     - The verification plan takes the new period, tables and limits
     - every run at 0.9375 ns; sign-off's ``gatesim`` on both netlists
   * - DR-68
     - Other documents kept release 1.2's figures: four unscanned
       synchroniser flops, an 800 MHz clock in the integration notes, the
       test modes' 1,250 ps crossing bound, the memory clock power at
       800 MHz
     - minor
     - The documents give the release 2.0 figures
     - the floorplan and scan check (six unscanned flops); ``make
       scan-flush`` on the 2.0 netlist

Review of the closure plan for release 2.0
------------------------------------------

The closure plan for release 2.0 (now :doc:`floorplan`, Closure for release
2.0, as built, and the threshold voltage plan in :doc:`spec`, Closure plan) was given
with the requirements to a reviewer with no part in it, who read it against
the flow scripts it changes, the project's checks, the views, the machine's
notes and sign-off's help, and looked for failures between its parts. A
first edit of the chain reorder existed while the review went on and was
read as well. Cases were worked on trial 03's routed layout (commit
9b08005). Timing figures that the rows call read were taken by OpenROAD from
that layout's routed DEF and the flow's SPEF with the committed constraints,
one corner a session, and are not sign-off's. No flow or sign-off step was
run. The chains' single clock domain (no lockup needed), the scan flush's
reading of chain lengths and inversions from the layout, capture mode, the
spares' distance from the port buffer band, the density of the added tie
cells (under 8 um\ :sup:`2`), the ECO's dont-use list and frozen pins, and
the leakage figure of the threshold voltage plan held. The cases below were
found, and the fixes are proposed with the run that is to cover each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-69
     - Chain order by arrival, read at FF in ``func`` with ``scan_en`` free
       as the tree-stage repair sees it: 278 of the 702 padded scan links
       already launch at a later or equal clock edge than they capture at
       (47 by 5 ps or more, none by 15 ps), and 132 unpadded links between
       leaves launch earlier and keep 8.1 ps or more. Hold on a link between
       leaves is set by the 5 % derates on the clock path below the common
       buffer, up to about 13 ps for a pair joined only at the root
       (arrivals 77 to 136 ps), with 10 ps of uncertainty. Links on one leaf
       keep 10.2 ps at least and 18.2 ps on average. The sign of the
       arrival difference does not decide the padding, so the aim at most
       of the 857 scan buffers has no ground
     - moderate
     - The reorder walks down the clock tree, so that a chain takes whole
       leaves and passes from a leaf to its sibling under one buffer, and
       cuts each domain's flops into its chains again. Links across leaves
       fell from 6,877 to 567. No per-link estimate was made
     - closure 02: 57 scan hold buffers on 24 links against 857 on 702
       (``scripts/hold_buffers.tcl``); sign-off's hold in ``shift``, +9.0 ps
       at FF
   * - DR-70
     - The plan orders by clock arrival without naming the corner or edge.
       The timer's worst arrival at a clock pin in the flow's two-corner
       session (``sta::vertex_worst_arrival_path max``, as the first edit
       takes it) is the falling edge at SS, 468.75 ps plus the slow
       insertion. Hold binds at FF: the padded links keep 13.4 ps at FF and
       38.0 ps at SS (read), and 150 of the 1,088 links between leaves
       change their launch and capture order between SS and FF
     - moderate
     - Not changed. The walk ranks siblings by their mean worst arrival,
       which is the slow one; with siblings adjacent the order decides few
       links, and the routed result was taken as the measure
     - closure 02 (57 scan hold buffers); the corner of the ranking was not
       compared
   * - DR-71
     - Chain ends. Each chain keeps its old last flop, so its last link
       launches from the chain's earliest leaf. In trial 03 the kept last
       flop arrives 1.5 to 10.6 ps after the earliest flop of its chain at
       FF, the range in which links were padded. Ordering from the latest
       leaf also puts each chain's latest flop behind ``scan_in``, whose
       budget counts from the mean arrival with a minimum delay of 0. The
       first flop then arrives up to 18 ps later than now (133.5 against
       115.5 ps in one chain), and the scan input paths need that much more
       hold
     - minor
     - Not changed. Each chain ends on one of its domain's old last flops,
       the one nearest the end of its part of the walk
     - the scan flush and sign-off's ``crossings`` on closure 02; which of
       the 24 padded links are last links was not traced
   * - DR-72
     - The post-route ECO reads the ``shift`` constraints with ``scan_en``
       held at 1 and the ``func`` ones with it held at 0. An ICG whose SE
       is held at 1 passes no rising edge in OpenSTA, so flops behind clock
       gates have no hold check in ``shift``: read with the ``shift``
       constraints at FF, 7,005 of trial 03's 10,789 scan links, 676 of the
       702 padded ones among them, have none. The reordered links are
       padded at the tree stage on placement parasitics, and one that
       routing takes under the margin is then seen by sign-off alone. An
       SLVT swap of a flop in the ECO's setup repair takes about 4 ps off
       its clock to ``QN`` at FF on such a link
     - serious
     - The ECO adds a fast scene of the flow's constraints, which leave
       ``scan_en`` free, as the tree-stage repair reads them. The count of
       timed ``SI`` endpoints and the bad case were not made
     - the ECO report's ``scan_fast`` line (hold +9.11 ps on closure 02);
       sign-off's hold in ``shift``
   * - DR-73
     - Shift registers on one leaf. The window has no slot-to-slot moves:
       each slot's payload is written only on insert, behind its own clock
       gate. In trial 03 the window's padded hold paths (281 endpoints) run
       from ``g_slot[i].stored``, behind slot gate i, to
       ``candidate_fields`` on an ungated leaf, and the quantum
       controller's 205 padded endpoints run from ``bitmap``, behind
       ``u_bitmap_gate``, to ``history``, behind ``u_history_gate``. The
       launch and capture flops of each pair hang behind different clock
       gates and can never share a leaf. Every padded history endpoint
       takes its worst hold path from ``bitmap``, none from the rotation on
       one gate, and a rotation group with its shift at the quantum's close
       holds 64 flops against the largest leaf of 32
     - serious
     - The item was tried on flops behind one gate and dropped: it moved
       699 flops and raised the hold buffers from 1,461 to 1,519 and cost
       20 ps of setup. Delaying the slot and bitmap gates' clocks was not
       tried
     - closure 01 and 02 records
   * - DR-74
     - Tie nets of the spare flops. In trial 03, 42 of the 46 flop tie nets
       (32 of 36 for ``sch_clk``, 10 of 10 for ``cfg_clk``) have M4 wires,
       though each has 7 pins and its tie cell stands within 2.3 um of the
       flops, while all 36 tie nets of the AOI, OAI and AO22 cells
       (19 pins) stay on M2 and M3. Each of the 71 M4 pieces, 0.47 um long
       at most, lies over a spare flop of its own net. ``SDFHx1`` has ``D``,
       ``SI`` and ``SE`` as M2 shapes inside the cell, and the router joins
       them over M3 and M4. One tie cell for two or three spares keeps a
       flop's three pins on one net, so the flops, the kind that release
       1.2.1 missed, keep their M4 wires
     - moderate
     - Each spare flop sits between two tie cells, ``D`` and ``SE`` on the
       left one and ``SI`` on the right one, so that ``D`` and ``SI`` never
       share a net; the groups are fixed in place
     - the spare check on the routed DEF (596 of 596 spares on M2 and M3);
       its bad case of a tie net rerouted on M4
   * - DR-75
     - ``scripts/check_spares.tcl`` expects exactly one ``TIELOx1`` of each
       tie kind in a group, and ``flow/spares.tcl`` makes one tie net of
       each kind. With one tie cell for two or three of the 15 tied spares
       of a group (17 in a register group), a group holds 6 to 8 tie cells
       (7 to 9), 226 to 298 in all against 118. The mix item then fails
       every group in CI. The check reads no routing layer, and its
       ``left`` lines, printed only with a patch list, count spares by kind,
       so the plan's goal has no measure. The repairs' expected warning
       about 118 tie cells also changes
     - moderate
     - The mix gives 9 tie cells a group (11 in a register group), tie
       names carry an index, and the check fails on a tie with more than
       three spares, a tie net over 5 um, and, routed, a tie net above M3.
       344 tie cells in all, 226 more
     - ``make spares-check`` on the placed DEF in CI and on the routed one
       in ``make signoff``; the bad cases ``spares_tie_shared`` and
       ``spares_tie_on_m4``
   * - DR-76
     - The views of trial 03 stopped at the hand-off comparison (``func``
       at FF, source 156.80 ps, hand-off 166.57 ps), and the closure plan
       has no item for it, though the hand-off is a deliverable. The
       figures point away from the reference pin. Sign-off reads +170.7 ps
       as the lowest FF item and +260.1 ps on the request input, and, read
       on the same layout, the worst request input keeps 259.4 ps with the
       source constraints, 259.1 ps with the hand-off's reference register
       (``g_bank[4].u_window.aged[1]``) and 259.8 ps with the register that
       ``at_mean_arrival`` picks at FF. The views' own source session lies
       13.9 ps under sign-off
     - moderate
     - The cause lay in the router's timer, which credits a
       ``-reference_pin`` output delay with the clock path that the pin
       shares with the launch register; sign-off's timer gives none. The
       comparison runs in OpenSTA, one corner a session, compares port paths
       too, and takes as reference the register nearest the source's own in
       early and late arrival at SS and FF. The source figures were not held
       to sign-off's by the check
     - ``runs/views-sdc.rst``; ``make views`` on the release layout
   * - DR-77
     - The floorplan and scan check judges the chains (one domain, no
       synchroniser first stage or crossing launch at the end, lengths
       within one flop) on the placed DEF, before the tree. The reorder
       then cuts each domain's flops into new chains with other last
       flops, and only the scan flush reads them again, which checks that
       each chain shifts and that every scan flop is on one
     - minor
     - ``make routed-check`` judges every item of the floorplan check but
       the utilisation and the pin channels on the routed DEF, in ``make
       signoff``
     - ``make routed-check`` on closure 02 (120 items pass); its bad case,
       a spare flop's enable on ``scan_en`` (``make routed-check-case``).
       A chain that ends on a synchroniser's first stage was not made a
       case

Review of the release 2.0.1 hand-off plan
-----------------------------------------

Release 2.0.1 corrects release 2.0's hand-off on the same layout: our own
timing sessions clock every register in ``shift``, the clock insertion delay
is given once, and the views are compared at SS, TT and FF. A fresh review
of the plan, with the requirements, looked for faults between our sessions,
sign-off's, the flow's and the views. The rows give the finding, what was
done and the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-78
     - The shift count of clocked registers by ``all_registers -rise_clock
       CLK -edge_triggered`` cannot fail. In sta on the release 2.0 netlist
       with sign-off's SS parasitics and the kit's Liberty as installed, it
       returns all 10,152 ``sch_clk`` and 759 ``cfg_clk`` register clock
       pins in ``shift``, while only 3,923 and 116 of them have a rising
       arrival. The memories' 8 ``wclk`` pins carry only setup and hold
       checks, so ``all_registers`` lists just the 8 ``rclk`` pins, and a
       ``wclk`` without a rising edge would go unseen
     - serious
     - A pin counts as clocked only where its early and late rising
       arrivals are finite. The 16 memory clock pins are taken from the
       memory cells and counted apart. Each session writes its counts, and
       the summary sets them beside sign-off's clock sinks and fails on any
       difference
     - ``make views`` on the release layout: 10,144 flops and 16 memory
       pins on ``sch_clk``, 759 flops on ``cfg_clk``, in every mode and
       corner, as sign-off's sinks. ``make views-case``: ``shift`` at SS
       with the kit's Liberty fails on 6,880 pins
   * - DR-79
     - The ECO times ``shift`` with ``scan_en`` held at 1 on the kit's
       Liberty (scenes ``shift_slow``, ``shift_fast``, ``capture_slow``,
       ``capture_fast`` of ``flow/eco.tcl``), and its comment says that
       the timer sees no clock edge behind a held gate. How many registers
       it clocks there was never counted
     - moderate
     - The router's timer was probed on the release database with the
       ``shift`` constraints and the kit's Liberty: all 10,911 register
       clock pins get a rising edge, so the ECO's ``shift`` scenes time
       every register. The comment in ``flow/eco.tcl`` now says so. The
       flow keeps the kit's files
     - The probe (10,911 of 10,911, hold +27.89 ps at SS); ``make final``
       after the comment change gives release 2.0's checksums
   * - DR-80
     - ``at_mean_arrival`` leaves the memories in the mean in sta, since the
       helper finds the macros only through an OpenROAD database. The
       views' source sessions in sta counted the 8 memory ``rclk`` pins in
       the ``sch_clk`` mean and took other registers than sign-off would
       on the same parasitics
     - moderate
     - The comparison sessions and the clock insertion table run in
       openroad with the technology, cell and memory LEFs, so the helper
       leaves the memories out as at sign-off
     - A source session on sign-off's SS parasitics in openroad picks
       ``g_bank[5].u_window.g_slot[1].stored[16]`` and
       ``u_registers.software[15]``, mean 223.45 and 147.44 ps, setup
       +46.70 and hold +27.69 ps, as sign-off's release run
   * - DR-81
     - The three clock insertion figures differ in definition and in the
       clock port's drive, not in their pins. The views' 131.4 ps low end
       is a memory ``rclk`` pin inside the flop group, and that session has
       no driving cell. Without the ``BUFx4`` driver the ``sch_clk`` mean
       lies 15.7 ps earlier. The models are written without the driver, so
       their clock tree arcs cannot carry the budgets' mean
     - moderate
     - One table (``make clock-insertion``) gives each clock, corner and
       kind of sink from the bare pin, derated and without derates, and
       behind ``BUFx4``, with the budgets' mean and the mean from the bare
       pin. The models' clock tree arcs at 0 ps equal the "without derates"
       figures, and ``make views`` fails beyond 2 ps
     - ``make clock-insertion`` and ``make views`` on the release layout
       (run record "Clock insertion of release 2.0")
   * - DR-82
     - The reference margin rule fails the release layout in ``func``. No
       ``sch_clk`` register lies within 0.60 ps of the source's reference at
       SS and FF alone, and TT can only add to it, because one register
       must match the early and the late arrival of three different
       registers
     - serious
     - The pass rule stays the 1.0 ps tolerance on the compared figures. No
       rule for one register can hold a margin under it, since the source
       takes a different register at each corner and the best single one
       lies 1.38 ps off on ``sch_clk`` (none of 10,072 within 1.0 ps). One
       register for the ``-max`` and one for the ``-min`` delays came to
       0.71 and 0.63 ps, but OpenSTA keeps one reference pin for a port's
       delays. The hand-off SDC is therefore written for each mode and
       corner, with that corner's source reference. The reference step
       prints the single-register spread
     - ``make views`` on the release layout: every figure equal in every
       mode at SS, TT and FF
   * - DR-83
     - No sign-off reference is a spare flop. The spare reference
       (``spare_g20_cfg_flop_1``) came from the views' ``shift`` session at
       SS, where only 116 ``cfg_clk`` registers were clocked and 20 of them
       were spares. A reference pin is no timing exception, so it needs no
       proof or assertion
     - moderate
     - The Liberty copies remove the cause. The constraints still guard
       against it: where the helper returns a spare flop, the register
       arriving nearest it stands in. The views step fails if a source
       reference is a spare
     - ``make views``: no source reference is a spare in any mode or
       corner. ``make views-case``: the helper made to return a spare fails
       without the guard and passes with it
   * - DR-84
     - An edit of the source constraints reruns synthesis, the layout and
       the ECO. The helper has two forms, for synthesis and the router and
       for sta and openroad, and the hand-off writer runs the constraints
       in a child interpreter, where a procedure of their own would have
       its queries written into the hand-off SDC
     - serious
     - The guard calls ``at_mean_arrival`` and only acts on a spare, so it
       returns the helper's words unchanged in every timer, and sign-off
       still records its pick. The hand-off writer skips the procedure and
       answers it with the reference pins
     - ``make kit synth final`` with the new constraints gives release
       2.0's checksums (DEF d6d27b6e..., GDS 4ac589f3..., netlist
       635aee94...); ``make release-2.0`` still matches
   * - DR-85
     - The ``shift`` hand-off SDC loses budgets in an integrator's OpenSTA
       run with the kit's Liberty. Its ``cfg_clk`` reference sits behind a
       clock gate, where that Liberty passes no rising edge in ``shift``,
       so every ``cfg_clk`` budget of the file reports no paths
     - moderate
     - The integration notes (Constraints) state what such a run leaves
       out, by count and by budget, and how to time ``shift`` in full with
       a copy of the Liberty that ``scripts/liberty_gate_arcs.py`` writes
     - ``shift`` hand-off SDC at SS with the kit's Liberty in ``make
       views-case``
   * - DR-86
     - ``scripts/clock_insertion.tcl`` and ``scripts/path_slack.tcl`` have
       no make target, and their Liberty files are given by hand, so a run
       with the kit's files gives 3,923 ``sch_clk`` registers in
       ``shift`` without a message
     - minor
     - ``make clock-insertion`` runs the table with the views' Liberty
       list, fails on an unclocked pin and is a step of ``make signoff``.
       ``scripts/path_slack.tcl`` serves one ``func`` path measure by hand
       (the issue loop) and keeps its manual inputs
     - ``make clock-insertion`` in the release run

Review of the release 3.0 floorplan plan
----------------------------------------

Release 3.0 puts release 2.0.1's block on a 1.4:1 outline of at most
15,000 um\ :sup:`2`. A fresh review of the floorplan plan, with the
requirements, worked cases through it on the first trial layouts of the new
outline (routed DEF and flow reports, read with short scripts; no flow or
sign-off step was run for the review). The outline, die, corridor and
post-route utilisation arithmetic, the tap distance (at most 24.95 um from a
cell to a tap of its row, bound 30 um), the port buffer distances (at most
4.76 um, bound 6 um) and the ``cfg_clk`` spare reach (at most 19.98 um, bound
25 um) held. The register port and IR drop were not worked through.

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - Case
     - Severity
     - Fix or reason
     - Test or run
   * - DR-87
     - The outline cannot meet the specification's 52 % starting
       utilisation: the synthesised cells and memories (8,479 um\ :sup:`2`)
       are 58.8 % of the new core, and 52 % needs a die of about
       16,870 um\ :sup:`2`. The floorplan check's 45 to 65 % window and its
       14 um memory spacing fail on the placed layout (68.1 %, 10 um
       channels)
     - serious
     - Release 3.0's limit is the die of at most 15,000 um\ :sup:`2`, which
       the locked limits state together with the 70 % start. The README
       and the floorplan notes say that release 3.0 starts from about 70 %
       of the core after routing, and why. The check is restated: die at
       most 15,000 um\ :sup:`2`, utilisation 64 to 72 %, memories at least
       10 um apart with every channel row tapped
     - ``make layout-check`` passes on release 3.0 (68.1 %); ``make
       check-floorplan-release-case``: release 2.0.1's placed DEF fails on
       the die (16,882.2 um\ :sup:`2`) and on utilisation (60.2 %)
   * - DR-88
     - The spare grid kept release 1.0's absolute rows and sites. On the
       new outline four groups split across a memory halo into a pin
       channel, seven tie nets spanned over 13 um (rule 5 um), cells stood
       up to 28.35 um from an AOI22 (bound 27 um), and one site stood 3.2 um
       from the east core edge, beside a port buffer
     - serious
     - ``flow/spares.tcl`` derives the grid from the core and memory rows
       found in the database: eight columns, two corridor rows, one row in
       each memory row, sites within 3 um of a keep-out moved along their
       row, the register port and DFI sites placed from the middle gap and
       the east column. 32 groups, 844 cells
     - ``make spares-check`` on the placed and routed layouts: 0 failures,
       534 of 534 tied spares on M2 and M3, worst reach 23.0 um (27),
       29.9 um beside the memories (42), 19.7 um for ``cfg_clk`` (25);
       ``make spares-case`` with a new case of a moved group
   * - DR-89
     - The reason for 10 um channels, that no memory input needs hold
       buffers, fails on the first trial: 41 delay cells drove memory
       inputs there, and the layout had 1,094 hold cells, over release
       2.0.1's 1,085. The memory clock buffers stand beside the root, 40 um
       nearer the south row, so the north memories are clocked later
     - serious
     - The channels keep 5.94 um of tapped rows under a soft blockage for
       such cells. Hold repair pads only missed ends, with delay cells
       (``runs/area-02.rst``). The buffers stay by the root, because the
       north memories at 110 ps are still 25 ps ahead of the median flop,
       and the cells that this costs fit in the channels
     - ``scripts/hold_buffers.tcl`` on release 3.0's routed layout: 604
       hold cells, 67 on memory inputs
   * - DR-90
     - The overflow check after repair cleared the markers and routed
       incrementally, and an incremental route stores no congestion
       markers, so its "no overflow" line measured nothing
     - serious
     - The check routes the repaired design again in full, counts that
       route's markers and writes its guides
     - ``make check-global-route-case`` fails on M6 cut to a tenth (5,779
       edges); release 3.0's flow passes with 0
   * - DR-91
     - M6 is compared with a figure that is in no run record (33.5 %);
       release 2.0's recorded map has a mean of 48.7 %, 1,942 gcells at
       90 % or more and none over 100 %
     - moderate
     - Release 3.0 is compared with release 2.0's map, by the same script
     - ``make congestion-map`` on release 3.0's routed layout: mean
       52.0 %, 2,986 gcells at 90 % or more, none over 100 %
       (``runs/area-03.rst``)
   * - DR-92
     - The plan overstated the channel's tracks (480 where 460 remain
       beside the straps) and its nets (416 where the 128 write mask pins
       are tied inside the channel, about 290 leave it), and its area
       classes did not add up (58 um\ :sup:`2` missing)
     - minor
     - The figures are corrected in the floorplan notes, and the area table
       comes from ``make area-classes``, which fails on a cell that fits no
       class
     - ``make area-classes`` and ``make area-classes-case``

Release 3.1 crossing repair
---------------------------

Release 3.1 adds a restart exchange to the register crossings after a
reset of ``sch_clk`` alone (:doc:`spec`, Registers and crossings). DR-93 is
the fault that the change mends. The change was then reviewed as above,
given the requirements, the interface and the specification's text and RTL
of the exchange, and DR-94 to DR-96 are its findings. The review's
random runs (resets of both domains, synchronisers that resolve at random)
found no other fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-93
     - A reset of ``sch_clk`` 27 ns after a commit's acknowledge cleared
       ``commit_accepted`` 0.92 ns before the ``cfg_clk`` side sampled it
       under the acknowledge from before the reset; a short reset let the
       request be acknowledged again as refused under the old acknowledge;
       the first snapshot after a 3 ns reset was captured from 85 ps after
       its load
     - serious
     - ``commit_accepted`` has no reset, and the ``sch_clk`` side changes it
       and the snapshot register only after the restart exchange, or when it
       sees ``cfg_running`` low
     - ``make crossing-reset`` (commit and snapshot sweeps);
       ``make crossing-reset-case`` fails release 3.0's RTL on every monitor
   * - DR-94
     - Reset A 0.25 ns after the first restart request, 13.5 ns wide, then a
       3.7 ns reset B 8 ns after the exchange: each request's answer came
       from the one before it, and after B the fetch was acknowledged again
       and the snapshot reloaded while the ``cfg_clk`` side sampled levels
       from before B (55 of 2,928 sweep points at 0.9375 ns)
     - serious
     - ``restart_req`` keeps its value through the reset, so a request stays
       up until its own answer; ``restart_ack`` answers only once the
       ``cfg_clk`` side has settled
     - ``make crossing-reset`` (chain sweep);
       ``make crossing-reset-chain-case`` fails the first form of the
       exchange (commit 88aa151)
   * - DR-95
     - ``sch_rst_n`` released 31 ns after ``cfg_rst_n`` at 1.25 ns: the
       exchange runs, and the first acknowledge comes at edge 12, where the
       interface said 8 or 14 (release 3.0 gave 9 there)
     - minor
     - The interface gives a first edge from 8 to 14 for releases between
       the tabled cases
     - ``make first-ack-sweep`` (701 releases, edges 8, 9, 12 and 14)
   * - DR-96
     - A 3 ns reset of ``sch_clk`` during the reload after a reset of
       ``cfg_clk`` alone delays the first acknowledge to edge 18, where the
       interface said that such a reset leaves the register port as it is
       (release 3.0: up to 15)
     - minor
     - The interface gives a first edge from 8 to 18 for that case
     - ``make first-ack-sweep`` (121 pulses, edges 8 to 18)

Release 3.2 restart request
---------------------------

Release 3.2 gives the restart request a known value from power-up
(:doc:`spec`, Registers and crossings). DR-97 is the fault that the change
mends. The first form of the change was then reviewed as above, given the
requirements, the interface, the specification's text and the RTL of the
exchange, and DR-98 to DR-102 are its findings. The review's random runs
(resets of both domains, commits throughout, synchronisers that resolve one
edge late at random) found no other fault. The same random runs (120 seeds,
86,134 resets) and the review's sweep of DR-98's case found none on the
second form.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-97
     - Four-state power-up, ``cfg_rst_n`` released at 40 ns and
       ``sch_rst_n`` at 140 ns: ``restart_ack`` unknown from 100 ns,
       ``restart_req`` and ``restarted`` never resolve, and the block never
       becomes ready after an enable
     - serious
     - The ``restart_ack`` synchroniser has no reset, and from a reset's
       second edge ``restart_req`` rises once the answer is seen low
     - ``make reset-order-xcheck``; ``make reset-order-xcheck-case`` fails
       release 3.1's RTL at all 40 points of resets released apart or
       together
   * - DR-98
     - ``cfg_rst_n`` low 5.2 to 88.5 ns, ``sch_rst_n`` low 23.7 to 115.3 ns
       and 135.1 to 138.9 ns: the request raised within the first reset was
       sampled at the ``cfg_clk`` edge at which ``cfg_running`` rose, the
       scheduler side still saw ``cfg_running`` low and dropped it, and
       after the second reset took its late answer for the new request; the
       snapshot loop then captured every other edge from a register loaded
       8 ns before (42 of 2,196 points at 0.9375 ns)
     - serious
     - ``cfg_running`` rises at the first edge after release, one edge
       before the first samples that the register side acts on
     - ``make crossing-reset`` (reload sweep); ``make
       crossing-reset-reload-case`` fails the first form (commit 9f52758)
   * - DR-99
     - Four-state power-up with ``sch_rst_n`` released at 3 ns, before
       ``cfg_clk``'s first edge at 5 ns: ``restart_req`` unknown for five
       samples
     - serious
     - None in the RTL: the request has no value to take before
       ``cfg_clk``'s reset is sampled. The interface states the window and
       its effect on a four-state simulation of a netlist (Resets)
     - ``make reset-order-xcheck`` (40 points released around the first
       ``cfg_clk`` edge, RTL); ``make power-up-netlist`` (final netlist)
   * - DR-100
     - A 3 ns reset of ``sch_clk`` started while the last exchange's answer
       was still high: the exchange ended 57.0 ns after release, where the
       interface said within three ``cfg_clk`` cycles
     - minor
     - The interface gives at most 58 ns, and three ``cfg_clk`` cycles only
       for a reset started 45 ns or more after the last exchange
     - ``make first-ack-sweep`` (377 resets, 4.69 to 57.03 ns)
   * - DR-101
     - The specification said that ``restart_req`` falls only on its answer
       and that ``restart_ack`` is low in a ``cfg_clk`` reset; DR-98 and
       DR-99 are cases against each
     - minor
     - The specification states the skip's drop and the first-edge window
     - DR-98 and DR-99's tests
   * - DR-102
     - Two 3 ns resets of ``sch_clk`` 25 to 30 ns apart in the reload after
       a reset of ``cfg_clk`` alone: first acknowledge at edge 23, where the
       interface gave 8 to 18 for a reset (release 3.1 alike)
     - minor
     - The interface gives 8 to 23 for two such resets and says a host
       waits for ``reg_ack``
     - ``make first-ack-sweep`` (496 pairs, edges 8 to 23)
