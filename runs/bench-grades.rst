Bench at both grades: 0.9375 ns and 1.25 ns
===========================================

We ran the twelve runs of the bench at commit 7101af1, whose RTL (812f2bb)
and bench (9ab7329) are those of release 2.0 and have not changed since, at
``sch_clk`` = 0.9375 ns (LPDDR5X-8533) and at 1.25 ns (LPDDR5-6400). Each
period ran in Verilator and in the four-state simulator, with 4 threads and
the refill probe:

- ``make bench`` and ``make bench-four-state`` with the default
  ``BENCH_PERIOD``,
- the same with ``BENCH_PERIOD=+period_ns=1.25``.

Each period first ran with its own ``BENCH_DIR`` under the build folder, so
that both sets of logs stand side by side, and then once more with the plain
targets. Both rounds gave the same verdicts and figures.

.. list-table::
   :header-rows: 1

   * - Run
     - 0.9375 ns
     - 1.25 ns
   * - ``workload``, ``overload``, ``latency+parity``, ``random``,
       ``sch_reset``, ``cfg_reset``, ``registers``, ``quantum+aged_phase``,
       ``ordering+single_port_rate``, ``bank_groups``,
       ``rotation+batch_gap``
     - pass in both simulators
     - pass in both simulators
   * - ``refresh``
     - pass in both simulators
     - FAIL in both simulators, on the 8533 span (see below)

At each period the two simulators printed the same lines and figures,
except the four-state simulator's warning that the memory fault package has
no time unit and the padding of one field in the ``quantum`` probe lines.
With the build up to date, ``make bench`` took 6.9 s and each
``make bench-four-state`` 10.1 s.

Figures
-------

Every bound is in ``sch_clk`` cycles, except the refresh spans, which are
nine times 3.9 us converted at the period named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - 0.9375 ns
     - 1.25 ns
   * - ``cycles_per_column`` (workload, 8533 table)
     - 2.0
     - 2.000
     - 2.000
   * - ``cycles_per_column_with_refresh``
     -
     - 2.146
     - 2.146
   * - ``latency_cycles_per_column`` (8533 table)
     - 2.0
     - 2.000
     - 2.000
   * - ``idle_bank_latency_cycles``, every bank
     - 7 (exactly 5)
     - 5
     - 5
   * - ``refill_latency_cycles`` (at the ports)
     - 4 (exactly 3)
     - 3
     - 3
   * - ``refill_worst_cycles`` (probe, ``latency+parity``)
     - 4
     - 4
     - 4
   * - ``refill_port_conflicts`` (``latency+parity``)
     -
     - 60
     - 53
   * - ``overload_cycles_per_column``
     - 3.15
     - 2.786
     - 2.786
   * - ``overload_refresh_cycles_per_column``
     - 3.62
     - 3.221
     - 3.235
   * - ``overload_cap_255_cycles_per_column``
     - 3.15
     - 2.876
     - 2.848
   * - ``overload_longest_wait_cycles``
     - 2,900
     - 2,349
     - 2,347
   * - ``overload_turns_per_column``, longest read and write runs
     -
     - 0.041, 33 and 27
     - 0.041, 33 and 27
   * - ``batch_gap_cycles_per_column``
     - 4.469 + 0.05
     - 4.476
     - 4.476
   * - ``rotation``, longest wait of the held bank 1 and bank 0
     - 1,050
     - 58 and 26
     - 58 and 26
   * - ``rotation_bl32_cycles_per_column``
     -
     - 5.997
     - 5.997
   * - ``aged_phase_bank_0_longest_wait_cycles``
     - 1,178 a request ahead
     - 1,662
     - 1,673
   * - ``single_port_rate`` CPU and GPU, descriptors a cycle
     - 1.0
     - 1.000 and 1.000
     - 1.000 and 1.000
   * - REFab interval at tREFI 4,073 (``latency+parity``)
     - 4,009 to 4,160
     - 4,105
     - 4,103
   * - ``refresh_8533_nine_intervals_cycles`` (single intervals)
     - 37,440 at 0.9375 ns, 28,080 at 1.25 ns
     - 37,302 (4,144 to 4,150)
     - **37,300** (4,144 to 4,148)
   * - ``refresh_reset_nine_intervals_cycles`` (single intervals)
     - 28,080 (1.25 ns)
     - 27,936 (3,104)
     - 27,938 (3,104 to 3,106)
   * - First acknowledge after both resets (``cfg_clk`` edge)
     - 14
     - 14
     - 14
   * - Drain after disable (``registers``)
     - 20,000
     - 4,604
     - 4,402

The bench drives its traffic in ``sch_clk`` cycles, but every register access
takes a number of 10 ns ``cfg_clk`` cycles. At 1.25 ns each bring-up, commit
and poll therefore takes fewer ``sch_clk`` cycles, so the activation REFab of
``workload`` comes at cycle 1,101 instead of 1,287. Traffic then meets
refresh, quantum boundaries and resets at other offsets. The figures measured
between refreshes and the latencies are unchanged. The overload figures with
refresh or with ``AGE_CAP`` 255 and ``aged_phase`` move by up to 1 %. The
refill counts move by up to 15 % (``cfg_reset``), because the amount of
traffic that a run sends between its register accesses changes with the
period.

The refresh failure
-------------------

At 1.25 ns ``test=refresh`` fails on its first span, in both simulators::

   refresh_8533: 10 REFab intervals at tREFI 4073 under 5143 BL32 writes, 4144 to 4148 cycles, bound of nine 28080
   BENCH FAIL cycle 64897: refresh_8533: nine REFab intervals in a row take 37300 cycles, above 28080 (9 x 3.9 us at 1.2500 ns)

The block refreshes exactly as it does at 0.9375 ns (37,300 against 37,302
cycles), since it counts cycles. The bench programs the LPDDR5X-8533 table
and holds it to 3.9 us at the run's period. The 8533 tREFI of 4,073 cycles is
computed for 0.9375 ns, and at 1.25 ns an interval of 4,148 cycles lasts
5.19 us, so the failure is the one the check must give. A 6400 channel
programs its own table (tREFI 3,051) or keeps the reset value (3,033). The
reset values pass the same span at 1.25 ns with 27,938 cycles (34.92 us
against 35.1 us). The bench has no span run of the 6400 table.

Not run
-------

- The bench at 1.25 ns with the LPDDR5-6400 table in ``workload``,
  ``latency+parity``, ``overload`` and the refresh span. The locked bench
  programs the 8533 table or the reset values there at any period, and only
  ``random`` runs the 6400 table (first mix, tREFI 3,051), where the checker
  holds each REFab interval to tREFI + 69 cycles.
- Sign-off, static timing, power, IR drop and gate-level runs at 1.25 ns.
