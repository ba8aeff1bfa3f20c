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
