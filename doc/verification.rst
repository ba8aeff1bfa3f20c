Verification
============

The block is verified by one self-checking testbench, ``lyrebird_sch_tb``,
written from :doc:`interface` alone. It drives both request ports and the
register port, and watches every output in every cycle. A second bench of
the same top, ``tests/rotation_groups_tb.sv``, holds each bank in turn to
check the round-robin within every bank group, and runs beside it in
sign-off's coverage and mutant checks (`After release 3.2`_). Three parts
do the checking:

- ``tb/sch_model_pkg.sv`` is the reference model: register images and reset
  values, the descriptor and its parity, the address map, the DFI command
  decode and the phase-split arithmetic.
- ``tb/dram_checker.sv`` decodes every cycle of ``dfi_*`` with the command
  encoding table and checks the DRAM timing table in bank-group mode, with
  the bank state of all 16 banks.
- The scoreboard in ``tb/lyrebird_sch_tb.sv`` records every accepted
  descriptor and matches every report on ``col_*`` against it.

A run passes when its last line is ``BENCH PASS`` and no line says
``BENCH FAIL``. A watchdog ends a run after 400 us, and every wait in the bench
has its own limit, so a hang fails. ``make bench`` builds the bench once in
Verilator and runs all twelve runs; ``make bench-four-state`` runs them in the
four-state simulator (see ``tools/``). The plus argument ``+trace`` prints
every DRAM command with its bank, row and report. A run can chain tests with
``+`` (``+test=latency+parity``), each from its own reset of both domains, so
that sixteen tests fit in the twelve runs that sign-off allows.

``tb/refill_probe.sv`` is bound into each ``sch_queue`` by ``make bench`` and
``make bench-four-state``, which pass ``+refill_probe``. Sign-off builds the
bench without it, since the bench may not look inside the design there, and
the run then says that the refill check did not run. With ``+refill_probe``
and fewer than eight probes the run fails.

Clocks and resets
-----------------

``sch_clk`` runs at the period given by ``+period_ns`` (0.9375 ns, the
LPDDR5X-8533 command clock, also the bench's default). ``cfg_clk``
runs at 10.006 ns from a 3.37 ns offset, so its edges drift through every
phase of ``sch_clk``. Both resets are asserted just after time 0, so that
their asynchronous assert acts before the first edge; outputs are judged from
there on, also from a random start.

Checks in every run
-------------------

DRAM checker:

- Every cycle decodes to a command of the encoding table or a deselect, and
  ``dfi_address_p0`` is 0 whenever ``dfi_cs_p0`` is 0.
- tRCD, tRAS, tRC, tRP, tRPab, tRFCab, tWR, tRTP, tRRD, tFAW, tPPD, tCCD_L,
  tCCD_S, tWTR_L, tWTR_S and tRTW, as least distances between issue edges,
  with ``BL32_EXTRA`` added after a BL32 command.
- ACT-2 follows its ACT-1 after one or two cycles, with nothing but a column
  command between them. Two commands to one bank are at least 3 cycles
  apart.
- A column command goes only to an open bank, ACT-1 only to an idle one, and
  REFab only when every bank is precharged.
- After activation, and after a reset of ``sch_clk``, the first command is
  PREab, no earlier than 511 cycles, and the first REFab comes no earlier
  than 512 cycles. We take the activation floor as the edge at which the
  enabling commit was requested, or at which ``sch_rst_n`` was released,
  since activation cannot come sooner.
- A PREab is followed by REFab or by another PREab, never by another
  command.
- While refresh is on, consecutive REFab commands are at most
  ``tREFI + max(tRAS, tWR, tRTP) + BL32_EXTRA + tRPab + 8`` cycles apart.
- They are also at least ``tREFI - max(tRAS, tWR, tRTP) - BL32_EXTRA - 8``
  cycles apart. Refresh falls due every tREFI cycles and REFab follows it
  after at least tRPab and at most the delay that the upper bound allows, so
  two REFab commands can come closer than tREFI only by the difference. The
  floor is checked from the second REFab after the refresh is armed or the
  timings change, since the interval before it may still run on the old
  value. It is what catches a tREFI that loses its top bit.
- Once the scheduler reports ``STATUS.IDLE`` after a disable, no command at
  all is issued.

Scoreboard:

- Each accepted descriptor is mapped with the committed address map. Every
  column report must match an outstanding request in source, bank, the row
  open in that bank, column, direction, length, ID, write-buffer index and
  QoS, and the command on ``dfi_*`` in the same cycle must carry the same
  bank, direction and burst length.
- Overlapping requests (same bank and row, a shared column) must reach the
  DRAM in acceptance order, with the CPU descriptor older when both ports
  transfer at one edge.
- A request with a parity error is retired with ``col_error`` = 1 in a cycle
  with ``dfi_cs_p0`` = 0, and causes no DRAM command.
- At the end of a run every accepted request has been reported exactly once.
  A reset of ``sch_clk`` drops the requests held at that moment.

Command pace, where a run asks for it:

- With the requests already in the window and one bank in use, every
  command of that bank after its first comes exactly when the latest of its
  rules allows it: 3 cycles after the bank's last command, tRCD after ACT-2
  for a column command, tRAS, tWR or tRTP (with ``BL32_EXTRA``) for PRE,
  and tRC, tRRD and tRP for ACT-1. A rule of 0 or 1 counts as 2. After a
  refresh, the command may wait until tRFCab after REFab, because the moment
  the refresh fell due is not seen at the ports. The checker holds the
  lower bounds, so together the rules are kept exactly.

Port checks:

- ``*_req_ready``, ``dfi_cs_p0`` and ``col_valid`` fall as ``sch_rst_n``
  asserts and stay low in reset; ``reg_ack`` falls as ``cfg_rst_n`` asserts.
- ``reg_ack`` rises at the second ``cfg_clk`` edge after the edge that first
  sees ``reg_req``. After every release of ``cfg_rst_n`` a read presented in
  the first cycle must be acknowledged exactly at the first edge of the
  register port's table (14, or 8 with the scheduler in reset), and after
  five releases of ``sch_rst_n`` in ``test=sch_reset`` at the third edge.

Refill probe, inside each queue memory:

- Every refill reaches the window at most 4 cycles after the edge at which
  the freed slot was owed a refill, and exactly 2 edges after the read port
  was granted to it. A grant with no refill owed, or an owed refill that
  vanishes without a grant, also fails.
- Each run prints ``refill_count``, ``refill_worst_cycles`` and
  ``refill_port_conflicts`` (cycles in which both banks of one memory asked
  for the read port).
- No ready is high while the scheduler is known to be disabled.
- No control output is unknown after reset (four-state simulator).

Runs
----

The design review findings are those of :doc:`design_review`.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - What it does and checks
     - Rule or finding
   * - ``test=workload``
     - The LPDDR5X-8533 table in full, refresh on at tREFI 4,073. Row hits
       over all 16 banks and four groups, reads, BL16, 2,600 requests.
       Measures 1,400 column intervals after 100 columns of warm-up, in a
       window that starts after the activation refresh and ends before the
       next refresh can fall due, and prints ``cycles_per_column``, which
       must be 2.0 or less. A refresh inside the window fails the run, and
       every bank must have at least 1/32 of the columns. It also prints
       ``cycles_per_column_with_refresh`` over the whole stream, with no
       bound.
     - Sustained rate; activity for power
   * - ``test=overload``
     - Both ports offer a request in every cycle: row hits over all 16
       banks with 6% row misses, a third writes, all QoS values, BL16, age
       caps and timings at reset. After 2,000 cycles it measures cycles per
       column over 6,000 cycles with refresh off (bound 3.15), then over
       three refresh intervals at the reset ``tREFI`` (bound 3.62), and after
       a fresh start with ``AGE_CAP`` 255 over 6,000 cycles (bound 3.15). It
       prints the bus turns per column and the longest run of each
       direction, and fails when a port misses an offer or when any request
       waits more than 2,900 cycles from transfer to column. The bounds are
       the specification's (Aged batches), which derives the wait from the 35
       older requests a bank can hold at 3.58 cycles a column, plus one batch
       pair and one refresh.
     - DR-23, DR-27, DR-28
   * - ``test=latency+parity``
     - The LPDDR5X-8533 table in full, refresh on at tREFI 4,073. First the
       workload's rate window (``latency_cycles_per_column``, 2.0 or less).
       Then, for every bank, one request to the idle bank (ACT-1 edge minus
       transfer edge), then three row misses and a fifth request that is
       refilled from the queue while tRAS holds the misses back. Each case
       starts with its bank idle and far enough from the next refresh, and is
       repeated if a PREab falls inside it anyway. The idle-bank latency must
       be exactly 5 on every bank and the refill latency exactly 3 (or tCCD_L
       - 2 if that is larger), the specification's figures. The same case then
       runs on both banks of each memory at once, with tCCD_L, tCCD_S and tRRD
       at 1, each memory's requests from one port and the ports alternating
       by memory. Then 750 requests to each memory in bursts of twelve, the
       CPU's to bank 2m and the GPU's to 2m+1, 70% with parity errors, whose
       retires two cycles apart let both banks ask for the read port
       together. Prints ``idle_bank_latency_cycles`` and
       ``refill_latency_cycles``, the worst over the port cases, and fails
       above 7 or 4. At least one refresh interval must be held to the
       floor. The parity test below follows from its own reset.
     - Latency and rate at LPDDR5X-8533
   * - ``test=random``
     - Random traffic from both ports for 9,000 cycles: four rows and eight
       columns a bank, both directions, all QoS values, 2% parity errors, 10%
       of requests repeated at the same place from the other port. The
       LPDDR5-6400 table in full (tREFI 3,051) with ``AGE_CAP`` 90. Checks
       ``DESC_ERRORS`` against the count. Then, from a reset of both
       domains, the same with 40% BL32 (length fields 1 to 3), bank XOR,
       another address map (columns from bit 4, banks from 16, rows from 20),
       every timing setting above its reset value (tRC 72, beyond the old
       6-bit field) and refresh every 1,500 cycles.
       ``+seed=1`` or ``+seed=2`` runs one mix alone.
     - Ordering; address map; BL32 ranges; DR-02, DR-07, DR-12
   * - ``test=sch_reset``
     - Under random traffic: reset 0.3 ns after an edge with a transfer
       offered; reset with the clock stopped; reset between ACT-1 and ACT-2;
       a status read during reset (``SCH_IN_RESET``); reset during a commit;
       a three-cycle reset. Descriptors stay offered through each reset, so
       the first transfer after release is checked, and five of the releases
       come with a read of ``ID`` presented in the first cycle after them,
       which must return 0x0000_1320. ``ID`` is also read during the reset.
       Traffic resumes without a commit, and ``SCH_RESET_SEEN`` is set once.
     - Reset of ``sch_clk`` alone; DR-08, DR-09, DR-14
   * - ``test=cfg_reset``
     - Under traffic with the second map and slower timings: ``cfg_clk``
       reset during an acknowledged read, then a read in the first cycle after
       release and reads that must return the running configuration; a commit
       of a new weight, after which map and timings stay in force; a reset
       during a commit of new timings, whose reload must show all or none of
       them. Six more resets over a full turn of the clocks' phase, with the
       read presented 0, 5, 11, 12, 13 and 0 edges after release. The first
       read after every release is of ``ID`` and must return 0x0000_1320.
       Last, a
       ``cfg_clk`` reset while ``sch_rst_n`` is held: the defaults stay, and
       the scheduler stays inactive after its release.
     - Reset of ``cfg_clk`` alone; DR-11
   * - ``test=registers``
     - Reset values of release 2.0, read back with field masks (tRC in bits
       22:16, tREFI in 12:0), unlisted numbers, writes to a read-only
       register, ``QUANTUM_LENGTH`` below 1,024. ``ID`` must read 0x0000_1320
       in the first read after both resets and after writes of all ones, all
       zeros, its inverse and release 1.2.1's 0x0000_1121, and those writes
       must leave the configuration as it was. Enable, a map change refused
       while active, uncommitted smaller timings, an ``sch_clk`` reset after
       which neither becomes active, timings above the reset values committed
       while active.
       Disable with requests queued: ready falls, the queues drain, PREab
       follows, ``STATUS.IDLE`` is set and the bus stays silent for two
       refresh intervals. A map change accepted while idle, then enable with
       PREab and REFab first.
     - Register port, commit, enable and drain; identification; DR-11,
       DR-14
   * - ``test=quantum+aged_phase``
     - Quantum length 2,048. Idle, CPU-only and GPU-only counting windows
       give GPU_PRO of 256, 0 and 256 exactly; a window with all 256 ID folds,
       one with weight 0 and one whose weight is chosen for a CPU phase of 100
       to 300 cycles are checked against the arithmetic. ``DISTINCT`` must
       match the folds exactly and ``CPU_PHASE`` must follow from
       ``GPU_PRO``. A last window holds only six row misses to one bank, so
       that CPU + GPU lies between 1,024 and 2,047 and every bit of the
       divisor counts, and the run fails when the sum falls outside that
       range. Five probes, each a CPU and a GPU row hit to a freshly
       opened bank, check which source the running phase serves first: on
       either side of a quantum boundary, and on either side of the short CPU
       phase. Then, from its own reset, GPU BL32 reads stream to banks 1 to
       15 with ``WEIGHT`` 0xFF, so that quantum 1 on is a GPU phase
       throughout, and a CPU read to bank 0 comes every 16 cycles for 8,192
       cycles. Each must be reported within ``AGE_CAP`` + 1,050 cycles for
       itself and for each older read of bank 0 still waiting at its
       transfer.
     - Phase split; DR-06, DR-13, DR-25
   * - ``ordering`` (in ``test=ordering+single_port_rate``)
     - In an all-GPU quantum, a GPU row miss blocked by tWR next to CPU row
       hits, which must issue within a few cycles and before its PRE. Sixteen
       rounds of bursts from both ports to the two banks of one memory, each
       ending with a CPU write to bank 0 and a GPU write to bank 1 at one edge
       and a GPU read of the first write's address just after. The ports were
       held 33 (CPU) and 56 (GPU) cycles, so the write port was contended. Overlapping
       BL32 and BL16 pairs in both orders. On every bank, from each port, a
       read of the place of a queued write arrives from the other port at six
       offsets around the write's refill. On every bank, a GPU request held a
       cycle behind a CPU request for its bank meets a younger CPU request to
       its own place in the enqueue stage. A row-B write behind a stream of
       row-A writes, with QoS 0 and with urgent QoS, in each of the four
       window slots and with two sets of caps (48 and 32, then 100 and 20):
       its PRE must come ``AGE_CAP`` (or ``URGENT_AGE_CAP``) plus tWR after
       it entered the window, within -8 to +6 cycles. A case that meets a
       refresh is repeated, since the PREab closes row A. On every memory,
       the port sequence of C1, in which a CPU write and a GPU read of the
       same place transfer at one edge and the write waits in the CPU skid
       buffer. Last, with tRCD 30 and ``AGE_CAP`` 32, the aged pair of C3
       in an all-GPU quantum (see below).
     - DR-02, DR-05, DR-07; age caps; C1, C3
   * - ``single_port_rate`` (in ``test=ordering+single_port_rate``)
     - With tRCD 63 and refresh off, four row hits from the CPU port fill the
       window of bank 6, and a burst of 24 reads to the same row follows. The
       burst is written into the bank's queue of 32 entries while the first
       column still waits for tRCD. Every descriptor must be accepted in the
       cycle after the one before, ready must stay high and no column may
       leave the window before the burst ends. Then the same from the GPU
       port, to another row of bank 6.
     - Acceptance rate of one port alone
   * - ``test=refresh``
     - Row hits on all banks with one write bank and one BL32 bank, refresh
       every 700 cycles; at least four refreshes under the load, each within
       the interval bound. Then seven lone requests to idle banks whose ACT-1
       is swept across the edge at which refresh falls due, as in C2 (see
       below). Last, each from its own reset, the LPDDR5X-8533 table in full
       and the reset values, each under BL32 writes to all 16 banks every 8
       cycles, so that a write recovery runs whenever refresh falls due.
       The run takes the REFab times from the activation REFab on until ten
       intervals are known. Any nine intervals in a row must add up to no
       more than nine times 3.9 us: 37,440 cycles at the run's 0.9375 ns for
       the 8533 table, and 28,080 cycles for the reset values, which must
       also hold at the LPDDR5-6400 clock of 1.25 ns. It prints
       ``refresh_8533_nine_intervals_cycles`` and
       ``refresh_reset_nine_intervals_cycles``, the largest sum of each, and
       fails when fewer than nine intervals were measured.
     - DR-03, DR-10, DR-61; C2
   * - ``parity`` (in ``test=latency+parity``)
     - Descriptor parity errors on the bypass and queued paths from both
       ports, one with a flipped ID bit, and two entry errors at refill (a
       parity bit and an ID bit) through the one-shot read fault of the
       memory model. Checks that no ACT follows a retired request, and
       ``DESC_ERRORS`` and ``ENTRY_ERRORS``.
     - DR-12
   * - ``test=bank_groups``
     - Row hits alternating between two banks of one group must run at
       tCCD_L; WR then RD in one group and across groups must be exactly
       tWTR_L or tWTR_S apart; BL32 reads over the groups must run at
       tCCD_S + ``BL32_EXTRA``; row misses on all 16 banks at once make
       back-to-back PRE and ACT commands for tPPD, tRRD and tFAW. Then, one
       bank at a time, three row misses under each of five timing sets:
       every rule at 0 or 1 (twice, each rule taking both values), tRAS 63
       with tRC 127 (both at the top of their fields), tWR and tRTP at 63
       with BL32 and ``BL32_EXTRA`` 8, and tRC 63 with refresh every 150
       cycles. Each bank command must come no
       later than its own rules allow (see below).
     - DR-01, DR-03, DR-04; timing settings at both ends
   * - ``test=rotation+batch_gap``
     - With ``AGE_CAP`` 1 and ``URGENT_AGE_CAP`` 0, both ports stream reads
       to banks 0 and 4, and four reads of bank 1 arrive once the queues are
       full; then the same with banks 1 and 4 streaming and bank 0 holding
       the four. The k-th of the four must be reported within k times 1,050
       cycles, a bound below the specification's wait of about 1,080 cycles
       at reset values. Then BL32 reads
       on all 16 banks from the CPU port at reset values, where every bank
       must get columns. Last, from its own reset, age caps 0, writes
       streaming to bank 5 and reads to bank 9: the cycles per column must
       not exceed (2 x 31 x tCCD_L + tWTR_S + tRTW) / 64 = 4.469, the rate of
       batches of 32 columns of one bank with one turn each way, plus 0.05 for
       a batch pair cut by the window ends. The block's batches of 33 columns
       run at 4.455. Since both banks always offer an aged column, no
       direction may hold more than 33 columns in a row, the one that opens a
       batch and the 32 that it counts.
     - DR-24, DR-26

Timing tables
~~~~~~~~~~~~~

The runs take their timing fields from the interface's timing tables. A run
that changes a field for a case says so above, and the checker always holds
the values that were committed.

.. list-table::
   :header-rows: 1

   * - Run
     - Timing fields
   * - ``test=workload``
     - LPDDR5X-8533 in full
   * - ``test=latency+parity``
     - LPDDR5X-8533 in full for the rate and the latencies of each bank,
       then tCCD_L, tCCD_S and tRRD at 1 for the memory pairs; reset values
       with refresh off for ``parity``
   * - ``test=random``
     - LPDDR5-6400 in full for the first mix, all fields above the reset
       values for the second
   * - ``test=overload``, ``test=quantum+aged_phase``,
       ``test=rotation+batch_gap``
     - Reset values, refresh off or at the reset tREFI
   * - ``test=sch_reset``, ``test=registers``, ``test=refresh``
     - Reset values with tREFI 1,000, 900 and 700, so that refresh comes
       often. ``test=refresh`` then runs the LPDDR5X-8533 table in full and
       the reset values as they are
   * - ``test=cfg_reset``
     - All fields above the reset values
   * - ``test=ordering+single_port_rate``, ``test=bank_groups``
     - Reset values, then the cases' own (tRCD 30 and 63, the timing
       extremes)

Counterexamples of the models
-----------------------------

Each counterexample of :doc:`models` is a directed case. Every case first
checks at the ports that it reached the state of its trace, and fails when
it did not.

- **C1, skid buffer.** GPU requests Ga and Gb for bank 2m transfer at edges
  1 and 2, CPU Ca and GPU Gc for bank 2m+1 at edge 3, CPU Cb for bank 2m+1
  at edge 4, and the CPU write X and the GPU read Y of one place in bank 2m
  at edge 5. Cb then waits in the CPU mapper register behind the older Gc,
  so X stays in the CPU port while Y moves into the GPU mapper register at
  edge 6. To show this at the ports, a read for another memory transfers on
  each port at edge 6. The CPU ready must be low after that edge and the
  GPU ready high, since the CPU port still holds X and the GPU port no
  longer holds Y. Every transfer edge must be as planned, and X's column
  command must come before Y's. Note that the ready reading relies on
  ready falling when the port register and skid buffer will hold two
  entries, which :doc:`interface` does not state.
- **C2, PREab between ACT-1 and ACT-2.** After a refresh with nothing near
  it, a lone request to an idle bank transfers at REFab + tREFI + *k*, for
  *k* from -9 to -3, one value per refresh and a new bank each time. Its
  ACT-1 follows 5 cycles after the transfer. For the first values of *k* the
  ACT-1 comes before the refresh, and for the rest it waits until after
  REFab, because refresh was already due at its grant. The last value of
  *k* whose ACT-1 comes first is the case of the trace: refresh falls due at
  the edge that grants that ACT-1. The sweep must hold exactly one such
  change, and every ACT-1 ahead of the refresh must be followed by its ACT-2
  within two cycles and before PREab.
- **C3, aged requests.** A GPU read opens row 2 of bank 6 in a quantum whose
  counting window held no CPU request, so that ``PHASE`` reads GPU_PRO 256.
  A CPU read of row 0 and a GPU read of row 1 then transfer at one edge.
  The GPU read must get the next ACT. Its ACT-2 plus tRCD must fall at
  least 3 cycles after both reads have passed the cap, where we take the
  GPU read's window entry as 3 cycles after its transfer, since the exact
  edge is not seen at the ports. The older CPU read must be reported first.
  A case that meets a refresh is repeated.

.. list-table:: Directed cases on the current RTL
   :header-rows: 1

   * - Case
     - Seen at the ports
   * - C1, memory 0
     - X reported 52 cycles after its transfer, Y 72
   * - C2
     - ACT-1 at REFab + 697 to 699 for *k* = -9 to -7, each with ACT-2 one
       cycle later and PREab at ACT-2 + tRAS; for *k* = -6 to -3 PREab at
       REFab + 701 and ACT-1 at + 942. Refresh falls due at the ACT-1 grant
       for *k* = -7.
   * - C3
     - ACT-2 of row 1 at +22, both aged from +35, CPU read at +102 and GPU
       read at +156, in cycles from the transfer

Each case was seen to fail on a copy of the RTL, built under the build
folder, with the rule of its counterexample put back:

.. list-table::
   :header-rows: 1

   * - Case
     - Change in the copy
     - Result
   * - C1
     - In the enqueue stage an entry waits only for an older entry of the
       same bank in the other mapper register
     - Y is reported 12 to 28 cycles before X on every memory, and the
       scoreboard reports the overlapping pair out of order. The random
       runs and ``test=cfg_reset`` also fail.
   * - C2
     - PREab may go from the running state as refresh falls due, does not
       wait for a waiting ACT-2, and the bank machine allows PREab during
       activation
     - For *k* = -7 the DRAM checker reports a PREab between ACT-1 and
       ACT-2, and the case finds no ACT-2 before PREab. ``test=bank_groups``
       meets the same fault by chance.
   * - C3
     - The window holds back column commands only while the oldest aged
       request waits for a PRE that is not ready, and ranks aged requests
       by the phase's source before age
     - The GPU read is reported at +56 and the CPU read at +110. No other
       check of the twelve runs fails.

The checks that a case reached its state were seen to fail on a copy of the
bench with a wrong input:

- C1 with Cb sent to another memory, so that nothing holds the CPU mapper
  register: the CPU ready stays high and the case fails on every memory.
- C2 with the sweep moved to *k* from -20 to -14: every ACT-1 comes before
  the refresh, and the sweep reports that it holds no change.
- C3 with tRCD left at 15: the GPU read may issue 2 cycles after the
  estimated cap, and the case fails. In that run the GPU read was reported
  at +37, before the CPU read. We take this to lie within the uncertainty of
  the window entry edge and not as a fault, since the bank's first command
  for the pair (PRE at +6) suggests that the CPU read entered the window a
  cycle later than our estimate.

Results
-------

We ran ``make bench`` on the new RTL (aged batches and the two-step
round-robin, commit ef5d7be), and each new test also on a copy of the frozen
RTL built under the build folder. All twelve runs pass on the new RTL in
Verilator. An intermediate RTL with one interleaved scan over the banks failed
``test=rotation+batch_gap`` (bank 0 starved, see DR-24 in
:doc:`design_review`), which led to the two-step round-robin. On that
intermediate RTL the four-state simulator gave the same verdicts with the
probe bound in, and sign-off's bench and coverage checks passed on a copy
without ``rotation``: 28.3 s for the twelve runs, 99.9% of the RTL's lines
(966 of 967) and 98.9% of its branches (357 of 361).

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Frozen RTL
     - New RTL
   * - ``cycles_per_column``
     - 2.0
     - 2.000
     - 2.000
   * - ``idle_bank_latency_cycles``
     - 7
     - 5
     - 5
   * - ``refill_latency_cycles`` (at the ports)
     - 4
     - 3
     - 3
   * - ``refill_worst_cycles`` (probe, every run)
     - 4
     - 4 with 98 conflicts in ``latency``, else 3
     - 4 with 98 conflicts in ``latency``, else 3
   * - ``single_port_rate_cpu_descriptors_per_cycle`` and ``_gpu_``
     - 1.0
     - not run
     - 1.000 and 1.000
   * - ``overload_cycles_per_column``
     - 2.85
     - 10.471
     - 2.587
   * - ``overload_refresh_cycles_per_column``
     - 3.14
     - 10.935
     - 2.881
   * - ``overload_cap_255_cycles_per_column``
     - 2.85
     - 9.677
     - 2.640
   * - ``overload_longest_wait_cycles``
     - 2,200
     - 10,416
     - 2,045
   * - ``overload_turns_per_column``
     -
     - 0.675
     - 0.041
   * - ``batch_gap_cycles_per_column``
     - 4.378
     - 14.480
     - 4.324
   * - ``rotation``, longest wait of the held bank 1
     - 920 for the first
     - 887
     - 43 (35 with the interleaved scan)
   * - ``rotation``, longest wait of the held bank 0
     - 920 for the first
     - 23
     - 31 (1,467 for the first, 1,939 in all with the interleaved scan)
   * - ``aged_phase_bank_0_longest_wait_cycles``
     - 1,048 a request ahead
     - 1,415 (test alone)
     - 1,842 after ``quantum`` (1,445 alone with the interleaved scan)
   * - First ``reg_ack`` after ``cfg_rst_n``, scheduler running
     - exact
     - edge 14
     - edge 14
   * - First ``reg_ack`` after both resets
     - exact
     - edge 14
     - edge 14
   * - First ``reg_ack`` after ``cfg_rst_n`` with ``sch_rst_n`` held
     - exact
     - edge 8
     - edge 8
   * - First ``reg_ack`` after ``sch_rst_n`` alone
     - exact
     - edge 3
     - edge 3
   * - Same-group row hits
     - tCCD_L = 4
     - 4.00 cycles per column
     - 4.00 cycles per column
   * - BL32 reads over the groups
     - tCCD_S + ``BL32_EXTRA`` = 6
     - 6.00 cycles per column
     - 6.00 cycles per column

Under overload on the frozen RTL the bus turned for two columns in three, at
10.5 cycles a column where the specification estimated 15. With batches the
direction runs reach 33 columns, which are the column that opens a batch and
the 32 that the batch counts.

Each new check was seen to fail once:

- ``test=overload`` fails on the frozen RTL in all four of its bounds.
- ``batch_gap`` fails on the frozen RTL at 14.480 cycles a column, and its
  run-length check on the new RTL with the aged turn held at 0.
- The refill probe with its bound set to 3 (``tests/cases/refill_probe_bound_three.sed``
  applied to a copy) fails in ``test=latency`` on the refills that waited for
  the other bank of their memory, 4 cycles.
- The reset read with ``CFG_RELOAD_ACK_EDGE`` set to 13
  (``tests/cases/reset_read_reload_edge_13.sed``) fails five times in
  ``test=cfg_reset``, each at edge 14.
- ``rotation`` failed on the intermediate RTL with the interleaved scan
  (bank 0). It did not fail on the frozen RTL, where bank 1 waited 887
  cycles, under its bound of 920.
- ``aged_phase`` did not fail on the frozen RTL.

We ran sign-off's mutant check on the new RTL with a copy of the bench whose
last run was ``test=batch_gap`` alone, since ``rotation`` fails. It caught 28
of 30 mutants (bar 26) and 15 of 20 in control logic (bar 14). Of the seven
survivors, six are those of the frozen RTL, and five of them still stand
under Open points. The seventh, the arbiter's turn held at 0, gave
``batch_gap`` 4.150 cycles a column with runs of 96 reads and 81 writes,
inside the rate bound. We then
added the run-length check to ``batch_gap``, which catches it on a copy of
the RTL with that change. In the release 1.0 sign-off run, on the final RTL
with the whole bench, the check caught 28 of 30 mutants and 17 of 20 in
control logic; the arbiter's turn and the enqueue conflict were caught, and
the five survivors are those listed under Open points.

Sign-off's mutant check draws mutants in the RTL as synthesis reads it. The
tests added for the survivors of its default draw, and what each caught:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Test
     - Mutant caught
   * - Smallest timing settings
     - ``value > 2`` stuck at 1 in the tRCD load (bank 5) and in the tRAS
       load (bank 8), which delay the command by about 125 cycles
   * - tWR and tRTP at 63 with BL32
     - bit 6 of the tRTP load comparison stuck at 0 (bank 8), a PRE
       that breaks tWR
   * - Age cap in every window slot
     - bit 3 of the age counter decrement stuck at 1 (bank 9), a row-B
       write that never ages
   * - Quantum window between 1,024 and 2,047
     - bit 10 of the divisor stuck at 0, GPU_PRO 153 against 61 to 66
   * - Read racing a refill
     - the CPU bypass reading the refill state of another bank, a read
       issued before the older write
   * - Held GPU request
     - the CPU bypass entry chosen when the GPU entry is older, a lost
       request
   * - Direction runs in ``batch_gap``, at most 33 columns
     - the aged turn of the arbiter stuck at 0 (new RTL)
   * - Burst from one port alone into a queue (``single_port_rate``)
     - ``conflict`` stuck at 1 in the enqueue stage, which lets a port that
       is the only one sending write its queue every other cycle. The bursts
       ran at 0.545 (CPU) and 0.533 (GPU) descriptors a cycle on a copy of
       the RTL with that change, against 1.000 on the RTL. Sign-off's
       mutant check caught it in the release 1.0 run.

The checks were seen to fail on bad inputs: a model that took the GPU
descriptor as older at a shared edge made the ordering check fail, a model
without the bank XOR made the scoreboard fail, and the design as read by the
mutation flow (see below) broke tRPab, tRCD, tRRD, tFAW and tCCD in the
checker.

Release 1.1
~~~~~~~~~~~

The testbench is that of release 1.0, unchanged. Release 1.1 gates each
memory clock by its port enable, counts a queue as full at 31 entries while
its head read is in flight, and gates the open row of each bank and the order
tables of each window. We ran ``make bench`` after each change. All twelve
runs pass, and every figure is that of release 1.0 but the overload test's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Release 1.0
     - Release 1.1
   * - ``overload_cycles_per_column``
     - 2.85
     - 2.587
     - 2.601
   * - ``overload_refresh_cycles_per_column``
     - 3.14
     - 2.881
     - 2.886
   * - ``overload_cap_255_cycles_per_column``
     - 2.85
     - 2.640
     - 2.606
   * - ``overload_longest_wait_cycles``
     - 2,200
     - 2,045
     - 2,077

The change comes from the room rule, which holds a write for one cycle when
it would go to the word under read.

The memory model now returns a word read and written at one edge inverted,
so that every byte fails its parity (DR-31). With release 1.0's room rule
and that model, 11 of the 12 runs failed with retire reports of parity
errors that no request had; ``ordering+single_port_rate`` passed.

A probe bound into every memory (``make memory-clock``, outside the bench)
fails a run on any memory clock edge whose port enable is low and on any
enabled cycle without an edge, and reports the accesses of each memory. It
passes all twelve runs on release 1.1. It fails all twelve on release 1.0's
``sch_memory``, whose pins see 6,248 edges with the enable low in the
workload, and ``make memory-clock-case`` ties the write gate's enable high
and sees the probe blame ``wclk`` alone, while the bench passes. In the
workload each memory port is enabled on 4.74 % to 4.90 % of the cycles.

Sign-off's mutant check on the release 1.1 RTL caught 28 of 30 mutants and 19
of 20 in control logic (release 1.0: 28 and 17), with 99.9 % of the lines
and 98.9 % of the branches covered. The three survivors are among those
listed below.

Release 1.2
~~~~~~~~~~~

Release 1.2 keeps the RTL and the testbench of release 1.1 and changes only
the layout (spare cells and port buffers). Sign-off's bench, mutant and
coverage checks on it gave every figure of release 1.1: all twelve runs
pass with the same figures, 28 of 30 and 19 of 20 mutants caught, and
99.9 % of the lines and 98.9 % of the branches covered. Its gate-level
simulation, equivalence and LVS passed with the spare cells in the routed
netlist. The spare cell and port buffer checks are layout checks, described
in :doc:`floorplan`.

Release 1.2.1
~~~~~~~~~~~~~

Release 1.2.1 adds the identification register (:doc:`interface`,
Identification), so the RTL, the model and the ``registers`` run change;
every other run is as in release 1.2. The model builds ID from its fields,
and the run reads it in the first access after both resets, again after
writes of three patterns, and reads 0x15 among the unlisted numbers. The
eleven other runs gave byte for byte the logs of release 1.2's bench, and
every figure is unchanged (2.000 cycles a column, idle latency 5, refill 3,
overload 2.601, longest wait 2,077). Sign-off's front checks gave 99.9 % of
the lines (977 of 978) and 98.9 % of the branches (362 of 366), the same
uncovered points, and 28 of 30 and 19 of 20 mutants with the same three
survivors; no mutant of the draw fell on the new lines. The registers run
failed, as it must, on release 1.2's register block (ID read 0) and on a
model that expected METAL 0. It was not seen to fail on a design that
accepts a write at 0x14, which would need an edited copy of the RTL.

The patched netlist is release 1.2's with seven spare gates connected
(:doc:`metal_change`); sign-off's gate-level runs take the bench through it,
and its equivalence proves it against the new RTL's synthesised netlist.

Release 2.0
~~~~~~~~~~~

Release 2.0 runs ``sch_clk`` at 0.9375 ns, widens tRC to 7 bits and tREFI
to 13, resets the timing fields to the values of the interface's timing
table, and reads ``ID`` as 0x0000_1200. The model follows: its reset values
and register images carry the new fields, it holds both speed grades'
tables, and ``ID`` is built from MAJOR 2, MINOR 0 and METAL 0. The bench
changed in these places:

- The default period is 0.9375 ns. Sign-off and ``make bench`` pass
  ``+period_ns=0.9375`` as before.
- ``test=workload`` and ``test=latency+parity`` program the LPDDR5X-8533
  table in full, with tREFI 4,073, and ``test=random`` programs the
  LPDDR5-6400 table in full in its first mix. The workload is therefore
  the power run at the 8533 table. Both 8533 runs measure the rate in a
  window clear of refresh, and the latency run measures both latencies on
  each of the 16 banks between refreshes.
- The idle-bank latency must be exactly 5 on every bank, and the refill
  latency of a bank alone exactly 3, because the release changes the issue
  loop inside the block and the specification keeps every cycle at the
  ports. The bounds of 7 and 4 stay.
- The DRAM checker holds REFab commands to a floor as well as the upper
  bound (see above). A tREFI of 4,073 that loses bit 12 refreshes every 64
  cycles, which the upper bound alone does not see.
- The overload bounds are the specification's new ones: 3.15 cycles a column
  between refreshes, 3.62 with refresh, and a wait of 2,900 cycles. The aged
  wait of ``rotation`` and ``aged_phase`` is 1,050 cycles.
- Settings that were written as numbers above the old reset values are now
  derived from the reset values: the second random mix and ``cfg_reset``
  (every field above reset, tRC 72), the larger timings of ``registers``,
  and the commit that a ``cfg_clk`` reset cuts off. The phase probes of
  ``quantum`` are placed from the programmed tRCD and tRP. The timing
  extremes of ``bank_groups`` take tRAS 63 and tRC 127.
- ``ID`` must read 0x0000_1200 in the first read after both resets, after
  each ``sch_clk`` and ``cfg_clk`` release, during an ``sch_clk`` reset, and
  after writes of four patterns, the last of them release 1.2.1's value.

We ran ``make bench`` with the new bench on the release 1.2.1 RTL and on
the release 2.0 RTL as it stood when this note was written. On release
1.2.1's RTL the runs that depend on release 2.0 fail, as they must:
``workload`` and ``latency+parity`` on the refresh floor (REFab every 322
cycles, tREFI read as 64), ``random`` and ``bank_groups`` on tRC (ACT-1
too early for its bank, with tRC 72 and 127 cut to 6 bits), and
``registers``, ``sch_reset`` and ``cfg_reset`` on ``ID`` (0x0000_1121) and
the reset values. The other five passed there.

.. list-table:: Figures of release 2.0 beside release 1.2.1
   :header-rows: 1

   * - Figure
     - Bound
     - Release 1.2.1
     - Release 1.2.1 at 0.9375 ns
     - Release 2.0
   * - ``cycles_per_column`` (workload, 8533 table)
     - 2.0
     - 2.000
     - 2.000
     - 2.000
   * - ``cycles_per_column_with_refresh``
     -
     - not run
     - not run
     - 2.146
   * - ``latency_cycles_per_column`` (8533 table)
     - 2.0
     - not run
     - not run
     - 2.000
   * - ``idle_bank_latency_cycles``, every bank
     - 7 (exactly 5)
     - 5
     - 5
     - 5
   * - ``refill_latency_cycles`` (at the ports)
     - 4
     - 3
     - 3
     - 3
   * - ``refill_worst_cycles`` (probe)
     - 4
     - 4
     - 4
     - 4
   * - ``overload_cycles_per_column``
     - 3.15 (2.85 before)
     - 2.601
     - 2.601
     - 2.786
   * - ``overload_refresh_cycles_per_column``
     - 3.62 (3.14 before)
     - 2.886
     - 2.862
     - 3.221
   * - ``overload_cap_255_cycles_per_column``
     - 3.15 (2.85 before)
     - 2.606
     - 2.574
     - 2.876
   * - ``overload_longest_wait_cycles``
     - 2,900 (2,200 before)
     - 2,077
     - 2,123
     - 2,349
   * - ``batch_gap_cycles_per_column``
     - 4.469 + 0.05 (4.328 + 0.05 before)
     - 4.324
     - 4.324
     - 4.476
   * - ``rotation``, longest wait of the held bank 1 and bank 0
     - 1,050 for the first (920 before)
     - 43 and 31
     - 42 and 30
     - 58 and 26
   * - ``aged_phase_bank_0_longest_wait_cycles``
     - 1,178 a request ahead
     - 1,842
     - 1,914
     - 1,662
   * - ``single_port_rate`` CPU and GPU, descriptors a cycle
     - 1.0
     - 1.000 and 1.000
     - 1.000 and 1.000
     - 1.000 and 1.000
   * - REFab interval at tREFI 4,073 (latency run)
     - 4,009 to 4,160
     - not run
     - not run
     - 4,105
   * - ``refresh_8533_nine_intervals_cycles``
     - 37,440
     - not run
     - not run
     - 37,302
   * - ``refresh_reset_nine_intervals_cycles``
     - 28,080
     - not run
     - not run
     - 27,936

The column "at 0.9375 ns" is release 1.2.1's RTL and bench at the new
period, with the 6400 values as reset values. It shows the part of each
change that comes from the clocks' new phase relation alone, since the
``cfg_clk`` period stays 10 ns. The overload figures grow with the longer
turns and refresh of the new reset values (tRTW 16, tWTR_L 26, tRFCab 299),
and stay inside the new bounds: 2.786 against 3.15, 3.221 against 3.62 and
2,349 cycles against 2,900. The batch gap bound grows with tWTR_S and tRTW.
The release 2.0 column is the current bench (see `Release 2.0
bench changes`_). The bench as first written for the release gave 2.776,
3.224, 2.863 and 2,183 cycles under overload, 1,706 for ``aged_phase`` and
4,101 for the REFab interval, on draws that Verilator made in another
order.

Each new check was seen to fail on a bad input:

- The refresh floor, the tRC checks and the ID and reset-value checks on
  release 1.2.1's RTL, as listed above.
- ``make bench-id-write-case`` copies the RTL under the build folder and
  applies ``tests/cases/id_register_written.sed``, which turns ``ID`` into a
  register that a write to 0x14 loads and that resets to the parameters. The
  target builds the bench on the copy, runs ``test=registers``, and passes
  only when that run fails on the ID check after a write while the reads
  before any write pass. It fails as it must: the four writes read back
  0x000F_FFFF, 0x0000_0000, 0x000F_FFFF and 0x0000_1121 against
  0x0000_1200. On release 1.2.1's RTL the target itself fails, since ID is
  already wrong after reset there.
- The exact DISTINCT check of ``quantum`` failed (Dq 40 against 41) when a
  probe, placed from the new tRCD, was accepted within two cycles of a
  counting window's end. The quantum boundaries are known to the bench only
  from the first rising ready, so the probe is now offered three cycles
  after the window ends.

Release 2.0 bench changes
~~~~~~~~~~~~~~~~~~~~~~~~~

After the first release 2.0 bench we changed it in three places, on the
release 2.0 RTL, which did not change:

- **Refresh span (DR-61).** The checker held each REFab interval to tREFI
  plus the longest wait of a due refresh, which lets the lag add up from
  one interval to the next. ``test=refresh`` now also runs the LPDDR5X-8533
  table and the reset values under BL32 writes, measures ten intervals of
  each from the activation REFab on, and holds any nine in a row to nine
  times 3.9 us (see `Runs`_). The run fails when fewer than nine intervals
  were measured. The reset values are held at 1.25 ns, the slower of the
  two grades, because the interface states that they keep REFab within
  3.9 us there.
- **Quantum window.** The last counting window of ``quantum`` was meant to
  hold CPU + GPU between 1,024 and 2,047, so that bit 10 of the divisor
  counts. With the new tRP and tRCD its eight row misses gave 2,403 to
  2,487, and sign-off's mutant with that bit stuck at 0 survived. The
  window now holds six row misses (1,342 to 1,412), and the run fails when
  the sum leaves that range.
- **Random draws.** Four calls drew several random values in one argument
  list, whose order of evaluation Verilator and the four-state simulator
  choose differently, so the two simulators ran different traffic in
  ``overload``, ``random``, ``sch_reset``, ``cfg_reset``, ``registers`` and
  ``latency+parity``. Each value is now drawn in a statement of its own.
  Every line of the twelve logs is then the same in both simulators, except
  the padding of one text field in the ``quantum`` probe lines. The
  figures of ``overload`` and ``aged_phase`` moved as the table above
  shows.

Runs we made on the current bench at 0.9375 ns, with 4 threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make bench`` (Verilator)
     - All twelve runs pass. 4.6 s for the target with the build up to date,
       4.9 s for the twelve runs timed one by one, of which ``refresh`` takes
       1.1 s (92 us simulated) and ``ordering+single_port_rate`` 0.7 s
   * - ``make bench-four-state``
     - All twelve runs pass, in 9 s. Every figure equals Verilator's
   * - Sign-off, ``--only bench,coverage,mutants``
     - Bench passes with 3.7 s of simulation for the twelve runs, against
       its limit of 40 s. Lines 99.901 % (1,007 of 1,008), branches
       98.942 % (374 of 378). Mutants 28 of 30 caught (bar 26) and 18 of 20
       in control logic (bar 14), with three and one more proved
       equivalent

Coverage misses the default arm of the register read decode
(``sch_registers.sv`` line 115, a line and a branch), the arm of the
tRFCab load for a setting of 2 or less (``sch_arbiter.sv`` line 565), the
quantum controller's branch for a stopped scheduler (``sch_quantum.sv``
line 326), and the saturation of ``ENTRY_ERRORS`` (``sch_shadow.sv`` line
191). Both figures lie just above the bars of 99.9 % and 98.9 %, so one more
uncovered line or branch drops below them.

Our three sign-off runs with the refresh span gave 3.7, 5.2 and 3.7 s of
simulation on a machine shared with the layout flow. The span took the
``refresh`` run from 0.2 s to about 1.0 s. The bench stays far inside its
limit, so we propose no shortening.

The four survivors are listed under `Open points`_. The divisor bit is now
caught in ``quantum+aged_phase``, where GPU_PRO reads 21 against the
model's 53 to 58. With the old window bit 10 of the sum was 0, so the
mutant left GPU_PRO at 76.

Each new check was seen to fail on a bad input. Each case is a
``sed`` script applied to a copy of the model or the bench in the build
folder (``build/bench/refresh_case_NAME`` or ``build/bench/quantum_case``),
with the bench built on the copy as ``make bench`` builds it and run by
hand with ``+refill_probe +period_ns=0.9375``:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Case
     - Run
     - Result
   * - ``tests/cases/refresh_span_trefi_4160.sed``, the 8533 table with
       tREFI 4,160 (3.9 us at 0.9375 ns, as releases 1.x would program it)
     - ``test=refresh``
     - Intervals of 4,232 to 4,238 cycles, each within the checker's bound
       of tREFI + 87. ``BENCH FAIL cycle 66145: refresh_8533: nine REFab
       intervals in a row take 38094 cycles, above 37440 (9 x 3.9 us at
       0.9375 ns)``
   * - ``tests/cases/refresh_span_reset_trefi_3120.sed``, reset values with
       releases 1.x's tREFI of 3,120
     - ``test=refresh``
     - ``BENCH FAIL cycle 98857: refresh_reset: nine REFab intervals in a
       row take 28728 cycles, above 28080 (9 x 3.9 us at 1.2500 ns)``
   * - ``tests/cases/refresh_span_refresh_off.sed``, the 8533 table with
       tREFI 0
     - ``test=refresh``
     - ``BENCH FAIL cycle 24392: refresh_8533: 0 REFab intervals measured,
       the check needs 9``
   * - ``tests/cases/quantum_eight_row_misses.sed``, the former eight row
       misses
     - ``test=quantum``
     - ``BENCH FAIL cycle 15499: quantum 7: CPU + GPU of its window lies in
       2403..2487, not within 1024..2047``

In each refresh case the other table's check passed, so each bound fails
on its own. Not run for release 2.0: the gate-level runs, which sign-off
runs outside these three checks.

Releases 3.1 and 3.2
~~~~~~~~~~~~~~~~~~~~

Release 3.1 mends the register crossings after a reset of ``sch_clk`` alone,
and release 3.2 gives ``restart_req`` a known value from power-up whatever
the order in which the resets end (see :doc:`spec`, Registers and
crossings). The bench builds ``ID`` from MAJOR 3, MINOR 2 and METAL 0, the
value that release 3.2 reads, and all twelve runs pass with the first
acknowledge edges of the tables in :doc:`interface`. The identification bad
case (``make bench-id-write-case``) lets a write load ``ID`` in a copy of the
register block; ``test=registers`` fails there on the read after the write
alone.

Five tests of our own stand beside the bench:

- ``tests/crossing_reset_tb.sv`` (``make crossing-reset``) resets ``sch_clk``
  alone at 250 ps steps across commit acknowledges and across the snapshot
  loop, in chains of three resets across the restart exchange, and within
  and after a reset of ``cfg_clk`` followed by a short second reset (the
  reload sweep), and watches ``commit_accepted``, ``snapshot_config`` and
  ``snapshot_status``.
  A sample fails when its bus changed after the edge before its qualifier's
  high stretch began at the register side's synchroniser output. After each
  point the test reads REFUSED and compares it and the running
  configuration with the committed copy. It fails on release 3.0's RTL on
  every monitor (``make crossing-reset-case``), on the first form of the
  exchange, which cleared ``restart_req`` in a reset, in the chain sweep
  (``make crossing-reset-chain-case``), and on the first form of release
  3.2's mend (DR-98) in the reload sweep (``make
  crossing-reset-reload-case``).
- ``tests/first_ack_sweep_tb.sv`` (``make first-ack-sweep``) presents a read
  as ``cfg_rst_n`` is released and releases ``sch_rst_n`` 0 to 70 ns later in
  0.1 ns steps; every first acknowledge must fall on edges 8 to 14. It then
  pulses ``sch_rst_n`` for 3 ns at 121 times in the reload after a reset of
  ``cfg_clk`` alone (edges 8 to 18), and twice, 20 to 35 ns apart, at 496
  pairs of times (edges 8 to 23). Last it resets ``sch_clk`` alone 377
  times, 2 to 100 ns wide and started 0 to 100 ns after the last exchange
  ended, after each of which the restart exchange must end within 60 ns of
  the release. The cases narrow the first range to 13 edges and the
  exchange to 50 ns, and each must fail.
- ``tests/drain_activation_tb.sv`` (``make drain-activation``) commits an
  enable at 93 times during and after a drain and holds the commands around
  activation to the interface's rules (Enable, disable and drain), among
  them no command of the drain later than two edges after activation. The
  case allows none after activation and must fail.
- ``tests/reset_order_xcheck_tb.sv`` (``make reset-order-xcheck``) is a
  four-state simulation from power-up, with every register unknown and both
  resets asserted. Each of its 80 points is a run of its own: ``cfg_rst_n``
  is released at 40 ns and ``sch_rst_n`` 6, 7, 10, 20 or 40 ``cfg_clk``
  edges later, 1 or 3 edges later or earlier, or with it, at both
  ``sch_clk`` periods and two ``cfg_clk`` phases; or ``sch_rst_n`` is
  released 2.5 to 7 ns into the run, before or just after ``cfg_clk``'s
  first edge, at four phases, where ``restart_req`` is checked from the
  time that the interface gives (Resets). Software then enables the
  block and commits, and 32 descriptors go in on each port. From each
  domain's release every control output, every ``col_*`` field while
  ``col_valid`` is 1, ``reg_rdata`` while ``reg_ack`` is 1, and every level
  of the register crossings must be known, and a point also fails without
  ready, a DFI command or a column report. Release 3.1's RTL fails all 40
  points of resets released apart or together on ``restart_req`` or
  ``restart_ack`` (``make reset-order-xcheck-case``). The simulator takes the else branch of an
  ``if`` whose condition is unknown, so on that RTL the fetch stalls and
  ready never rises, and no port reads unknown.

- ``tests/power_up_netlist_tb.sv`` (``make power-up-netlist``) runs the
  same kind of power-up on the final netlist, without traffic and with
  ``cfg_clk``'s first rising edge at 5, 7 or 9 ns, and is not a step of
  ``make signoff``. Its 136 judged points must each end with every output
  known, register accesses acknowledged, ready raised after the enable and
  commit, and PREab and REFab issued: 40 release ``sch_rst_n`` more than
  two ``sch_clk`` cycles after that edge (up to 150 ns) at both periods,
  and 96 release it at 2.5 to 5 ns, before the edge, with the register
  block's four crossing levels held at each of their 16 power-up values
  until the edge has sampled its reset. 18 more points release it at 2.5
  to 5 ns with those levels unknown and are listed, not judged. On release
  3.2's netlist all 136 passed, and 5 of the 18 left ``cpu_req_ready``,
  ``gpu_req_ready``, ``dfi_cs_p0`` and ``dfi_address_p0`` unknown to the
  end of the run with no DFI command (run record "Power-up netlist 01").
  The case judges one of those listed points and must fail (``make
  power-up-netlist-case``).

The first three are zero-delay, two-state simulations, so they judge the
order of events at the crossings and not metastable windows. The four-state
check of reset orders runs on the RTL only; the held four-state check of
both resets together, and the power-up check around ``cfg_clk``'s first
edge, run on the final netlist.

After release 3.2
~~~~~~~~~~~~~~~~~

A one-line fault in the arbiter passes every run of the held bench: the
update of a bank group's last grant reads the grant vector from bit ``3g``
instead of ``4g`` for group ``g`` (``last_granted`` in
``rtl/sch_arbiter.sv``; the case ``tests/cases/arbiter_group_pointer_slice.sed``).
Group 0 is unchanged. In groups 1 to 3 the pointer then names another bank
of the group or none, so the bank after the last grant can be passed over
for as long as the granted bank has a request. The bench's ``rotation``
holds banks 0 and 1 of group 0, with bank 4 streaming alone in its group,
so no run has two banks of groups 1 to 3 contending with every entry aged.
On a copy of the RTL with the fault all twelve runs of the bench pass (run
record "Rotation groups 01").

The bench is held in its form, so the test is a second bench of the same
top, ``tests/rotation_groups_tb.sv``, named as an extra bench in
``signoff/lyrebird_sch.toml``. Sign-off's coverage and mutant checks run it
beside the bench; at a release the bench alone binds them. It programs the
reset values with refresh off, ``AGE_CAP`` 1 and ``URGENT_AGE_CAP`` 0, so
that the round-robin alone ranks the banks. For each of the 16 banks in
turn, both ports stream row-hit reads to the bank before it in its group
(bank 3 of the group before bank 0) and to the bank at the same place in the
next group; after 1,000 cycles four reads of the held bank to another row
arrive, two on each port, and the streams go on for 4,000 cycles. At every
grant of the streamed bank of the group the held bank is the first after
it. The k-th of the four must be reported within (k + 1) x 1,050 cycles of
its transfer, the bound of ``rotation``; each streamed bank must get
columns; all requests must be reported after the streams stop; and every
command must keep the rules of ``tb/dram_checker.sv`` and carry the report
of an outstanding request. ``make bench-rotation-groups`` runs it alone in
Verilator.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Run
     - Result
   * - RTL (``make bench-rotation-groups``)
     - passes; longest waits of the held banks 52 to 81 cycles
       (``rotation_groups_longest_wait_cycles`` 81)
   * - RTL with the fault (``make bench-rotation-case``)
     - fails at banks 5, 7, 10, 11, 13, 14 and 15, whose first held read
       waited 1,481 to 4,160 cycles; banks 6 and 9 waited 510 and 591
       cycles, under the bound; the points of group 0 are those of the RTL
   * - Sign-off, ``--only lock,design,bench,mutants,coverage`` with the
       extra bench, commit f517b75
     - passes; lines 99.90 %, branches 98.73 %; mutants 28 of 30 and 18 of
       20 in control logic, with the four survivors under `Open points`_
       (the same figures as the bench alone)

``make bench-rotation-case`` builds the bench on a copy of the RTL with the
fault and passes only when the run fails at those seven banks and at none of
group 0; it is a step of ``make ci``, whose sign-off step runs the extra
bench on the RTL. The case's check was seen to fail on a weaker form of the
bench that streamed the other three banks of the group, where the fault
showed at bank 15 alone, since each streamed bank now and then had no
request. The bound of 1,050 cycles is that of the specification's aged wait,
not of the round-robin, so a fault that passes a bank over for less than
that is not caught.

Open points
-----------

- On the frozen RTL neither held bank starved for good. Bank 1 was served
  after 887 cycles, and ``aged_phase`` showed bank 0 waiting about as long
  on both RTLs. The acceptance order across the ports holds every younger
  entry of one port behind an older entry of the other that waits for a
  full queue, so the streaming port slows and the windows of the streamed
  banks empty from time to time. These two tests therefore do not show
  DR-24 and DR-25 on the frozen RTL as the findings describe, and
  ``aged_phase`` passes with waits near 1,445 cycles, which its bound
  allows only because reads of bank 0 pile up.
- The longest wait under overload, 2,349 cycles in release 2.0 (2,077 in
  release 1.1, 2,045 in release 1.0), is 551 cycles under the bound of
  2,900 at the new reset values.
- Under the refresh span's load each REFab came 71 to 77 cycles after
  tREFI ran out, of the 87 that the interface allows, so the 8533 sum lies
  138 cycles under its bound. A design that waited the full 87 cycles at
  every refresh would give exactly 37,440 and pass, as the interface
  intends. The reset values are held to the 1.25 ns bound in cycles while
  the run clocks at 0.9375 ns, which is the same test, since the block
  counts cycles.
- ``DISTINCT`` is checked exactly, while the bench knows the quantum
  boundaries only from the first rising ready. A GPU request accepted
  within a cycle or two of a counting window's end can be counted in
  either window, so the bench keeps its requests clear of those edges and
  does not check the boundary cycle itself.
- Both banks of one memory ask for the read port in one cycle only when a
  queue write that a refill in flight kept from the bypass meets the other
  bank's freeing grant, which needs two frees of one bank within two
  cycles, so retires. No run without parity errors showed it, and the
  parity case of ``test=latency+parity`` did 60 times in release 2.0 (98
  in release 1.0).
- The refill probe is not part of sign-off's bench, so sign-off's runs do
  not check the refill bound inside the queues.
- Mutants that survive sign-off's default draw on the release 2.0 RTL, and
  why no test at the ports reaches them. We read each in the mutated RTL
  that sign-off writes:

  - ``act_next`` bit 6 forced in the ACT counter load at ACT-2 of bank 9,
    and ``a > b`` stuck at 0 in the PRE counter load at ACT-2 of bank 13.
    Both loads take the larger of the running count and the new rule, and
    at ACT-2 the running count is always 0: ACT-1 waits for tRC, tRP and
    tRPab, a PRE or PREab waits for tRAS, tWR and tRTP, and nothing loads
    either counter between them. The larger value is then always the rule.
  - The ACT counter preset at activation or reset (bank 10) loads 8 instead
    of 0. It runs out long before the first ACT-1, which follows PREab and
    REFab at least 511 cycles later.
  - ``scan_mode`` stuck at 0 at the bypass cell of the ``reg_ack`` gate of
    the ``cfg_clk`` synchroniser. The gate then follows the synchroniser in
    scan mode too. With ``scan_mode`` = 0 nothing changes, and in scan mode
    the difference lasts the two edges after a release of ``cfg_rst_n``,
    before which ``reg_ack`` cannot rise. Only a reset with ``cfg_clk``
    stopped in scan mode would show it, and :doc:`interface` states nothing
    about ``reg_ack`` there.
- Not checked: saturation of ``DESC_ERRORS`` and ``ENTRY_ERRORS``, a commit
  written while ``BUSY`` = 1, the boundary at which a new
  ``QUANTUM_LENGTH`` takes effect, ``col_*`` fields while ``col_valid`` = 0
  and ``reg_rdata`` while ``reg_ack`` = 0 (the specification leaves them
  free), and scan.
