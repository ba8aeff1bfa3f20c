Interface
=========

Lyrebird-SCH has two request ports, a DFI command output, a column report
output, a register port on its own clock, and scan. This page gives everything
that can be seen at those ports, with every number that a testbench needs.
Cycle numbers count rising edges of ``sch_clk`` unless ``cfg_clk`` is named.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``sch_clk``
     - in
     -
     - Scheduler clock, the channel's command clock: 0.9375 ns for
       LPDDR5X-8533, 1.25 ns for LPDDR5-6400
   * - ``sch_rst_n``
     - in
     - async
     - Scheduler reset, active low, asynchronous assert
   * - ``cfg_clk``
     - in
     -
     - Register clock, 10 ns, asynchronous to ``sch_clk``
   * - ``cfg_rst_n``
     - in
     - async
     - Register reset, active low, asynchronous assert
   * - ``cpu_req_valid``
     - in
     - sch_clk
     - CPU descriptor offered
   * - ``cpu_req_ready``
     - out
     - sch_clk
     - CPU descriptor accepted at this edge if valid (a register output)
   * - ``cpu_req_desc[71:0]``
     - in
     - sch_clk
     - CPU request descriptor
   * - ``gpu_req_valid``, ``gpu_req_ready``, ``gpu_req_desc[71:0]``
     - in, out, in
     - sch_clk
     - The same for the GPU
   * - ``dfi_cs_p0``
     - out
     - sch_clk
     - Command valid; 0 is a deselect
   * - ``dfi_address_p0[13:0]``
     - out
     - sch_clk
     - CA bus for both halves of the cycle: [6:0] rising edge, [13:7] falling edge
   * - ``col_valid``
     - out
     - sch_clk
     - A column command (or a retired request) is reported in this cycle
   * - ``col_write``
     - out
     - sch_clk
     - 1 for a write
   * - ``col_bank[3:0]``
     - out
     - sch_clk
     - Bank, {bank group, bank}
   * - ``col_length[1:0]``
     - out
     - sch_clk
     - Length field of the request
   * - ``col_id[15:0]``, ``col_wbuf[7:0]``, ``col_qos[3:0]``
     - out
     - sch_clk
     - ID, write-buffer index and QoS of the request
   * - ``col_source``
     - out
     - sch_clk
     - 0 for the CPU port, 1 for the GPU port
   * - ``col_error``
     - out
     - sch_clk
     - The request failed a parity check and was retired without a DRAM command
   * - ``reg_req``
     - in
     - cfg_clk
     - Register access request (level)
   * - ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``
     - in
     - cfg_clk
     - Access type, register number and write data, stable while ``reg_req`` = 1
   * - ``reg_ack``
     - out
     - cfg_clk
     - Access acknowledge (level)
   * - ``reg_rdata[31:0]``
     - out
     - cfg_clk
     - Read data, valid while ``reg_ack`` = 1
   * - ``scan_en``, ``scan_mode``
     - in
     -
     - Scan shift enable, test mode (0 in functional use)
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     -
     - Scan chain inputs and outputs

Outputs ``*_req_ready``, ``dfi_cs_p0`` and ``col_valid`` fall as soon as
``sch_rst_n`` asserts, and ``reg_ack`` as soon as ``cfg_rst_n`` asserts, even
with the clock stopped. All other outputs leave registers.

Request ports
-------------

A descriptor is transferred at a rising edge where ``valid`` and ``ready`` are
both 1. Once ``valid`` is 1, the descriptor must stay unchanged and ``valid``
high until that transfer. ``ready`` can fall without a transfer. It is low while
the scheduler is in reset, before its configuration has been fetched after a
reset, while it is disabled, and when the port's buffers are full. A port
that is the only one sending accepts one descriptor every cycle while the
queues it sends to have room, whether its descriptors go straight to a
window or are written into a queue.

.. list-table:: Descriptor
   :header-rows: 1

   * - Bits
     - Field
   * - [39:0]
     - Byte address
   * - [40]
     - Write (1) or read (0)
   * - [42:41]
     - Length: 0 is BL16 (32 bytes). Any other value is BL32 (64 bytes) and is
       reported back unchanged
   * - [46:43]
     - QoS
   * - [62:47]
     - ID
   * - [70:63]
     - Write-buffer index
   * - [71]
     - Parity: the exclusive OR of all 72 bits is 1 (odd parity)

A descriptor with wrong parity is still accepted, counted in ``DESC_ERRORS`` and
retired through the column report with ``col_error`` = 1 (see below).

Address map
~~~~~~~~~~~

The column, bank and row are fields of the byte address at programmable bit
positions (register ``ADDR_MAP``); address bits above 39 read as 0::

    column[5:0] = address[COL_POS  +: 6]
    bank[3:0]   = address[BANK_POS +: 4] ^ (BANK_XOR ? row[3:0] : 0)
    row[17:0]   = address[ROW_POS  +: 18]

The bank number is {bank group[1:0], bank[1:0]}. A BL16 request covers its
column. A BL32 request covers the aligned pair of columns ``{column & ~1,
column | 1}``. The gap between its two halves is kept by ``BL32_EXTRA``,
which is programmed from the timing tables, and the block has no other rule
for it.

Ordering
~~~~~~~~

Requests to different addresses may be served in any order. Two requests
*overlap* when they map to the same bank and row and their column ranges share
a column. Overlapping requests reach the DRAM in acceptance order, whatever
their directions and ports. Acceptance order is the order of the transfer edges;
when both ports transfer at the same edge the CPU descriptor counts as the
older. Every accepted request is reported exactly once on ``col_*``, either with
its column command or as a retired request.

DFI command output
------------------

``dfi_address_p0[6:0]`` carries CA[6:0] for the rising half of the CK cycle,
``dfi_address_p0[13:7]`` CA[6:0] for the falling half. The block issues at most
one command a cycle. With ``dfi_cs_p0`` = 0 the address is 0. The fields follow
the layout of the LPDDR5 command truth table (JEDEC JESD209-5, LPDDR5 standard,
command truth table); BA[1:0] is the bank and BG[1:0] the bank group.

.. list-table:: Command encoding (CA6 ... CA0)
   :header-rows: 1

   * - Command
     - Rising half
     - Falling half
   * - ACT-1
     - R17 R16 R15 R14 1 1 1
     - R13 R12 R11 BG1 BG0 BA1 BA0
   * - ACT-2
     - R10 R9 R8 R7 0 1 1
     - R6 R5 R4 R3 R2 R1 R0
   * - PRE (per bank)
     - 0 1 1 1 0 0 0
     - 0 0 0 BG1 BG0 BA1 BA0
   * - PREab
     - 1 1 1 1 0 0 0
     - 0 0 0 0 0 0 0
   * - REFab
     - 1 0 1 1 0 0 0
     - 0 0 0 0 0 0 0
   * - RD16
     - C5 C4 C3 C2 0 0 1
     - 0 C1 C0 BG1 BG0 BA1 BA0
   * - RD32
     - C5 C4 C3 C2 1 0 1
     - 0 C1 C0 BG1 BG0 BA1 BA0
   * - WR16
     - C5 C4 C3 C2 1 1 0
     - 0 C1 C0 BG1 BG0 BA1 BA0
   * - WR32
     - C5 C4 C3 C2 0 1 0
     - 0 C1 C0 BG1 BG0 BA1 BA0

ACT-2 follows its ACT-1 after one or two cycles. Only a column command can
stand between them. A BL32 command carries the request's own column bits.

DRAM timing
~~~~~~~~~~~

Each rule is a least distance in cycles between the issue edges of two
commands, from the register of the same name. The block measures tRCD, tRAS,
tRC, tRRD and tFAW from ACT-2, which is never shorter than measuring from
ACT-1.

.. list-table::
   :header-rows: 1

   * - Rule
     - From
     - To
     - Scope
   * - tRCD
     - ACT-2
     - RD or WR
     - bank
   * - tRAS
     - ACT-2
     - PRE, PREab
     - bank
   * - tRC
     - ACT-2
     - ACT-1
     - bank
   * - tRP
     - PRE
     - ACT-1
     - bank
   * - tRPab
     - PREab
     - REFab, ACT-1
     - all banks
   * - tRFCab
     - REFab
     - any command but a deselect
     - all banks
   * - tWR
     - WR
     - PRE, PREab
     - bank (write latency, burst and write recovery together)
   * - tRTP
     - RD
     - PRE, PREab
     - bank
   * - tRRD
     - ACT-2
     - ACT-1
     - any two banks
   * - tFAW
     - ACT-2
     - the fifth ACT-1
     - a window of four activates
   * - tPPD
     - PRE or PREab
     - PRE or PREab
     - any
   * - tCCD_L, tCCD_S
     - RD or WR
     - RD or WR
     - same bank group, other group
   * - tWTR_L, tWTR_S
     - WR
     - RD
     - same group, other group (write latency and burst included)
   * - tRTW
     - RD
     - WR
     - any
   * - tAAD
     - ACT-1
     - ACT-2
     - at most 8 cycles (fixed)

After a BL32 command every rule that starts at it (tCCD_L, tCCD_S, tWTR_L,
tWTR_S, tRTW, tWR, tRTP) is longer by ``BL32_EXTRA`` cycles. Settings of 2 and
more are kept exactly: with nothing else in the way, a command follows in the
first cycle that all its rules allow. A rule set to 0 or 1 acts as 2.
After a BL32 command each of those rules acts as the larger of 2 and its
setting plus ``BL32_EXTRA``. Two commands to one bank are always at least
3 cycles apart, except ACT-1 and its own ACT-2. ACT-2 counts as a command to
its bank.

Scheduling as seen at the ports
-------------------------------

- Each bank serves its oldest ``WINDOW_DEPTH`` (4) requests from a window, and
  queues up to 32 more in arrival order. Only window requests are scheduled.
- A bank's window picks, among the requests whose next command its bank allows:
  a request past its age cap first, then one from the current phase's source,
  then a row hit, then the oldest. A request is past its age cap once it has
  waited ``AGE_CAP`` cycles in the window (``URGENT_AGE_CAP`` when its QoS is at
  least ``URGENT_QOS``). A request of the other source is only taken when the
  bank holds no eligible request of the phase's source that its bank allows.
- While a bank holds an eligible aged request, it serves only the oldest of
  them (and retires), so a row hit cannot keep reloading the tWR or tRTP that
  an aged row miss waits for.
- Aged column requests turn the bus round in batches. While no batch is
  open and some bank offers an aged column request of the direction opposite
  to the last column command, no column command of the last direction is
  issued until the bus has turned (tRTW or tWTR). The first column command
  issued under that rule opens a batch in its direction. While the batch is
  open no column command of the other direction is issued. The batch closes
  after the column that opens it and ``AGED_BATCH`` (32) more, or at the first
  cycle in which no bank offers a column request of its direction and none of
  its column commands was issued in the two cycles before. A reset closes it.
- Across banks the block takes a column command first, then a waiting ACT-2,
  then PRE and ACT-1. Within each class an aged request comes first, then,
  among requests that are not aged, one of the phase's source. Ties go
  round-robin in two steps: to the first bank group with a request after the
  group of the last grant, and within that group to the first bank with a
  request after the group's own last grant (bank group = bank number / 4).
- A request with a parity error is retired: it gets no DRAM command, and is
  reported on ``col_*`` with ``col_error`` = 1 in a cycle that carries no
  column command (``dfi_cs_p0`` = 0 in that cycle). Its fields on ``col_*`` are
  those stored and can be wrong. The data path must transfer no data for it.
  A retire is no DRAM command. It does not count for the 3-cycle rule, and its
  cycle within the class order is free.

Column report
~~~~~~~~~~~~~

``col_*`` is valid in exactly the cycle in which the column command is on
``dfi_*``. ``col_length`` is the descriptor's field. ``col_error`` is 0 for a
column command.

Refresh
~~~~~~~

All-bank refresh is due every ``tREFI`` cycles while the scheduler is active
or draining.
Once it is due, no ACT-1, PRE or column command is issued, and a waiting
ACT-2 is still sent before PREab. PREab follows as soon as tRAS, tWR, tRTP and
tPPD allow it on every bank,
REFab after tRPab, and the next command after tRFCab. The timer starts at
each REFab, so with row hits on every bank REFab is at most
``tREFI + max(tRAS, tWR, tRTP) + BL32_EXTRA + tRPab + 8`` cycles after the
previous one, and ``tREFI`` is programmed that much below the device's
interval (see `Timing tables`_). ``tREFI`` = 0 turns refresh off as soon as it
is committed, although a refresh that has already fallen due is completed.
The interval started at the last REFab runs on, and refresh falls due at its
end once ``tREFI`` is nonzero again.

Enable, disable and drain
~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler is *active* while the committed ``CTRL.ENABLE`` is 1 and its
configuration has been fetched. Activation is the edge at which both
``ready`` outputs rise. On becoming active every bank is taken as unknown: the
first commands after those of a drain are PREab and then REFab. The activation PREab and REFab are
sent also with ``tREFI`` = 0. PREab is not issued before 511 cycles nor REFab
before 512 cycles after activation, which covers
any command that another bus owner sent before (every tRAS, tWR, tRTP and
tRFCab setting). Traffic is accepted from activation on, the first transfer
at the edge after it, and a reset of ``sch_clk`` counts as the same restart.

Clearing ``CTRL.ENABLE`` (by a commit) drops both ``ready`` outputs, lets every
queued request finish, then issues PREab, after which ``STATUS.IDLE`` = 1 and
the block issues nothing more (no refresh either): the PHY owns the bus.
Initialisation, mode register and ZQ commands are the PHY's; the PHY owns the
bus whenever the scheduler is not active and idle.

An enable committed during a drain ends it at activation, and the requests
of the drain that are left are served after the activation PREab and REFab.
A command of the drain can still be issued at activation or at the edge
after it, and the ACT-2 of such an ACT-1 up to two edges after activation.

Latency and rate
~~~~~~~~~~~~~~~~

These are measured at the ports.

- **Idle-bank latency.** A request to an idle bank, with no other command
  eligible and no refresh due, puts its ACT-1 on ``dfi_*`` 5 cycles after its
  transfer edge (the edge of transfer is 0, ACT-1 leaves the register at edge
  5). The bound is 7.
- **Refill latency.** When a column command frees a window slot and the bank's
  queue is not empty, the oldest queued request is in the window 3 cycles after
  the grant (4 when the other bank of the same memory refills in the same
  cycle). The grant is one cycle before the command appears on ``dfi_*``, and a
  request that enters the window at edge *w* can appear on ``dfi_*`` at edge
  *w* + 3 at the earliest, so the refill latency is read at the ports as
  (refilled request's command edge) - (freeing command's edge) - 2, in a case
  where the refilled request is the only one its bank allows. The bound is 4.
- **Sustained rate.** With row hits spread over the four bank groups and BL16,
  one column command every 2 cycles (tCCD_S = 2).

Phase split
~~~~~~~~~~~

Quanta of ``QUANTUM_LENGTH`` cycles (at least 1,024) run back to back from
activation. Each quantum runs a CPU phase of ``CPU_PHASE`` cycles and then a GPU
phase for the rest. The counts for a quantum are taken over a counting window
that ends 64 cycles before the quantum ends and is ``QUANTUM_LENGTH`` long, so
the split is computed in time for the next quantum. In each counting window:

- ``CPU`` and ``GPU`` are the sums over its cycles of the CPU and GPU requests
  held (accepted into a queue or window and not yet issued or retired), and
- ``Dq`` is the number of distinct 8-bit folds (``id[15:8] ^ id[7:0]``) of GPU
  IDs accepted in it, and ``D4`` that number over it and the three counting
  windows before it (so ``D4 >= Dq``, both at most 256).

With ``W`` = ``WEIGHT`` (4.4 fixed point), GPU_PRO in 1/256 units is::

    CPU == 0          : GPU_PRO = 256
    else GPU == 0     : GPU_PRO = 0
    else              : frac  = floor(GPU * 1024 / (CPU + GPU))
                        ratio = (D4 == 0) ? 0 : floor(Dq * 1024 / D4)
                        GPU_PRO = min(256, (W * frac * (1024 + ratio)) >> 16)
    CPU_PHASE = ((256 - GPU_PRO) * QUANTUM_LENGTH) >> 8

The first quantum after activation uses GPU_PRO = 128. A new
``QUANTUM_LENGTH`` takes effect at the next quantum boundary, a new ``WEIGHT``
at the next computation.

Register port
-------------

An access is a four-phase handshake on ``cfg_clk``: the host raises ``reg_req``
with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the block raises
``reg_ack`` (with ``reg_rdata`` for a read), the host drops ``reg_req``, and
the block drops ``reg_ack``. ``reg_ack`` rises two ``cfg_clk`` edges after the
edge that first sees ``reg_req``. ``reg_addr`` is a register number. Unlisted
numbers read 0 and ignore writes.

After a ``cfg_clk`` reset no edge before the third after release sees
``reg_req``, and no access is acknowledged before the first edge in the table
below, which depends on the state of the scheduler. Edges are the rising
``cfg_clk`` edges counted from the release of ``cfg_rst_n``, the first edge
after release being edge 1. An access gets ``reg_ack`` at the first edge, or
two edges after the edge that first sees ``reg_req`` if that is later, so an
access presented in the first cycle after release is acknowledged at the first
edge itself.

.. list-table:: First acknowledge after a reset
   :header-rows: 1

   * - Reset
     - First edge
   * - ``cfg_rst_n`` alone, the scheduler running
     - 14
   * - Both, with ``sch_rst_n`` released no later than ``cfg_rst_n``
     - 14
   * - ``cfg_rst_n`` while ``sch_rst_n`` stays asserted until edge 6 or later
     - 8

A release of ``sch_rst_n`` between those two cases gives a first edge from 8
to 14. A reset of ``sch_clk`` alone during the reload that follows a reset of
``cfg_clk`` alone gives a first edge from 8 to 18, and the defaults are kept
where the register block sees the scheduler in reset (see `Resets`_). Each
further such reset can delay it again: two 3 ns resets 20 to 35 ns apart
give a first edge from 8 to 23, so a host waits for ``reg_ack``.
Otherwise a reset of ``sch_clk`` alone leaves the register port as it is,
during the reset and after it, so an access presented in the first cycle
after ``sch_rst_n`` is released is acknowledged at the third edge, as any
other.

.. list-table:: Registers
   :header-rows: 1
   :widths: 8 18 8 66

   * - No.
     - Name
     - Access
     - Fields (reset value)
   * - 0x00
     - CTRL
     - RW
     - [0] ENABLE (0)
   * - 0x01
     - COMMIT
     - RW
     - Write [0] = 1 to commit all configuration registers. Reads [0] BUSY,
       [1] REFUSED (the last commit was refused)
   * - 0x02
     - STATUS
     - RO
     - [0] SCH_RESET_SEEN and [1] CFG_RESET_SEEN (sticky, cleared by the read
       that returns them), [2] SCH_IN_RESET, [3] CONFIGURED, [4] ACTIVE,
       [5] IDLE (1 while the block issues nothing, from reset to activation
       and after a drain's PREab)
   * - 0x03
     - ADDR_MAP
     - RW
     - [5:0] COL_POS (5), [13:8] BANK_POS (11), [21:16] ROW_POS (15),
       [24] BANK_XOR (0)
   * - 0x04
     - TIMING_ACT
     - RW
     - [5:0] tRCD (20), [13:8] tRAS (45), [22:16] tRC (64), [29:24] tRRD (6)
   * - 0x05
     - TIMING_PRE
     - RW
     - [5:0] tRP (20), [13:8] tRPab (23), [21:16] tPPD (2), [29:24] tFAW (22)
   * - 0x06
     - TIMING_COL
     - RW
     - [5:0] tCCD_S (2), [13:8] tCCD_L (4), [21:16] tRTW (16),
       [29:24] BL32_EXTRA (4)
   * - 0x07
     - TIMING_WR
     - RW
     - [5:0] tWR (52), [13:8] tRTP (10), [21:16] tWTR_S (22), [29:24] tWTR_L (26)
   * - 0x08
     - REFRESH
     - RW
     - [12:0] tREFI (3033), [24:16] tRFCab (299)
   * - 0x09
     - AGE
     - RW
     - [7:0] AGE_CAP (128), [15:8] URGENT_AGE_CAP (32), [19:16] URGENT_QOS (12)
   * - 0x0A
     - QUANTUM
     - RW
     - [15:0] QUANTUM_LENGTH (4096; a value below 1024 is stored as 1024),
       [23:16] WEIGHT (0x10, which is 1.0)
   * - 0x10
     - DESC_ERRORS
     - RO
     - [15:0] CPU and [31:16] GPU descriptors that failed parity (saturating)
   * - 0x11
     - ENTRY_ERRORS
     - RO
     - [15:0] queue entries that failed parity at refill (saturating)
   * - 0x12
     - PHASE
     - RO
     - [8:0] GPU_PRO of the running quantum, [31:16] its CPU_PHASE. Reads
       GPU_PRO 128 and CPU_PHASE 0 after a reset of ``sch_clk`` until
       activation
   * - 0x13
     - DISTINCT
     - RO
     - [8:0] Dq and [24:16] D4 of the last counting window
   * - 0x14
     - ID
     - RO
     - [3:0] METAL (0), [7:4] MINOR (1), [11:8] MAJOR (3), [19:12] BLOCK
       (0x01); writes are ignored

Registers 0x03 to 0x0A, with CTRL, are the *configuration*. The block
schedules only with committed values. The timing fields reset to values that
are safe on both speed grades (see `Timing tables`_), and the integrator
programs the device's own values.

Timing tables
~~~~~~~~~~~~~

The block serves an LPDDR5-6400 channel at tCK = 1.25 ns and an LPDDR5X-8533
channel at tCK = 0.9375 ns. The table below gives each grade's register values
in cycles. They come from one set of device times, which are the times that
the 6400 values of releases 1.x were rounded up from:

- tRCD 18 ns, tRAS 42 ns, tRC 60 ns (tRAS + tRP), tRRD 5 ns, tRP 18 ns,
  tRPab 21 ns, tFAW 20 ns and tRFCab 280 ns, each divided by tCK and rounded
  up,
- tREFI from the device's 3.9 us, less the longest wait of a due refresh (see
  `Refresh`_): the register holds ``floor(3.9 us / tCK) - (max(tRAS, tWR,
  tRTP) + BL32_EXTRA + tRPab + 8)``, so that no two REFab commands are more
  than 3.9 us apart,
- tPPD, tCCD_S, tCCD_L and ``BL32_EXTRA`` in clock cycles, the same on both
  grades,
- the rules that hold a latency, from the write latency WL, the read latency RL,
  the burst of 2 cycles (BL16) and the clock-to-data offset tWCKDQO of 2.5 ns
  at most:

  - tWR = WL + 2 + 1 + tWR(34 ns),
  - tRTP = 2 + tRTP(7.5 ns),
  - tWTR_S = WL + 2 + 1 + tWTR_S(6.25 ns), tWTR_L = WL + 2 + 1 + tWTR_L(10 ns),
  - tRTW = RL + 2 + tWCKDQO - WL.

WL and RL are 9 and 17 cycles at 6400. For 8533 they are taken at the same
time, 11.25 ns and 21.25 ns, rounded up to 12 and 23 cycles. A device with
other latencies, or other times for its density, is programmed with its own.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - LPDDR5-6400
     - LPDDR5X-8533
     - Reset
   * - tRCD
     - 6
     - 15
     - 20
     - 20
   * - tRAS
     - 6
     - 34
     - 45
     - 45
   * - tRC
     - 7
     - 48
     - 64
     - 64
   * - tRRD
     - 6
     - 4
     - 6
     - 6
   * - tRP
     - 6
     - 15
     - 20
     - 20
   * - tRPab
     - 6
     - 17
     - 23
     - 23
   * - tPPD
     - 6
     - 2
     - 2
     - 2
   * - tFAW
     - 6
     - 16
     - 22
     - 22
   * - tCCD_S, tCCD_L
     - 6, 6
     - 2, 4
     - 2, 4
     - 2, 4
   * - tRTW
     - 6
     - 12
     - 16
     - 16
   * - ``BL32_EXTRA``
     - 6
     - 4
     - 4
     - 4
   * - tWR
     - 6
     - 40
     - 52
     - 52
   * - tRTP
     - 6
     - 8
     - 10
     - 10
   * - tWTR_S, tWTR_L
     - 6, 6
     - 17, 20
     - 22, 26
     - 22, 26
   * - tREFI
     - 13
     - 3051
     - 4073
     - 3033
   * - tRFCab
     - 9
     - 224
     - 299
     - 299

The reset values are the 8533 grade's, except tREFI. Each least-distance rule
of the 8533 grade is at least as long in cycles as the 6400 one, so it also
holds at 1.25 ns, only more slowly. tREFI is a longest time, so its reset
value is the 6400 grade's count with the 8533 reset values' longest wait
(87 cycles): 3,033 cycles, which keeps REFab within 3.9 us at 1.25 ns and
within 2.93 us at 0.9375 ns. A block left at its reset values therefore
breaks no rule on either grade. tRC widens from 6 to 7 bits and tREFI from 12
to 13 bits, because 64 and 4,073 do not fit the old fields. Both still sit in
their old registers.

Releases 1.x reset tREFI to 3,120, which lets REFab come up to 69 cycles later
than 3.9 us after the previous one at their other reset values, and later
still when the intervals add up. A 6400 channel on those releases should
program 3,051 or less.

Identification
~~~~~~~~~~~~~~

ID names the block and its release, so that software can tell the releases
apart. It reads 0x0000_1320 in release 3.2: BLOCK 0x01 is this scheduler,
MAJOR 3, MINOR 2 and METAL 0 give release 3.2, and bits 31:20 read 0. The
value is a constant: every acknowledged read returns it, also while the
scheduler is in reset and in the first accesses after a ``cfg_clk`` reset, and
a write to 0x14 changes nothing.

.. list-table:: ID by release
   :header-rows: 1

   * - Release
     - ID
   * - 1.0, 1.1, 1.2
     - 0x0000_0000 (number 0x14 is unlisted there)
   * - 1.2.1
     - 0x0000_1121
   * - 2.0, 2.0.1, 3.0
     - 0x0000_1200 (releases 2.0.1 and 3.0 kept release 2.0's value)
   * - 3.1
     - 0x0000_1310
   * - 3.2
     - 0x0000_1320

MAJOR and MINOR count base-layer releases. METAL counts the metal-only
revisions of a base-layer release, from 0: release 1.2.1 is the first metal
revision of release 1.2's base layers.

Each field is one hexadecimal digit (BLOCK two), so that the value reads as
the release in a hexadecimal dump. BLOCK is 0x01, the smallest code that is
not 0, because release 1.2.1 added the register in metal, where each bit at 1
took one ``AO22`` of the spare cells. From release 2.0 the value is set by the
register block's parameters. A metal revision of release 3.2 that changes
METAL needs spare gates for each bit it changes (see the floorplan's spare
cells).

Commit
~~~~~~

Writing COMMIT[0] = 1 copies the configuration to the scheduler's clock
domain. BUSY reads 1 until the copy has been acknowledged there, typically
within 10 ``cfg_clk`` cycles. BUSY also reads 1 while the scheduler fetches
the committed copy after its own reset. A commit written while BUSY = 1 has no
effect, so software polls BUSY before it commits. A commit that is still
waiting when the scheduler is reset reads back REFUSED = 1 and must be
written again, because the scheduler cannot tell it from a transfer that it
acknowledged before the reset. A commit written while the scheduler is in
reset is refused the same way.
A commit is refused as a whole (REFUSED = 1, nothing changes) when its
ADDR_MAP differs from the active map and the scheduler is active or not idle.
Accepted timing values take effect for every counter loaded after the copy,
and a counter that is already running keeps its value. The refresh interval
also runs on when ``tREFI`` = 0 turns refresh off (see `Refresh`_). Register
writes between commits change nothing in the scheduler.

Before the scheduler's first accepted transfer there is no active map, so
that transfer is never refused. A ``QUANTUM_LENGTH`` committed in the last 64
cycles of a quantum takes effect one quantum later, because the next length
is taken when the counting window closes. Quanta run only while the scheduler
is active, and restart at activation.

The last accepted commit is kept in the ``cfg_clk`` domain as the *committed
copy*. It is what the scheduler fetches after its own reset, so uncommitted or
refused values never become active.

Status
~~~~~~

The RO registers are copies refreshed from the scheduler's domain by a
continuous snapshot handshake, every 200 ns or sooner, so a read can be up to
that old. A read while the scheduler is in reset is acknowledged by the usual
rule, with SCH_IN_RESET = 1 and the other scheduler fields as last copied.

Resets
------

Each reset is synchronised in its own domain by two flip-flops with
asynchronous assert and synchronous release. To take effect at a given rising
edge, a reset must assert at least 1 ns before that edge (``sch_clk``) or
6 ns before it (``cfg_clk``). Each clock must run at least three cycles while
its reset is held, and the first access or transfer can follow at the third
rising edge after release.

At power-up every register is unknown until its domain's reset is sampled at
a clock edge. With both resets asserted from power-up, no output and no level
between the two domains is unknown once each domain's reset has been
released, in either order, provided ``sch_rst_n`` ends more than two
``sch_clk`` cycles after the first rising edge of ``cfg_clk``. If it ends
earlier, the scheduler reads the register block's levels before their reset
has been sampled, and its restart request (an internal level) can stay
unknown for up to six ``sch_clk`` cycles after the later of that edge and
the release. A four-state simulation of a netlist can then leave ready and
other outputs unknown for good: on the final netlist, at some releases in
that window, ``cpu_req_ready``, ``gpu_req_ready``, ``dfi_cs_p0`` and
``dfi_address_p0`` stayed unknown after an enable and commit, while
register accesses were acknowledged. A
chip's four-state power-up simulation therefore releases ``sch_rst_n`` more
than two ``sch_clk`` cycles after ``cfg_clk``'s first rising edge. In
silicon each of those flip-flops holds 0 or 1; with the register block's
four crossing levels (``cfg_running``, ``restart_ack``, ``commit_req`` and
``snapshot_ack``) set to each of their 16 power-up values, the same
simulation of the final netlist ended with every output known, ready raised
and PREab and REFab issued (verification plan, Releases 3.1 and 3.2).

**Reset of ``sch_clk`` alone.** Ready falls at once and every queued request
is dropped without a report. The bank states become unknown. Once released,
the scheduler completes a restart request with the ``cfg_clk`` domain, so
that the register block never samples a flag or snapshot that the reset
changed. The request can start during the reset, and the exchange ends at
most 58 ns after the release: about 5 ns after it when the reset lasted 60 ns
or more, and within three ``cfg_clk`` cycles when the reset started 45 ns or
more after the previous exchange ended (see the specification's Registers
and crossings). The scheduler then fetches the committed copy, and ready
stays low until that is done and the copy has ENABLE = 1. Until the first snapshot after the exchange,
the status registers show the last one from before the reset. Activation then
restarts with PREab and REFab as above. An ACT-1 whose ACT-2 the reset cut off
is never completed: the ACT-1 alone opens no row, and the PREab that follows
activation closes every bank, but tAAD was broken, so the PHY should treat a
scheduler reset in mid-traffic as a reason to reinitialise the device.
DESC_ERRORS, ENTRY_ERRORS and DISTINCT restart from 0. SCH_RESET_SEEN is set.

**Reset of ``cfg_clk`` alone.** The scheduler keeps running on its shadow
copy. ``reg_ack`` falls at once. After release, the registers and the committed
copy are reloaded from the scheduler's shadow copy by the snapshot handshake
before any access is acknowledged (see `Register port`_ for the edge), so a
later commit cannot push default values into a running scheduler. If the
scheduler has never been configured, the first snapshot shows it and the
defaults are kept. If the scheduler is itself in reset, the defaults are kept
without a snapshot. A commit cut off by the reset has either fully taken effect or not at
all, and the reload shows which. CFG_RESET_SEEN is set.

**Both resets.** Defaults everywhere; the scheduler fetches the defaults, with
ENABLE = 0, so it stays inactive until software commits ENABLE = 1. Both
sticky bits read 1 after power-up. SCH_RESET_SEEN is set once, when the
register block first sees the scheduler's request for the committed copy, and
again after a ``cfg_clk`` reset while that request is still up.

Scan
----

``scan_mode`` = 1 selects the raw reset ports in place of the synchronisers,
and ``scan_en`` = 1 shifts the 16 chains. ASAP7's scan flip-flop has only an
inverted output, so a chain may invert; the chain lengths and inversions are in
the hand-off notes. In functional use both are 0.
