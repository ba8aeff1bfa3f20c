Verification
============

The block is verified by one self-checking testbench, ``lyrebird_sch_tb``,
written from :doc:`interface` alone. It drives both request ports and the
register port, and watches every output in every cycle. Three parts do the
checking:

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
every DRAM command with its bank, row and report.

Clocks and resets
-----------------

``sch_clk`` runs at the period given by ``+period_ns`` (1.25 ns). ``cfg_clk``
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
  sees ``reg_req``, except for the first access after a ``cfg_clk`` reset,
  which may wait up to 1 us.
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
     - Row hits over all 16 banks and four groups, reads, BL16, refresh off.
       Measures 2,000 column intervals after 300 columns of warm-up and prints
       ``cycles_per_column``, which must be 2.0 or less.
     - Sustained rate; activity for power
   * - ``test=latency``
     - For every bank, one request to the idle bank (ACT-1 edge minus
       transfer edge), then three row misses and a fifth request that is
       refilled from the queue while tRAS holds the misses back. The same
       case then runs on both banks of each memory at once, with tCCD_L,
       tCCD_S and tRRD at 1, each memory's requests from one port and the
       ports alternating by memory. Prints ``idle_bank_latency_cycles`` and
       ``refill_latency_cycles``, the worst over all cases; fails above 7
       or 4.
     - Latency and rate
   * - ``test=random seed=1``
     - Random traffic from both ports for 9,000 cycles: four rows and eight
       columns a bank, both directions, all QoS values, 2% parity errors, 10%
       of requests repeated at the same place from the other port. Refresh
       every 1,200 cycles. Checks ``DESC_ERRORS`` against the count.
     - Ordering; DR-02, DR-07, DR-12
   * - ``test=random seed=2``
     - As above with 40% BL32 (length fields 1 to 3), bank XOR, another
       address map (columns from bit 4, banks from 16, rows from 20) and every
       timing setting above its default.
     - Address map; BL32 ranges; DR-07
   * - ``test=sch_reset``
     - Under random traffic: reset 0.3 ns after an edge with a transfer
       offered; reset with the clock stopped; reset between ACT-1 and ACT-2;
       a status read during reset (``SCH_IN_RESET``); reset during a commit;
       a three-cycle reset. Descriptors stay offered through each reset, so
       the first transfer after release is checked. Traffic resumes without a
       commit, and ``SCH_RESET_SEEN`` is set once.
     - Reset of ``sch_clk`` alone; DR-08, DR-09, DR-14
   * - ``test=cfg_reset``
     - Under traffic with the second map and slower timings: ``cfg_clk``
       reset during an acknowledged read, then a read in the third cycle after
       release, which must return the running configuration; a commit of a
       new weight, after which map and timings stay in force; a reset during
       a commit of new timings, whose reload must show all or none of them.
     - Reset of ``cfg_clk`` alone; DR-11
   * - ``test=registers``
     - Reset values, read back with field masks, unlisted numbers, writes to
       a read-only register, ``QUANTUM_LENGTH`` below 1,024. Enable, a map
       change refused while active, uncommitted smaller timings, an
       ``sch_clk`` reset after which neither becomes active, larger timings
       committed while active. Disable with requests queued: ready falls,
       the queues drain, PREab follows, ``STATUS.IDLE`` is set and the bus
       stays silent for two refresh intervals. A map change accepted while
       idle, then enable with PREab and REFab first.
     - Register port, commit, enable and drain; DR-11, DR-14
   * - ``test=quantum``
     - Quantum length 2,048. Idle, CPU-only and GPU-only counting windows
       give GPU_PRO of 256, 0 and 256 exactly; a window with all 256 ID folds,
       one with weight 0 and one whose weight is chosen for a CPU phase of 100
       to 300 cycles are checked against the arithmetic. ``DISTINCT`` must
       match the folds exactly and ``CPU_PHASE`` must follow from
       ``GPU_PRO``. A last window holds only eight row misses to one bank, so
       that CPU + GPU lies between 1,024 and 2,047 and every bit of the
       divisor counts. Five probes, each a CPU and a GPU row hit to a freshly
       opened bank, check which source the running phase serves first: on
       either side of a quantum boundary, and on either side of the short CPU
       phase.
     - Phase split; DR-06, DR-13
   * - ``test=ordering``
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
   * - ``test=refresh``
     - Row hits on all banks with one write bank and one BL32 bank, refresh
       every 700 cycles; at least four refreshes under the load, each within
       the interval bound. Then seven lone requests to idle banks whose ACT-1
       is swept across the edge at which refresh falls due, as in C2 (see
       below).
     - DR-03, DR-10; C2
   * - ``test=parity``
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
       every rule at 0 or 1 (twice, each rule taking both values), tRAS 48
       with tRC 63, tWR and tRTP at 63 with BL32 and ``BL32_EXTRA`` 8, and
       tRC 63 with refresh every 150 cycles. Each bank command must come no
       later than its own rules allow (see below).
     - DR-01, DR-03, DR-04; timing settings at both ends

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

All twelve runs pass on the current RTL in Verilator and in the four-state
simulator, and through the sign-off bench check, which took 4.5 s of
simulation for all runs together with the cases of the counterexamples. The
sign-off mutant check with its default draw catches 28 of 30 mutants (bar 26)
and 16 of 20 in control logic (bar 14).

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Measured
   * - ``cycles_per_column``
     - 2.0
     - 2.000
   * - ``idle_bank_latency_cycles``
     - 7
     - 5 on every bank
   * - ``refill_latency_cycles``
     - 4
     - 3 on every bank, alone and with its pair
   * - Same-group row hits
     - tCCD_L = 4
     - 4.00 cycles per column
   * - BL32 reads over the groups
     - tCCD_S + ``BL32_EXTRA`` = 6
     - 6.00 cycles per column
   * - Age cap, QoS 0 and urgent
     - cap + tWR after window entry
     - within 1 cycle of the expected edge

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

The checks were seen to fail on bad inputs: a model that took the GPU
descriptor as older at a shared edge made the ordering check fail, a model
without the bank XOR made the scoreboard fail, and the design as read by the
mutation flow (see below) broke tRPab, tRCD, tRRD, tFAW and tCCD in the
checker.

Open points
-----------

- When requests of both directions wait past their age cap, the aged
  direction rule makes the block turn the bus round for every column
  command, at about one column per 15 cycles. Under overload more requests
  age and the rate stays there; the drain after the disable in
  ``test=registers`` took about 5,500 cycles. We report the rate and do not
  bound it, since the specification sets no rate for mixed directions.
- The first access after both resets is acknowledged after 10 ``cfg_clk``
  edges; the specification says "at once", which we read as not waiting for
  a reload, and do not check to the cycle.
- We found no port sequence that makes both banks of one memory ask for
  the read port in the same cycle. A bank asks after its own freeing grant,
  and there is one grant a cycle, so the two requests can meet only when a
  queue write adds one of them. In the paired latency case the freeing
  commands came 3 cycles apart and both refills took 3 cycles, so the bound
  of 4 is checked on the nearest case we could make, not on a meeting.
- Mutants that survive the default draw, and why no test at the ports
  reaches them:

  - ``act_next`` bit 6 forced in an ACT counter load of bank 9, and
    ``a > b`` stuck at 0 in a PRE counter load of bank 13. The tRP and
    tRPab loads of the first, and the RD and WR loads of the second, are
    exercised by the timing sets of ``test=bank_groups`` without a failure,
    so we take both to be the loads at ACT-2. There the compared counter has
    already run out, because ACT-1 waits for it.
  - The ACT counter preset at activation (bank 10) runs out long before the
    first PREab, which comes 511 cycles later.
  - A bank that never leaves its precharging state (bank 8) still shows as
    idle to its window, which is all that reads the state.
  - The ``sch_clk`` reset synchroniser releasing one edge early. After the
    release the scheduler waits for the fetch from the ``cfg_clk`` domain,
    so ready rises 40 or more cycles later, and the earlier release moves
    that edge by at most one ``cfg_clk`` period. The specification gives
    the third edge after release as the earliest transfer and no upper
    bound, so no exact check is possible.
  - ``conflict`` stuck at 1 in the enqueue stage, which changes which port
    wins the write port. A burst from one port alone to a memory that the
    other port had not used last did not show it either.
- Not checked: saturation of ``DESC_ERRORS`` and ``ENTRY_ERRORS``, a commit
  written while ``BUSY`` = 1, the boundary at which a new
  ``QUANTUM_LENGTH`` takes effect, ``col_*`` fields while ``col_valid`` = 0
  and ``reg_rdata`` while ``reg_ack`` = 0 (the specification leaves them
  free), and scan.
