Lyrebird-SCH specification
==========================

Lyrebird-SCH is the request scheduler of one 16-bit LPDDR5X-8533 or
LPDDR5-6400 channel of a phone application processor. It takes 72-bit request
descriptors from a CPU port and a GPU port, holds them in 16 per-bank queues,
and issues ACT, RD, WR, PRE and REF commands on a DFI 5.0 command interface at
the channel's command clock (1066.7 MHz for 8533, 800 MHz for 6400), reporting
every column command to the data path. Each bank is scheduled first-ready,
first-come first-served, and the two sources are batched into CPU and GPU
phases in the way of the perceptual and predictive batch-processing scheme
(Fang et al., "A perceptual and predictive batch-processing memory scheduling
strategy for a CPU-GPU heterogeneous system", sections 4.1 to 4.4). The block
is one flat hardened level, ``lyrebird_sch``, on ASAP7.

The behaviour at the ports, the register map and every number that a
testbench needs are in :doc:`interface`. This page is the plan behind them:
the units, the pipeline, clocking, the floorplan and the budgets.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Module
     - Function
   * - Ingress (x2)
     - ``sch_ingress``
     - Port register, two-entry skid buffer with a registered ready, odd
       parity check of the descriptor
   * - Address mapper (x2)
     - ``sch_mapper``
     - Column, bank and row from the programmed bit positions, optional bank
       XOR; forms the 64-bit entry with its byte parity
   * - Enqueue
     - ``sch_enqueue``
     - Decides for both ports, in acceptance order, between a bypass into the
       bank's window, a write into its queue, and holding
   * - Queue (x8)
     - ``sch_queue``
     - One 64x64 two-port memory for banks 2m and 2m+1 (words 0-31 and 32-63),
       circular pointers, write-port and read-port arbitration, refill, entry
       parity check
   * - Memory wrapper (x8)
     - ``sch_memory``
     - ``fakeregfile_64x64`` with the write mask tied to ones
   * - Window and picker (x16)
     - ``sch_window``
     - ``WINDOW_DEPTH`` entries in flip-flops, age order, wait counters,
       same-address block, row-hit compare, registered candidate
   * - Bank machine (x16)
     - ``sch_bank``
     - Bank state, open row, tRCD, tRAS, tRC, tRP, tWR and tRTP counters
   * - Arbiter
     - ``sch_arbiter``
     - One grant a cycle, rank-level counters, ACT-2, refresh, DFI encode and
       column report registers
   * - Quantum controller
     - ``sch_quantum``
     - Occupancy sums, GPU ID bitmaps, the GPU_PRO arithmetic in an iterative
       unit, phase split
   * - Register block
     - ``sch_registers``
     - ``cfg_clk`` registers, committed copy, commit and snapshot handshakes
   * - Shadow
     - ``sch_shadow``
     - ``sch_clk`` side of both handshakes, shadow configuration, status
       snapshot, activation and drain control
   * - Wrappers
     - ``sch_synchronizer``, ``sch_reset_sync``, ``sch_clock_gate``
     - Two-flop synchroniser, reset synchroniser with scan bypass, clock gate
       cell

The 64-bit queue entry holds row (18 bits), column (6), length (2), write (1),
source (1), QoS (4), ID (16) and write-buffer index (8) in bits 55:0, seven
odd parity bits over those bytes in 62:56, and in bit 63 the flag of a
descriptor that failed its parity check at the port (``entry_t`` in
``sch_pkg``). The bank is implied by the queue. A window entry adds a valid
bit, an urgent bit and an 8-bit wait counter.

Pipeline
--------

Idle-bank path, in edges from the transfer edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Place
   * - 0
     - descriptor in the port register
     - west edge
   * - 1
     - parity checked, address mapped, entry in the mapper register
     - west
   * - 2
     - enqueue: entry written into the bank's window (bypass) or queue
     - beside the bank's memory
   * - 3
     - window registers the ACT candidate
     - beside the memory
   * - 4
     - arbiter grants; bank machine and counters update
     - centroid of the bank machines
   * - 5
     - DFI and column report registers drive the outputs
     - east edge

That is 5 cycles against the bound of 7. The bypass is taken only when the
bank's queue is empty and no write into it is in flight, no refill of the bank
is in flight, no older entry for the bank waits anywhere in either port's
pipeline (port register, skid buffer or mapper register), and a window slot
is free, so a window always fills in arrival order. Each entry carries the
number of older entries still waiting in the other port, so the enqueue stage
knows when this holds. An entry that cannot be written this cycle holds its port, and every
later entry for its bank waits behind it.

Enqueue order: each mapper register carries the count of older entries in
the other port's pipeline. Entries for the same bank go in age order, one a cycle. Entries
for the two banks of one memory that both need its write port are served
round-robin. The losing port holds its mapper register, its port register and
skid buffer absorb the descriptors in flight, and its ready falls.

Refill path: a column or retire grant frees a slot at edge 0. At edge 1 the
bank's refill request has won its memory's read port and the read address is
registered beside the memory. At edge 2 the memory reads (data 218 ps after
``rclk``). At edge 3 the entry, checked for parity, is in the window. When both
banks of a memory request the read port in one cycle, the bank that has waited
longer goes first (alternating on a tie), and the other waits one cycle, which
gives the bound of 4. A word written at edge N is readable from edge N+1.

Issue loop: in each cycle every window ranks its entries against its bank's
registered state and counters, looking ahead to the grant edge, and registers
one candidate (``candidate_t``). The arbiter checks the 16 candidates against
the rank-level counters, ranks them, and at the next edge registers the grant,
updates the granted bank machine, the rank counters and the window (a column
or retire grant frees the entry's slot). A bank granted at an edge has its
candidate of that edge masked, since it was formed before the grant. The issue
loop (candidate registers, 16-way ranking, grant, update of the bank machines
and windows) is one cycle by design, and is the main critical path.

Window and picker
~~~~~~~~~~~~~~~~~

For each valid entry the window derives the next command from the bank state:
a column command on a hit of the open row, PRE on a miss, ACT on an idle bank,
nothing while the bank is activating, precharging or unknown. An entry is
*ready* when the bank counters allow that command at the grant edge. It is
*eligible* unless an older window entry overlaps it (same row, a shared
column). Entries from the queue are always younger than window entries, so the
window holds every older overlapping request.

Ranking, for eligible ready entries: aged first, then the running phase's
source, then a row hit, then the oldest (an age matrix). While any eligible
entry is aged, only the oldest aged entry is served. Ranking aged entries by
phase and only blocking row hits behind an aged PRE let two aged entries on
different rows trade PRE and ACT without end, which a unit simulation
showed. An entry with a parity error (its descriptor flag, or a failed check at refill)
gives a RETIRE candidate, which is always ready and ranks above every other
command of its bank.

Bank machine
~~~~~~~~~~~~

States: unknown, idle, activating (from ACT-1 to tRCD after ACT-2), active,
precharging (tRP after PRE). On activation or reset every bank is unknown with
its tRAS and tWR counters at their maximum; PREab makes them precharging,
REFab idle after tRFCab. Counters count down to zero and are loaded with the
committed value (plus ``BL32_EXTRA`` after a BL32 command).

Arbiter
~~~~~~~

Order within a cycle:

1. Refresh: PREab, then REFab, once due and legal. PREab also waits for a
   waiting ACT-2, which the issue model showed could otherwise be cut off.
2. The best column candidate that passes tCCD_S/L, tWTR_S/L, tRTW and the aged
   direction rule with its batches (no refresh due).
3. A waiting ACT-2. No column is granted at the edge after another, so ACT-2
   follows its ACT-1 within two cycles.
4. A retire.
5. The best PRE or ACT-1 candidate that passes tRRD, tFAW and tPPD (no
   refresh due, no ACT-2 waiting).

"Best" is by aged first, then, among candidates that are not aged, the phase
source, then round-robin from the bank after the last one granted. The age cap overrides the phase, so the phase
source does not rank aged candidates. Each bank offers one candidate, and its
window's pick does not know the bus direction. Round-robin works in two
steps: over the bank groups from the group after the last one granted, then
within that group from the bank after the group's own last grant. Both
pointers move at every bank grant of any class. The banks of one group pass
or fail the rank rules together, so a bank held back by tCCD_L is never
passed over while another bank of its group is taken. A single scan over the
16 banks, in bank order or with the groups interleaved, let a bank that
failed tCCD_L at each of its turns wait without end.

Aged batches
~~~~~~~~~~~~

The aged direction rule turns the bus round for aged requests in batches.
Outside a batch, while some bank's candidate is an aged column command of the
direction opposite to the last column command, no column command of the last
direction is granted, so the bus turns round for it. The turn is not latched:
it holds only while such a candidate is present. A column command granted
while it holds, aged or not, opens an *aged batch* in its direction. While a
batch is open, no column command of the other direction is granted. It stays
open while a column candidate of its direction, aged or not, is present, or
one of its column commands was granted at one of the last two edges, because
a bank shows its next candidate only three cycles after its grant. Every
column command granted while the batch is open counts, and the batch closes
after the column that opens it and ``AGED_BATCH`` (32) more, or at the first
edge at which none of its direction is offered. A batch that closes at an edge
no longer restricts that edge. Here "present" means the bank's registered
candidate at that edge, whether or not it passes the bus timing rules or
refresh is due. A reset closes the batch and sets the last direction to read.
During a refresh no column candidate is offered, so no batch outlasts one. The
batch state is an open flag, a direction, a 5-bit count and two bits of recent
grants.

A rule that turned the bus for every aged column of the other direction
collapsed under overload. With both ports valid every cycle and a third of the
requests writes, every window entry ages, since 64 entries served at one
column every two cycles stay 128 cycles in the window, which is the reset
``AGE_CAP``. The bus then turned for most columns (tRTW + tWTR_L = 32 cycles
for two columns, about 15 cycles a column if every column turns; the overload
test measured 10.5, with two turns in three columns), the windows emptied
more slowly, and the rate stayed there while the load lasted. A batch that closed when no
*aged* column of its direction was left would leave the rate to the age cap,
since with a larger cap fewer columns are aged when the batch forms.

Overload rate. A turn from read to write costs tRTW less the usual 2-cycle
column gap, and a turn back costs tWTR_L less 2. At the reset values (tRTW 16,
tWTR_L 26) that is 14 and 24 cycles. Two batches of ``r`` and ``w`` BL16
columns ``tCCD_S`` apart then take ``2(r + w) + 38`` cycles, or
``2 + 38 / (r + w)`` cycles a column. Under overload the read batch runs to
its cap of 33 columns, and since a third of the columns served are writes,
``w`` is about ``r / 2``: at ``r`` = 33 and ``w`` = 16.5 that is 2.77 cycles
a column. While the read batch fills to its cap the rate is at most
``2 + 38 / 34`` = 3.12 cycles a column for any ``w`` of 1 or more, and does
not depend on ``AGE_CAP``. Refresh comes every 3,113 cycles at most (tREFI
3,033 from the last REFab, then tWR with ``BL32_EXTRA``, tRPab and one cycle),
and no column is issued for about 400 of them (tWR with ``BL32_EXTRA``, tRPab,
tRFCab and the ACT, ACT-2 and tRCD that reopen a row), which makes 3.58 cycles
a column over a long run. The peak rate without aged requests (2.0 cycles a
column) does not depend on the rule. With the 6400 table of releases 1.x
(turns of 10 and 18 cycles, a stall of 285) the same steps give 2.57, 2.82
and 3.11.

Wait bound. Take an aged request ``q`` that is the oldest aged request of its
bank and a row hit, so that its bank offers it as a column candidate, with
reset timing values and BL32 columns (at most 8 cycles apart). In the worst
case ``q`` ages just after the pointer has passed its bank in a batch of its
own direction that holds 18 columns or more. That batch reaches its cap after
15 more columns (120 cycles), the bus turns to the column that opens a batch
of the other direction (30 cycles at most, tWTR_L with ``BL32_EXTRA``), that
batch runs 32 more columns to its cap (256 cycles), and the bus turns back
(30 cycles). One refresh can fall inside that time, which costs about 520
cycles: 378 for PREab, REFab and tRFCab, then up to 15 ACT-1 commands come
before ``q``'s, at least 7 and at most 8 cycles apart (tRRD counts from
ACT-2), with tRCD after its own.
In its own batch ``q`` is granted before the pointer passes its bank again,
after at most 15 columns of other banks (120 cycles). So an aged column
request waits at most about 1,080 cycles at reset values. Each of the at most
three older aged requests of its bank adds as much again, and a row miss adds
its PRE and ACT once. An urgent aged request (``URGENT_AGE_CAP`` below
``AGE_CAP``) that overlaps an older entry that has not aged is not eligible
until that entry is served or ages, which adds up to
``AGE_CAP - URGENT_AGE_CAP`` (96) cycles.

From acceptance, a request under overload waits for at most the 35 older
requests of its bank (32 in the queue and 4 in the window, less itself). With
one column in 16 for each bank at 3.58 cycles a column that is 2,005 cycles.
A bank that waits for the other direction adds one batch pair (316 cycles)
and one refresh (520 cycles), which gives 2,841 cycles. The overload test
holds the sustained rate to 3.15 cycles a column between refreshes (3.62 over
a run with refresh) and the longest wait from acceptance to the column
command to 2,900 cycles, each a little above the figure derived here.
Releases 1.x held 2.85, 3.14 and 2,200 cycles at their reset values, and
measured 2.601 cycles a column and a longest wait of 2,077.

Quantum controller
~~~~~~~~~~~~~~~~~~

Two held-request counters (CPU and GPU, up to 576 each) change at enqueue and
at column or retire grants, and are summed each cycle of the counting window
into 27-bit accumulators. Accepted GPU IDs set a bit of the current 256-bit
bitmap; the controller keeps the current bitmap and the three before it, and
one more while the counts are taken. At the close of a counting window (64
cycles before the quantum ends) it counts the bits 16 at a time, runs two
restoring divisions and a shift-and-add product, and has the split ready
before the boundary, so no path needs an exception. The arithmetic is in
:doc:`interface`.

Registers and crossings
~~~~~~~~~~~~~~~~~~~~~~~

The ``cfg_clk`` domain holds the software registers, a transfer register and
the committed copy. The access type, register number and write data of the
register port are registered at the edge that samples ``reg_req``, and every
decode starts from those registers. A commit loads the transfer register and
raises a level request; the ``sch_clk`` side loads the shadow copy (or refuses
it), and raises its acknowledge with an "accepted" flag held stable while it
is high; the ``cfg_clk`` side then updates the committed copy and drops the
request, and the ``sch_clk`` side drops its acknowledge. After its own reset the ``sch_clk`` side
raises a fetch level, and the ``cfg_clk`` side answers with a transfer of the
committed copy. The snapshot runs the other way without pause: the ``sch_clk``
side holds the shadow copy and status in a snapshot register while its
request is high. Every request and acknowledge crosses through a two-flop
synchroniser, and the data buses are held stable while sampled, so each bus
is a qualified crossing. Each side follows the other's level after its own
reset, which keeps the handshakes consistent when either side is reset
mid-transfer.

A reset of ``sch_clk`` alone can be shorter than a ``cfg_clk`` cycle. The
``cfg_clk`` side may then never see the ``sch_clk`` levels fall, and its
synchronisers can show an acknowledge or a snapshot request from before the
reset for up to three of its edges, at which it samples ``commit_accepted`` or
the snapshot register. The ``sch_clk`` side therefore changes neither of them
after a reset until the ``cfg_clk`` side has answered a restart request:

- ``commit_accepted`` has no reset, so the reset itself does not change it.
- ``restart_req`` rises only while the ``sch_clk`` side sees ``restart_ack``
  low, and falls when it sees it high. The settled ``cfg_clk`` side returns
  ``restart_req`` through its synchroniser as ``restart_ack``. The
  ``sch_clk`` side acknowledges no transfer and loads no snapshot after a
  reset before it has seen ``restart_ack`` high under a request raised in
  that reset or after it, and then drops ``restart_req``.
- ``restart_req`` has no reset either. A request that a reset cut short could
  still reach ``restart_ack`` two or three ``cfg_clk`` edges later, after the
  next request had been raised, and be taken for its answer. The
  synchroniser of ``restart_ack`` has no reset, so the ``sch_clk`` side
  follows the answer through its own reset, and from the reset's second edge
  on ``restart_req`` rises once ``restart_ack`` is seen low. A request that
  the ``cfg_clk`` side can answer thus stays up until its own answer is
  seen. The request never rises at the reset's first edge, where the other
  ``sch_clk`` levels fall to their reset values, and while it is up they
  stay there. The answer therefore comes from a synchroniser sample taken
  after the last reset began, at which every other synchroniser on the
  ``cfg_clk`` side also sampled levels from after it. A reset that outlasts
  the exchange leaves it answered at release.
- The exchange is skipped, and a request that is up is dropped unanswered,
  when the settled ``sch_clk`` side sees ``cfg_running`` low. ``cfg_running``
  is 0 in a ``cfg_clk`` reset and rises at the first edge after release, one
  edge before the first synchroniser samples that the ``cfg_clk`` side acts
  on. Seen low, it rose at most three ``sch_clk`` cycles earlier, so those
  samples come at least 7 ns after the request falls and follow the
  ``sch_clk`` reset, and the request is never answered. When both resets
  end together the first snapshot is then taken without waiting.
- ``restart_ack`` is 0 from the first ``cfg_clk`` edge in its reset, so
  ``restart_req`` has a known value after a power-up in which both resets
  start together, whichever ends first, once the ``sch_clk`` side has seen
  that 0 in its reset. If ``sch_rst_n`` ends before ``cfg_clk``'s first edge
  or within two ``sch_clk`` cycles after it, the request can keep its
  unknown power-up value until the ``sch_clk`` side sees ``cfg_running`` low
  and drops it, at most six ``sch_clk`` cycles after the later of the two.

The fetch request carries no bus. The ``cfg_clk`` side answers it with a
transfer of its own committed copy, which the ``sch_clk`` side acknowledges
only after the exchange, so a fetch level seen from before a reset at most
starts that transfer early.

The snapshot register can still load at the edge at which a reset takes
effect, on an enable decided before it. That load leaves the request low, and
the ``cfg_clk`` side had already seen it low, so nothing samples it.

The exchange ends at most 58 ns after the release of ``sch_rst_n``: about
5 ns after it when the reset outlasted the exchange, within three
``cfg_clk`` cycles when the reset started 45 ns or more after the last
exchange ended, and later when it started while that exchange's answer was
still high, whose fall the next request waits for. The fetch after the reset
is acknowledged after it, and until the first snapshot after it is captured
the status registers show the one from before the reset. The crossing test
(``make crossing-reset``) resets ``sch_clk`` at swept offsets across commit
acknowledges and the snapshot loop, in chains of resets during and after the
exchange, and within and just after a reset of ``cfg_clk``, and checks every
sample of the three buses against its qualifier.

The transfer register (``cfg_clk`` to ``sch_clk``) has no reset. It is written
only once the ``cfg_clk`` side has settled, three of its cycles after a reset
of its own, while the ``sch_clk`` side sees a dropped request within two of
its cycles, so the shadow copy never loads a transfer register that is
changing. That rests on the ratio of the two clocks.

Clocks and resets
-----------------

- ``sch_clk``, 0.9375 ns, runs everything but the register block; ``cfg_clk``,
  10 ns, asynchronous. In ``shift`` and ``capture`` both run at 10 ns from
  the same ports, with ``scan_mode`` = 1 and ``scan_en`` 1 or 0.
- Each reset has a synchroniser of two flip-flops with asynchronous assert and
  synchronous release. Every other flip-flop has a synchronous reset, because
  ASAP7 has no scan flip-flop with an asynchronous one. In the test modes
  ``scan_mode`` selects the raw ports.
- The scan bypass in ``sch_reset_sync`` is a kit AND-OR cell
  (``AO21x1_ASAP7_75t_L``) that gives the last stage OR the raw port qualified
  by ``scan_mode``. Because the clear holds the last stage low while the port
  is low, the output follows the port in the test modes. In functional mode
  the port reaches only the clear of the two flip-flops.
- ``*_req_ready``, ``dfi_cs_p0``, ``dfi_address_p0`` and ``col_valid`` are
  ANDed after their registers with the synchronised ``sch_clk`` reset,
  ``reg_ack`` with the ``cfg_clk`` one. From release 2.0 the ``sch_clk`` gates
  take their reset from an output stage of the synchroniser, one flip-flop for
  the west outputs and one for the east outputs, placed by the pins, with the
  same asynchronous clear and a bypass cell each. An output stage releases one
  cycle after the synchroniser, while the registers that it gates still hold
  their reset values, so nothing changes at the ports. In release 1.2 the
  release path from the synchroniser in the middle of the block to the DFI
  pins took 540 ps at SS from the clock pin, which the 0.9375 ns period does
  not leave.
- Crossings are bounded by ``set_max_delay`` of one ``sch_clk`` period with
  ``-ignore_clock_latency``, which keeps the synchroniser's settling time and
  the qualified buses' skew inside one fast-clock cycle. The bound covers every
  endpoint of the other clock, clock gate enables included. At 1.25 ns the
  10 ns ``cfg_clk`` edges fell on ``sch_clk`` edges, so a gate enable that the
  bound missed was still timed over a whole period. At 0.9375 ns the nearest
  edges are 312.5 ps apart, which showed the gap.
- Clock gates (a kit ICG behind ``sch_clock_gate``, test enable on
  ``scan_en``) on window entries, each window's order and overlap tables,
  each bank's open row, refill staging, bitmaps and register groups, and on
  each memory's read and write clocks (below).

Memory clock gates
~~~~~~~~~~~~~~~~~~

The memory's Liberty view charges 1.345 pJ for every edge on each of its two
clock pins, whether or not the port is enabled. With ``rclk`` and ``wclk`` on
the free-running clock that is 2 pins x 2 edges x 1.345 pJ x 800 MHz =
4.30 mW a memory, 34.4 mW for the eight, or 61 % of release 1.0's 56.2 mW.
The ports are used on a small share of cycles, so each clock pin is gated by
its own port enable.

``sch_memory`` holds two ``sch_clock_gate`` instances, ``u_write_gate`` with
``write_enable`` on ``wclk`` and ``u_read_gate`` with ``read_enable`` on
``rclk``, both with ``scan_en`` as test enable. Each gate drives its memory
pin and nothing else. ``wen_in`` and ``ren_in`` stay driven by the same
enables. The access pipeline does not change:

- ``read_enable`` is the queue's ``read_valid`` flip-flop, set at edge N when
  a bank won the read port in the cycle before; the gate passes edge N+1, at
  which the memory reads ``read_address`` (refill edge 2 above). The read
  address register is clocked by the queue's refill staging gate, whose
  enable is the read-port request of the cycle before edge N, so it loads at
  edge N as in release 1.0. The memory gates clock only the memory.
- ``write_enable`` is the enqueue stage's ``write_valid`` for the memory,
  decoded in the cycle of the write from the mapper registers and the bank
  state. It is the latest signal into the memory (about 910 ps at SS in
  release 1.0, 415 ps of slack against the memory's 50 ps setup).
- The gate's latch is open while its clock is low, so the enable must settle
  before the rising edge at the gate, less the gate's setup. Enables that
  change after the edge are held off by the closed latch until the next low
  phase.
- Back-to-back accesses keep the gate open and the memory sees every edge, as
  before. The first access after idle is a single pulse at the edge that
  ends the enabled cycle.
- A reset of ``sch_clk`` clears the enables at its first edge, and the
  memories are not clocked after that. The edge at which the reset takes
  effect can still carry an access decoded before it, which is harmless,
  since the queue pointers and counts restart at 0. A reset of ``cfg_clk``
  does not reach the gates.
- In ``shift`` the test enable opens both gates, so the memories see the shift
  clock as in release 1.0 and the test modes time them the same way. In
  ``capture`` the gates follow the functional enables. The memories are
  black boxes to test in both modes.

Queue room. The count of a bank's queue falls at the read-port grant, but the
head word is read at the next edge. Release 1.0 took a write into a queue of
31 entries in that cycle, and with the queue full before the grant the write
went to the word under read at the same edge. Both pins then had one clock
buffer, and the memory model returned the old word. With two gates the two
edges are some picoseconds apart in either order, and the memory's result
is not stated. A queue is therefore full at 32 entries, and also at 31 while
its head read is in flight, so that no word is read and written at one edge.
The memory model returns such a read inverted, so that its parity fails.

At the sustained rate every accepted entry is written once and read once, at
most one column every two cycles over eight memories, so each port is enabled
on at most 1/16 of the cycles. The memory clock pins then cost at most
(2/16) x 2 x 1.345 pJ x 800 MHz = 0.27 mW a memory, 2.15 mW for the eight,
and the block about 24 mW. The measured access rates and the expected figure
are in the power record of release 1.1. The gates' place and their clock are
described in :doc:`floorplan` (Clock tree).

Test
----

Full scan, with mux-D flip-flops swapped in after the floorplan and stitched
by location after global placement: 16 chains of balanced length, split
between ``sch_clk`` and ``cfg_clk`` by the counted netlist, no chain crossing
domains and none ending on a synchroniser's first stage. The four reset
synchroniser flip-flops and, from release 2.0, the two output stages of the
``sch_clk`` synchroniser are not scanned. ``scan_en`` gets a buffer tree.

Floorplan
---------

The 8 memories (8.36 x 28 um each, pins on one edge on M4, read data near the
bottom) stand in two rows of four, flush with the north and south core edges.
The north row is R0 or MY and the south row MX or R180, so every data pin faces
the corridor between the rows. The corridor holds the flow from west to east:
ingress and mappers at the west edge, each memory's two windows, pickers and
bank machines beside it, the arbiter at the centroid of the bank machines, the
quantum controller beside it, and the DFI and column registers at the east
edge. The register block sits under a wider gap in the middle of the north
row, where the register port's pins are. Request pins are on the west edge,
DFI and column report pins on the east edge, the register port, ``cfg_clk``
and ``cfg_rst_n`` on the north edge, and ``sch_clk``, ``sch_rst_n`` and scan on
the south edge.

The core is sized from the first synthesis at 52% utilisation (cells and
memories), 1.4:1 wide, and grows to about 60% with scan, the clock tree and
repair. The derivation and the frozen outline are in :doc:`floorplan`.

Power: M1 and M2 rails, M5 and M6 straps, M7 straps for the via stacks, and an
M8/M9 mesh that carries the supply pins. The memories join the grid by M5
straps over their M4 rails. Signals route on M1 to M7. Static IR drop is
judged at 2% a rail with 1.5 mW for each memory, of which the block is given
the whole, since it is the only level.

Timing budgets
--------------

The period is 937.5 ps, with 40 ps setup and 10 ps hold uncertainty and 5%
OCV, at SS (0.63 V, 100 C); hold is also checked at SS, TT and FF. The same
netlist serves a 6400 channel at 1,250 ps with 312.5 ps more on every
``sch_clk`` path. The port budgets outside the block stay in nanoseconds, so
the inside share shrinks by 312.5 ps.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside
     - Inside the block
   * - Request inputs
     - 500 ps
     - 437.5 ps, straight into the port registers
   * - ``*_req_ready``
     - 500 ps
     - 437.5 ps, from a register at the west edge
   * - ``dfi_*``
     - 625 ps
     - 312.5 ps, from registers at the east edge
   * - ``col_*``
     - 550 ps
     - 387.5 ps, from registers at the east edge
   * - Register port
     - 4 ns each way
     - 6 ns of the 10 ns ``cfg_clk`` period

Memory inputs need 50 ps of setup and hold at every corner, and their read
data leaves 218 ps after ``rclk``; their only view is typical, so sign-off
derates it by 10%.

Verification
------------

The reference model and the testbench are written from :doc:`interface`. The
ordering rules and the issue pipeline are model-checked in two Murphi models
(:doc:`models`). The self-checking testbench has at most 12 runs, each with a
DRAM timing checker in bank-group mode; the runs are listed in
:doc:`verification`.

Release 2.0
-----------

Release 2.0 serves LPDDR5X-8533 at ``sch_clk`` = 0.9375 ns and LPDDR5-6400 at
1.25 ns with one netlist, on release 1.0's outline, ports, pins and pin order.
Its function differs from release 1.2.1 in the timing fields, their reset
values and the identification register (:doc:`interface`), and in five
changes inside the block that leave every cycle at the ports as it was:

- **Wider timing rules.** tRC grows to 7 bits and tREFI to 13, with the bank
  machine's tRC counter, the arbiter's refresh timer, its load value and its
  zero test. The reset values are those of the interface's timing table.
- **Output reset stages.** Described under `Clocks and resets`_. The stage
  flip-flops have the asynchronous clear of the synchroniser and stay out of
  the scan chains, so the block has six such flip-flops instead of four.
- **Registered rank rules.** The issue loop reads each rank-level counter
  (``read_count`` and ``write_count`` of each bank group, tRRD, tFAW, tPPD,
  tRPab, tRFCab and the refresh timer) through a zero test. Each test moves in
  front of a flip-flop: the flag is computed from the same registered grant
  and counter values as the counter's next value and loaded at the same edge,
  so it equals the old test in every cycle, and the ranking starts from a
  flip-flop. The terms that follow the last grant (``column_last``,
  ``act2_valid``, ``preab_valid`` and the like) stay after the flip-flop.
- **Precomputed sums.** Every rule that ``BL32_EXTRA`` lengthens (tCCD_S,
  tCCD_L, tRTW, tWTR_S, tWTR_L, tWR and tRTP) is added to ``BL32_EXTRA`` in the
  shadow copy, loaded from the same transfer at the same edge as the rule
  itself, and reset to the sum of the reset values. Each sum and every counter
  that loads one is 7 bits wide, since a rule and ``BL32_EXTRA`` of 63 each
  give 126. The arbiter and the bank machines then select a rule or its sum
  after a BL32 command instead of adding in the cycle after the grant.
- **Request port registers.** The descriptor and its older-entry count load
  at every edge at which ``ready`` is 1, not only at a transfer. The
  descriptor's 72 bits then take the input pins straight to their D pins, and
  ``valid`` drives only the port's valid flip-flop and the handshake logic.
  A descriptor loaded without a transfer is never read, since the port's
  valid flip-flop is 0. With release 1.2's arrival at SS, the request inputs
  would keep 0.5 ps of setup at 0.9375 ns.

The trial that chose them ran the release 1.2.1 RTL through synthesis and
placement at 0.9375 ns (``runs/trial-01.rst``).

Closure plan
~~~~~~~~~~~~

The release 2.0 RTL meets 0.9375 ns on release 1.2's floorplan, with
+46.7 ps of setup at SS, +9.0 ps of hold at FF and 25.22 mW at TT in the
release run (``runs/release-2.0.rst``). Closure kept the clock tree of
BUFx12 from the south-edge root with its skew bound, since the worst paths
start and end on leaves of the same depth, and kept the floorplan. The
paths, the hold buffers and the spares' tie nets are described in
:doc:`floorplan` (Closure for release 2.0).

Threshold voltages are used as follows, within the limit of 28 % SLVT
instances:

- Synthesis maps to LVT alone. Flip-flops, clock gates and clock buffers are
  LVT as built.
- Timing repair may swap any cell to SLVT, flip-flops included. Placement
  repair reached 7.34 % in the trial, and the repair after the tree brought
  the share back to 1.74 % (1.71 % routed, 867 of 50,693 instances). The
  release layout has 1.52 % (756 of 49,774 with the spares).
- Every run reports the share (``scripts/check_slvt_share.tcl``, in CI on
  the placed design). A share above 10 % at any stage is read as a sign of
  a path that the RTL should shorten, not spent.

At TT an SLVT cell of the trial leaks about 7.4 nW against 0.82 nW for an
LVT cell (``make leakage``: 0.0064 mW for 867 SLVT and 0.0409 mW for 49,818
LVT cells). At the 28 % limit the cells would leak about 0.1 mW more, which
is small against the 4.6 mW that the trial leaves under 30 mW. On the
release layout the SLVT cells leak 0.0054 mW and the LVT cells 0.0401 mW.

The 6400 grade at 1.25 ns
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 is constrained and closed at 0.9375 ns only. We take that to
cover the same netlist at 1.25 ns for the reasons below. The bench figures
are from the twelve runs at both periods at commit 7101af1 (run record
"Bench at both grades"), the power figures from trial 03.

- Setup. Every ``sch_clk`` path gains 312.5 ps, and the port budgets outside
  the block stay in nanoseconds (`Timing budgets`_), so setup at 0.9375 ns
  covers 1.25 ns, clock gate enables and memory inputs included.
- Hold does not depend on the period, since launch and capture are the same
  edge. The ports' minimum delays are 0 ns, and the crossings have no hold
  check.
- Exceptions. The constraints hold no multicycle path, and every bound in
  them is a time: one ``sch_clk`` period of 937.5 ps on the crossings in all
  three modes, 1,000 ps and 6,000 ps from the reset ports (the interface's
  1 ns and 6 ns of assertion before an edge), and 10 ns in the test modes.
  Settling and skew within one cycle need 1,250 ps at 1.25 ns, so the
  crossing bound is the tighter one. The setup false path from ``scan_en``
  in the layout's copy rests on the shift mode at 10 ns, which is the same
  on both grades. No exception rests on the period.
- Power and IR drop. The workload runs the same cycles at both periods, so
  dynamic power falls by a quarter. Of trial 03's 25.40 mW at TT, the
  cells' 10.33 mW would become about 7.8 mW, with the memories kept at their
  stated 1.5 mW each, so about 22.8 mW in all (an estimate, not run). Static
  IR drop falls with the current, so the 0.61 % and 0.68 % of trial 03 bound
  it.

Timing sign-off does not cover what the block counts in cycles, since the
same count lasts a third longer at 1.25 ns:

- tREFI is a longest time. The 8533 table's 4,073 cycles last 5.09 us at
  1.25 ns. At that period the refresh run held nine intervals of that table
  (37,300 cycles) to nine times 3.9 us (28,080 cycles) and failed, as it must
  (run record "Bench at both grades", The refresh failure). A 6400 channel
  programs its own table (tREFI 3,051) or keeps the reset value (3,033).
  The reset values gave 27,938 cycles in the same run, and sign-off's bench
  at 0.9375 ns already holds them to the 1.25 ns bound in cycles.
- The 6400 table's 3,051 plus its longest wait of 69 cycles is 3,120 cycles,
  which is exactly 3.9 us. Only the checker's bound on each interval in
  ``random`` holds it; no run measures its span under BL32 writes.
- Every least-distance rule of the reset values is at least as long in cycles
  as the 6400 one, so they break no rule at 1.25 ns (tRFCab 299 cycles is
  374 ns against 280 ns). The activation floor of 512 cycles is 640 ns.
- The latency bounds (7 and 4 cycles), the overload bounds (3.15 and 3.62
  cycles a column, a wait of 2,900 cycles) and the aged waits are stated and
  measured in cycles. At 1.25 ns the bench gave the same latencies and
  overload figures within 1 %, with the reset values. In time the longest
  wait is then 3.6 us instead of 2.7 us. Overload with the 6400 table was not
  run.
- The register port's handshakes take ``sch_clk`` cycles on the scheduler
  side, so the first acknowledge after a reset, BUSY and the snapshot age
  depend in part on the period. ``cfg_reset``, ``registers`` and
  ``sch_reset`` check the acknowledge edges exactly, and gave the same edges
  at 1.25 ns, on the RTL only.
- A quantum of 4,096 cycles lasts 5.12 us at 1.25 ns, against 3.84 us.

Not run at 1.25 ns: sign-off, static timing, power, IR drop and the
gate-level runs.


RTL freeze
----------

The RTL is frozen at commit 5e54e51, with ``WINDOW_DEPTH`` = 4. The frozen
netlist has 43,943 cells and 10,726 flip-flops, with 6,606 um2 of cells and
1,873 um2 of memory outlines. At 52% starting utilisation that gives a core
of 151.092 x 108.000 um (16,318 um2, 1.40:1) in a die of 153.252 x
110.160 um (16,882 um2). From here on an RTL change needs a reason
from a report, a review or a failing test.

After sign-off, a closure review of the verification results found the
column rate falling under overload (10.5 cycles a column in the overload test,
about 15 by the first estimate). For that review the arbiter changed after the
freeze, at commits d3ee189 and ef5d7be: aged batches, the aged ranking and a
round-robin over the bank groups and then the banks (DR-23 to DR-28 in
:doc:`design_review`), with ``status_t`` moved into ``sch_pkg``. The netlist
has 43,843 cells (44,268 with the first form of the round-robin) and 10,735
flip-flops, and the outline stays the frozen one.

For release 1.1 the RTL changed again, for power: the memory clock gates in
``sch_memory``, the queue room rule in ``sch_queue`` (DR-29 to DR-34 in
:doc:`design_review`), and clock gates on the open row in ``sch_bank`` and on
the order tables in ``sch_window``, which load on 0.02 % and 2.5 % of the
workload's cycles. The netlist has 45,013 cells and 10,735 flip-flops. The ports, the pin order and the outline stay those of
release 1.0, and sign-off compares them with release 1.0's layout.
