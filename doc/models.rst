Models
======

The ordering rules and the issue pipeline are checked in two Murphi models
before their RTL is relied on. Both are cycle models: one rule is one
``sch_clk`` cycle, and everything that the block registers at an edge is
updated together. The environment (requests, grants in the ordering model,
the batch phase in the issue model) is chosen freely in every cycle. Each
model is as small as it can be while requests still collide.

Ordering model
--------------

``model/ordering.m`` follows requests from the ports to the column grant.

- Two ports, each with its port register, two-entry skid buffer, mapper
  register and registered ready (ready falls when the port register and skid
  buffer hold three entries).
- One memory with two banks, a queue of two words a bank (circular pointers),
  the refill pipeline (read address registered, then the memory read, then
  the window write), and a window of two entries a bank.
- Enqueue in acceptance order, CPU first within an edge: bypass under the
  conditions of :doc:`spec` (Pipeline), otherwise a queue write, with the
  memory's write port served round-robin between its two banks.
- Refill with read-port arbitration: the bank that waited longer goes first,
  alternating on a tie.
- Any eligible window entry may be granted, at most one a cycle. An entry is
  not eligible while an older window entry overlaps it.

Addresses are abstracted by data independence. The environment may mark one
request FIRST and a later request to the same bank SECOND, and the two
overlap. All other requests have addresses of their own. Since the marked
pair can be any pair, a check on it covers every overlapping pair, and the
traffic is unbounded.

We check the following:

- SECOND is never granted while FIRST is held (acceptance order).
- Exactly one FIRST exists while the pair is open, so no request is copied or
  lost.
- From every state the block can drain (Murphi liveness), which covers
  deadlock and livelock.
- No window, queue, skid buffer or port register is written while full, no
  refill reads an empty word, and no queue word is read and written at the
  same edge. Each of these is an assertion at the unit that receives the
  entry.

At most six requests are held in the block at a time (``IN_FLIGHT``), which
is enough for every counterexample below. The drain property costs four
times the rest of the run, so it is checked in a second run with five
requests held (``CHECK_DRAIN``). The first run checks every assertion and
Murphi's own deadlock test (no rule changes the state).

Issue model
-----------

``model/issue.m`` runs the issue loop of two banks in two bank groups, so
that the column rules between banks use the _S forms and those within a bank
the _L forms. It holds every table of the loop:

- the window entries (row, direction, source, wait counter) in age order,
- the registered candidate of each bank, masked in the cycle after its bank
  was granted,
- the bank machines (idle, activating, active) with tRCD, tRAS, tRC, tRP, tWR
  and tRTP counters,
- the rank counters (tRRD, four tFAW counters, tPPD, tCCD_S/L, tWTR_S/L,
  tRTW, tRPab, tRFCab) and the round-robin pointer,
- the waiting ACT-2 with its count of slots lost to column commands,
- the tREFI timer, refresh due, and the PREab and REFab steps,
- the phase of the quantum controller, which may change in any cycle.

The arbiter takes the order of :doc:`spec` (Arbiter), with the aged-PRE rule
in the window and the aged direction rule with its batches in the arbiter
(open flag, direction, count and two cycles of recent batch grants, with
``AGED_BATCH`` of 2 in place of 32). The picker looks
one cycle ahead, so a bank counter of 1 or less counts as ready.

.. list-table:: Timing values of the issue model (cycles)
   :header-rows: 1

   * - Rule
     - Value
     - Rule
     - Value
   * - tRCD
     - 2
     - tRRD
     - 2
   * - tRAS
     - 3
     - tFAW
     - 9
   * - tRC
     - 4
     - tPPD
     - 2
   * - tRP
     - 2
     - tCCD_S, tCCD_L
     - 1, 2
   * - tRPab
     - 3
     - tWTR_S, tWTR_L
     - 2, 3
   * - tRFCab
     - 3
     - tRTW
     - 2
   * - tWR
     - 3
     - tREFI
     - 12
   * - tRTP
     - 2
     - AGE_CAP
     - 3
   * -
     -
     - AGED_BATCH
     - 2

tCCD_S of 1 lets column commands fill every slot, so a waiting ACT-2 really
has to claim its slot, and tFAW of 9 is the smallest value that binds with
tRRD of 2.

A checker inside the model keeps its own record of the commands sent and
asserts, at each grant:

- every rule of the DRAM timing table in :doc:`interface`, at these values,
- ACT-2 one to three cycles after its ACT-1 (so within tAAD), with nothing
  but column commands between them,
- no column command to a closed bank or to a row other than the open one,
  and no ACT-1 to an open bank,
- no column command to a bank whose oldest aged request waits for a PRE,
- REFab no later than tREFI + max(tRAS, tWR, tRTP) + tRPab + 8 cycles after
  the previous one,
- an aged request issued within 40 cycles of reaching its age cap.

The environment offers two requests over a run, each to either bank, either
row, either direction and either source, at most one a cycle. Refresh keeps
running after the last one. The bound on aged requests stands in for the
deadlock check, because every request ages within AGE_CAP cycles. Two
requests can meet in one bank or in both, which is enough for every rule of
one bank and between banks, but not for a stream of row hits against an
aged request, nor for three column commands against a waiting ACT-2.

Running
-------

``make model`` builds both models under ``build/model`` with four threads,
runs each for at most 300 seconds, and fails unless both print
``No error found.``. ``make model-variants`` runs the broken rule sets below
and fails unless each stops with its own error. ``make model`` is a step of
``make ci`` and of ``make signoff``; ``make model-variants`` is part of
neither.

.. list-table:: Results
   :header-rows: 1

   * - Run
     - States
     - Time (4 threads)
     - Result
   * - ordering, six requests held
     - 1,804,688
     - 53 s
     - no error
   * - ordering, five requests held, with the drain property
     - 160,168
     - 15 s
     - no error
   * - issue, two requests, with aged batches
     - 917,813
     - 21 s (2 threads)
     - no error
   * - ordering, six requests held, with the drain property (not in
       ``make model``)
     - 1,804,688
     - 240 s
     - no error
   * - ordering, seven requests held, without the drain property (not in
       ``make model``)
     - 7,881,680
     - 268 s
     - no error
   * - issue, three requests (not in ``make model``)
     - over 17,000,000
     - stopped at 229 s
     - no error up to there

The two runs of six and seven requests were made with the rule set that is
committed, before the drain property was split off. The rows without aged
batches were run before that rule was added. With the batch rule, ``make
model`` at two threads took 3 minutes, and all 14 variants were caught.

Broken rule sets
----------------

Each model has a ``VARIANT`` constant. Variant 0 is the block's rule set, and
each other variant breaks one rule. ``make model-variants`` expects every
variant to stop with the error in the table.

.. list-table::
   :header-rows: 1

   * - Model and variant
     - Broken rule
     - Error reported
   * - ordering 1
     - No age order between the ports (the GPU entry is decided first), as
       in the plan before finding DR-02
     - overlapping request issued ahead of an older one
   * - ordering 2
     - Age order taken from the mapper registers only, as :doc:`spec`
       states it (counterexample C1)
     - overlapping request issued ahead of an older one
   * - ordering 3
     - Bypass ignores a refill whose read address is registered
     - entry written into a full window
   * - ordering 4
     - A queue word is freed when its refill wins the read port
     - queue word read and written at one edge
   * - ordering 5
     - Ready ignores the skid buffer (run with ``IN_FLIGHT`` 9)
     - transfer into a full port register
   * - ordering 6
     - No same-address block in the window
     - overlapping request issued ahead of an older one
   * - issue 1
     - The granted bank's candidate is not masked (run with tPPD of 1)
     - PRE granted to a bank that is not active
   * - issue 2
     - ACT-2 competes as an ordinary candidate, after PRE and ACT-1, as in
       the plan before finding DR-04
     - only column commands may stand between ACT-1 and ACT-2
   * - issue 3
     - No aged-PRE rule
     - column command while the oldest aged request waits for a PRE
   * - issue 4
     - PREab ignores tWR
     - tWR before PREab
   * - issue 5
     - Column grant ignores tWTR (run with tWTR_L of 4, since a batch holds
       reads back for two cycles after its write, which covers 3)
     - tWTR_S or tWTR_L
   * - issue 6
     - Refresh ahead of a waiting ACT-2, as :doc:`spec` orders it
       (counterexample C2)
     - only column commands may stand between ACT-1 and ACT-2
   * - issue 7
     - Aged entries ranked by the phase's source before age (counterexample
       C3)
     - column command while the oldest aged request waits for a PRE
   * - issue 8
     - An aged batch holds the other direction back until its cap, whether
       or not a column of its direction is offered
     - aged request not issued within its bound

Decisions the specification leaves open
---------------------------------------

- **Older flag.** Each entry in a port carries the number of older entries
  still in the other port. It is set at the transfer edge (the CPU entry of
  the same edge counts for the GPU entry) and counts down as the other port
  enqueues. The mapper entry of the other port is older when this count is
  above zero.
- **Entries behind the other mapper.** An entry waits while the other port
  holds two or more older entries, because those behind the mapper register
  have no bank yet (see C1).
- **Queue word lifetime.** A queue word stays occupied until the memory has
  read it (edge 2 of the refill), not until its refill wins the read port.
  A word that is read and written at the same edge is taken as an error,
  since the memory's result for it is not stated.
- **Queue write in flight.** The enqueue writes the memory at the edge that
  leaves the mapper register, so the "write in flight" condition of the
  bypass never holds in the model.
- **Ready.** Ready is registered and is 1 while the port register and skid
  buffer hold two entries or fewer after the edge.
- **Activating and precharging.** The bank machine is active from ACT-2 and
  idle from PRE, with the tRCD and tRP counters gating the next command. This
  is how the picker's look-ahead to the grant edge is obtained.
- **Refresh and a waiting ACT-2.** PREab waits while an ACT-2 waits (see C2).
- **Aged entries.** Aged entries go oldest first in the window and in the
  arbiter, whatever their source (see C3).
- **REFab timer.** tREFI is counted from the last REFab.
- **Aged bound.** The specification states no bound for an aged request. The
  model uses 40 cycles at its values, which covers an older aged entry in the
  same bank, a row change and a refresh.

Counterexamples
---------------

C1. Overtaking through the skid buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the ordering model with the age order of :doc:`spec` (Pipeline),
which compares the two mapper registers only. Edges from the first transfer:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 1, 2
     - GPU requests Ga and Gb (bank 0) are accepted.
   * - 3
     - CPU Ca and GPU Gc (bank 1) are accepted at one edge, so Ca is older.
       Ga bypasses into bank 0's window.
   * - 4
     - CPU Cb (bank 1) is accepted. Gb bypasses, which fills bank 0's window.
   * - 5
     - CPU X and GPU Y (bank 0, overlapping) are accepted at one edge, so X
       is older. Ca bypasses into bank 1. Gc waits behind the older Ca.
   * - 6
     - Ga is granted. Gc bypasses into bank 1. Cb waits behind the older Gc,
       so X goes into the CPU skid buffer. Y enters the GPU mapper register.
   * - 7
     - Cb is written into bank 1's queue. Y sees bank 0's queue empty, a free
       slot and no older bank-0 entry in the CPU mapper register, and
       bypasses. X enters the CPU mapper register.
   * - 8
     - Y is granted before X.

This breaks the rule of :doc:`interface` (Ordering) that overlapping requests
reach the DRAM in acceptance order. The bypass rule and the enqueue order of
:doc:`spec` (Pipeline) must also hold back an entry while the other port has
older entries behind its mapper register, whose banks are not known. The
model's rule (wait while two or more older entries are in the other port)
passes. Directed test: ``test=ordering`` runs this port sequence on every
memory, with X a CPU write and Y a GPU read of the same place. It checks the
planned transfer edges, that the CPU port still holds X while Y has left the
GPU port (by ready, after one more transfer on each port), and that X's
column command comes before Y's.

C2. PREab between ACT-1 and ACT-2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the issue model. Bank 0 is granted ACT-1 at the edge where tREFI
expires. In the next cycle refresh is due and PREab is legal on every bank,
and :doc:`spec` (Arbiter) ranks refresh (step 2) above a waiting ACT-2 that
has not yet been left out twice (step 4). PREab is granted between ACT-1 and
its ACT-2.

This breaks the rule of :doc:`interface` (DFI command output) that only
column commands stand between ACT-1 and ACT-2, and the refresh rule that a
waiting ACT-2 is still sent. The model holds PREab while an ACT-2 waits.
Directed test: ``test=refresh`` sweeps the transfer of a lone request to an
idle bank over seven edges before REFab + tREFI, one per refresh, and finds
the last ACT-1 that is still granted before refresh blocks it, which is the
ACT-1 granted at the edge where refresh falls due. Every ACT-1 ahead of the
refresh must be followed by its ACT-2 before PREab, and the DRAM checker
fails any command other than a column command between ACT-1 and ACT-2.

C3. Aged requests ranked by source
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found by the issue model with the ranking of :doc:`spec` (Window and picker,
Arbiter), where aged entries are ranked by the running phase's source before
age, and the window holds back column commands only while the oldest aged
entry's PRE is not ready.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 16
     - A CPU read of row 0 enters bank 0's window. The bank is idle.
   * - 17
     - A GPU read of row 1 enters the same window, and the phase turns to
       the GPU.
   * - 18 to 20
     - The GPU request ranks first, so ACT-1 and ACT-2 open row 1. The CPU
       request reaches its age cap at 19, the GPU request at 20.
   * - 22
     - Both are aged. The picker ranks the GPU request first by its source
       and presents its READ. The PRE that the older CPU request needs is
       ready, so the aged-PRE rule does not apply.
   * - 23
     - The READ of row 1 is granted while the oldest aged request waits for
       a PRE.

This breaks the rule of :doc:`interface` (Scheduling as seen at the ports)
that a bank issues no column command while its oldest aged request waits for
a PRE. The same ranking let an older aged request wait more than 24 cycles in
an earlier run with four requests, in which refresh closed its row before
its column command and the phase then favoured a younger aged request. The
model ranks aged entries oldest first, whatever their source, in the window
and in the arbiter, which matches an age cap that overrides the phase. The
specification should state this and give a bound for an aged request.
Directed test: the last case of ``test=ordering`` sends a CPU read of row 0
and a GPU read of row 1 to a bank open on row 2, in an all-GPU quantum with
tRCD 30 and ``AGE_CAP`` 32. It checks that the GPU read gets the ACT and
that both are aged before its READ is allowed, and then that the CPU read is
served first.

Other observations
------------------

- The mask on the granted bank's candidate is hidden by the rank counters at
  every tPPD and tCCD_L of 2 or more, and by the waiting ACT-2 after an
  ACT-1. With tPPD of 1 a stale PRE candidate is granted to a bank that is
  already idle (variant 1). The mask is needed, and a test with tPPD = 1
  would show its loss.
- With tREFI of 8 at the model's values, refresh fell due between an ACT-2
  and its column command three times in a row, and each PREab closed the row
  again, so an aged request waited over 40 cycles. This needs a tREFI close
  to the refresh overhead and does not arise at the block's values, so the
  model runs with tREFI of 12.

What the models leave out
-------------------------

- Parity errors and the retire path, BL32 (and ``BL32_EXTRA``), urgent QoS
  and ``URGENT_AGE_CAP``.
- Activation, drain, disable and both resets. The issue model starts with
  every bank idle.
- The quantum controller's arithmetic: the phase may change in any cycle,
  which is more often than the block allows.
- More than one memory, and more than two banks. Write-port contention
  between memories does not exist in the block, and two banks in two groups
  are enough for every rule between banks.
- In the ordering model, states with more than six requests held. A skid
  buffer can fill only while a bank's window and queue are full, so the
  port-overflow check of variant 5 runs with nine.
- In the issue model, runs of more than three requests and the tREFI and
  tFAW values of the block. A run with four requests did not finish within
  the time limit.
