Views: hand-off SDC against the source constraints at FF
=========================================================

On the trial 03 layout, ``make views`` stopped at its comparison of the
hand-off SDC with the source constraints::

    views: func FF setup: source 156.80, hand-off 166.57

All figures below come from ``make views`` and our own timing sessions on
that layout's ``6_final.odb``, in a worktree at commit 7101af1 with the
changes described here, on 4 threads.

Cause
-----

The worst FF setup path of the comparison was not the request input but the
DFI command output from ``u_sch_reset.g_staged.output_stages[1]``. Both SDCs
give it the same data arrival (244.57 ps). They differ on the capture side,
where the router's timer takes the early arrival of the ``-reference_pin``
register and credits the clock path that this register shares with the
launching register::

    source:   g_bank[4].u_window.g_slot[2].stored[34]/CLK  1060.189
              clock reconvergence pessimism                   6.184
    hand-off: g_bank[12].u_window.candidate_fields[37]/CLK 1059.928
              clock reconvergence pessimism                  16.218

The two reference registers arrive 0.26 ps apart, so their arrivals explain
nothing. The source's register (picked by the sign-off helper with FF loaded
alone) leaves the launching register's branch after ``clkbuf_2_3__f_sch_clk``,
while the hand-off's shares ``clkbuf_leaf_13`` and ``clkbuf_4_5__f`` with it
as well. The credit is the late minus early arrival at the last shared
buffer, 6.18 against 16.22 ps, and 10.03 minus 0.26 gives the 9.77 ps.

With one corner loaded, the helper picks a register in a different branch at
each corner (``g_bank[5].u_window.candidate_fields[28]`` at SS and
``g_bank[4].u_window.age_left[0][7]`` at TT, both under ``clkbuf_4_5__f``).
No single register can therefore match the router's reading at SS, TT and FF
together. OpenSTA, which sign-off runs, times the same SDCs from the
reference's own arrival (late for setup) and gives no such credit
(``clock reconvergence pessimism 0.000``). In sta, the source constraints
read 170.34 ps at FF, near sign-off's 170.7 ps, and the hand-off SDC reads
170.30 ps. The router's timer read the source 14 ps below sign-off at FF
and, on the outputs, 32 ps below it at SS (49.63 against 81.73 ps).

Fix
---

- ``tools/views.mk`` compares the two SDCs in sta, one corner a session as
  sign-off does, for ``func`` and ``capture``. ``shift`` stays in the router,
  because OpenSTA passes no rising edge through a clock gate whose scan enable
  is held at 1, and most registers would be left unclocked.
- ``scripts/write_views.tcl`` also compares the worst setup and hold slack
  from the inputs and to the outputs of each clock. Before this change, a
  register path was the worst at SS and the port paths could not be seen there.
- The hand-off SDC's reference comment says that its slacks equal sign-off's
  in a timer that gives the reference pin no common-path credit.
- The arc comparison had never run on this layout. Since the crossing bounds
  end at ``[get_clocks ...]``, ``all_registers`` finds the model itself in
  the wrapper. Their hold false paths then cut every early arc of the 104
  outputs, and these 312 arcs failed. The model's wrapper now leaves the
  crossing exceptions out.

The source constraints are unchanged.

Results
-------

.. list-table:: Worst slack in ps, source against hand-off
   :header-rows: 1

   * - Mode, corner
     - Setup before (router)
     - Setup after (sta)
     - Hold before
     - Hold after
   * - func SS
     - 43.30, 43.30
     - 47.45, 47.45
     - 24.39, 24.39
     - 24.42, 24.42
   * - func FF
     - 156.80, 166.57
     - 170.34, 170.30
     - 8.05, 8.05
     - 8.06, 8.06
   * - shift SS
     - 497.73, 497.73
     - 497.73, 497.73
     - 24.39, 24.39
     - 24.39, 24.39
   * - shift FF
     - 705.18, 705.18
     - 705.18, 705.18
     - 8.05, 8.05
     - 8.05, 8.05
   * - capture SS
     - 497.73, 497.73
     - 506.01, 506.01
     - 24.39, 24.39
     - 24.42, 24.42
   * - capture FF
     - 705.18, 705.18
     - 708.15, 708.15
     - 8.05, 8.05
     - 8.06, 8.06

The largest port figure difference is 0.80 ps (func SS, outputs, 81.73
against 80.93 ps). A run with TT among the checked corners also passed
(func TT 140.08 against 140.02 ps). TT stays out of the check because each
sta session takes about a minute. The views run took 0.9 minutes before the
change, 7.4 after it and 12.6 with TT.

.. list-table:: Model arcs against the routed block, largest difference in ps (tolerance 2.0)
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Late
     - Early
     - ``cpu_req_valid`` hold (model, routed)
   * - SS
     - -0.01
     - -0.00
     - +0.50
     - -0.30
     - 138.98, 138.98
   * - TT
     - -0.00
     - -0.00
     - +0.29
     - -0.23
     - 108.77, 108.77
   * - FF
     - -0.01
     - -0.00
     - +0.32
     - -0.14
     - 90.27, 90.27

Every bad case of ``make views-case`` failed as it must. The hand-off SDC with
budgets from the clock port now differs in 13 figures.

Not checked
-----------

- Sign-off was not run. Its figures above are those of the trial 03 record.
- The shift comparison still runs in the router, and how sign-off times the
  registers behind held-open clock gates was not checked. In OpenSTA, the shift
  SDC's ``cfg_clk`` reference ``u_registers.software[65]`` sits behind a
  clock gate and gets no clock, so the ``cfg_clk`` port budgets of that file
  are lost there.
- The ``cpu_req_valid`` hold difference of releases 1.2 and 1.2.1 (3.09 ps
  at TT) does not appear on this layout, and its cause was not traced.
- The documents still describe the comparison in the router at SS and FF.

Release candidate: port hold at SS and the shift mode
------------------------------------------------------

On the release candidate layout, ``make views`` failed its comparison again,
in seven port figures::

    views: func SS hold_in_sch_clk: source 27.27, hand-off 28.52
    views: func SS hold_out_sch_clk: source 86.25, hand-off 85.0
    views: shift SS hold_out_sch_clk: source 62.68, hand-off 56.35
    views: shift FF setup_out_cfg_clk: source 4875.03, hand-off 4871.07
    views: shift FF hold_out_cfg_clk: source 56.08, hand-off 52.45
    views: capture SS hold_in_sch_clk: source 27.27, hand-off 28.52
    views: capture SS hold_out_sch_clk: source 86.25, hand-off 85.0

The figures below come from ``make views`` and our own timing sessions
(``report_checks -format full_clock_expanded``) on that layout's
``6_final.odb``, in a worktree at commit dbf41f9 with the changes described
here, on 4 threads.

Cause
~~~~~

There were two causes, one for ``func`` and ``capture`` and one for ``shift``.

In sta, ``at_mean_arrival`` takes at each corner alone the register nearest
the mean of the early and late arrivals. The hold checks count from the early
arrival of that register, and the setup checks from the late one. The hand-off
reference was chosen by the mean alone. At SS, the two registers lie 0.24 ps
apart in the mean but 1.26 ps apart in the early arrival, because their early
to late spread differs (36.6 against 34.6 ps)::

    source:   g_bank[7].u_window.candidate_fields[16]$_DFF_P_/CLK   204.840
              slack (input hold)   27.265     (output hold)   86.253
    hand-off: u_quantum.length[10]$_SDFFE_PP1P_/CLK              206.097
              slack (input hold)   28.523     (output hold)   84.996

Among the registers that lie within 0.25 ps of the mean at SS, half of this
spread ranges from 16.8 to 19.5 ps on ``sch_clk``, so no choice by the mean
alone can hold 1 ps. The source also takes a different register at FF
(``g_bank[10].u_window.candidate_fields[16]``).

In ``shift`` the comparison still ran in the router's timer, which credits the
reference pin with the clock path that it shares with the launching register.
The register chosen by ``at_mean_arrival`` in the router sits behind a clock
gate, because the router passes the clock through gates whose scan enable is
held at 1::

    shift SS, dfi_address_p0[0] hold, reference and credit
    source:   g_bank[14].u_window.g_slot[1].stored[2]$_DFF_P_/CLK    -12.004   slack 62.681
    hand-off: u_quantum.length[10]$_SDFFE_PP1P_/CLK                   -5.836   slack 56.349
    shift FF, scan_out[15] hold, reference and credit
    source:   u_registers.reg_rdata[29]$_SDFFE_PP0P_/CLK               -7.088   slack 56.084
    hand-off: u_registers.software[149]$_SDFFE_PP0P_/CLK               -3.764   slack 52.446

In sta, the hand-off's ``cfg_clk`` reference ``u_registers.software[149]``
got only a falling edge in ``shift`` (``(cfg_clk v) r ---:--- f 5142.51``).
Its ``cfg_clk`` port budgets were lost there ("No paths found"), as the
earlier record noted for ``u_registers.software[65]``.

Fix
~~~

- ``tools/views.mk`` compares ``shift`` in sta as well. As in sign-off, the
  registers behind clock gates are unclocked in that mode, in both SDCs.
- The source sessions now run before the hand-off SDCs are written. Each one
  records the reference that ``at_mean_arrival`` gives at its corner, and the
  early and late arrival of every register that gets a rising edge in that
  session (``logs/arrivals_<mode>_<corner>_source.txt``).
- ``scripts/write_views.tcl`` chooses the hand-off reference of each mode in
  plain Tcl from these records. It takes the register whose early and late
  arrivals lie nearest those of the source's reference at both SS and FF,
  ungated where one lies within 0.5 ps, and never a spare flop. The search on
  the routed database in the router is gone.
- ``scripts/handoff_sdc.tcl`` states this rule in the hand-off SDC and lists
  the early and late arrival of each reference at each corner.

The source constraints are unchanged.

.. list-table:: Hand-off references chosen, largest offset from the source's reference in early or late arrival
   :header-rows: 1

   * - Mode
     - ``sch_clk``
     - ``cfg_clk``
   * - func, capture
     - ``g_bank[0].u_window.candidate_fields[1]``, ungated, 0.60 ps
     - ``u_registers.software[147]``, behind a clock gate, 0.49 ps
   * - shift
     - ``g_memory[7].u_queue.write_pointer[8]``, ungated, 0.96 ps
     - ``u_registers.u_sync.q[3]``, ungated, 0.37 ps

No ungated ``cfg_clk`` register lies within 1.84 ps of the source's
reference in ``func``.

Results
~~~~~~~

.. list-table:: Largest difference among the port figures, source against hand-off, in ps (before: shift in the router)
   :header-rows: 1

   * - Mode, corner
     - Before
     - After
   * - func SS
     - hold_in_sch_clk 27.27, 28.52
     - setup_in_sch_clk 152.87, 152.28
   * - func FF
     - setup_in_sch_clk 266.33, 267.04
     - hold_in_sch_clk 11.82, 11.21
   * - shift SS
     - hold_out_sch_clk 62.68, 56.35
     - hold_out_sch_clk 88.54, 89.40
   * - shift FF
     - setup_out_cfg_clk 4875.03, 4871.07
     - hold_in_sch_clk 11.40, 10.74
   * - capture SS
     - hold_in_sch_clk 27.27, 28.52
     - setup_in_cfg_clk 4824.99, 4824.50
   * - capture FF
     - hold_out_cfg_clk 61.10, 61.72
     - hold_in_sch_clk 11.82, 11.21

Every figure now lies within 0.86 ps. The worst setup and hold slacks are
equal in both SDCs, except func FF setup (163.42 against 163.03 ps) and hold
at SS (func and capture 27.27 against 27.75 ps, shift 24.97 against 24.12 ps),
where a port path is the worst. ``shift`` reads lower in sta than in the
router (hold 24.97 against 27.89 ps at SS). Only 3923 of the 10152 ``sch_clk``
registers and 116 of the 759 ``cfg_clk`` registers get a rising edge there,
which moves the ``sch_clk`` mean, and with it the reference, 2.2 ps earlier at
SS.

.. list-table:: Model arcs against the routed block, largest difference in ps (tolerance 2.0)
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Late
     - Early
     - ``cpu_req_valid`` hold (model, routed)
   * - SS
     - +0.01
     - +0.00
     - +0.50
     - -0.32
     - 139.89, 139.89
   * - TT
     - +0.00
     - -0.00
     - +0.31
     - -0.29
     - 107.78, 107.78
   * - FF
     - +0.01
     - -0.00
     - +0.32
     - -0.20
     - 88.21, 88.21

Every bad case of ``make views-case`` failed as it must, and the hand-off SDC
with budgets from the clock port differs in 13 figures. The views run took
14.2 minutes, against about 7.5 before, because ``shift`` adds four sessions
in sta and each source session takes about 15 s longer to record its arrivals.

Not checked
~~~~~~~~~~~

- Sign-off was not run on this layout.
- One reference serves both corners, while the source takes a different
  register at each. The best register for ``shift`` on ``sch_clk`` is 0.96 ps
  off, and 0.86 ps of it shows in the figures, so another layout can exceed
  the 1.0 ps tolerance. The reference step prints the offset.
- In ``shift``, OpenSTA passes only the falling edge through a clock gate
  whose scan enable is held at 1, so the shift paths of the registers behind
  clock gates are not timed, here or in sign-off.
- TT stays out of the comparison.
- The documents still describe the reference choice by the mean, and the
  comparison of ``shift`` in the router.

Correction for release 2.0.1
----------------------------

The ``shift`` statements of this record were wrong about sign-off. It said
that sign-off, like our sessions, clocks only the ungated registers in
``shift``, so that the registers behind clock gates are timed by neither.
Sign-off reads a copy of the sequential Liberty without the clock gates'
condition on the falling arc, and its ``shift`` run of the release layout
clocks 10,144 ``sch_clk`` and 759 ``cfg_clk`` flops at SS, TT and FF. Only
our sessions, with the kit's files as installed, clocked 3,923 and 116. The
views now read Liberty copies without that condition, compare every mode at
SS, TT and FF, and write one hand-off SDC a corner (run record "Hand-off
2.0.1: shift clocked in full, one SDC a corner").
