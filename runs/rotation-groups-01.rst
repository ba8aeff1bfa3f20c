Rotation groups 01: the round-robin within bank groups 1 to 3
=============================================================

A one-line fault in the arbiter passed every run of the bench and every CI
step (``tests/cases/arbiter_group_pointer_slice.sed``)::

    rtl/sch_arbiter.sv, the update of a group's last grant
    RTL:   last_granted[4 * g +: 4] <= chosen[4 * g +: 4];
    fault: last_granted[4 * g +: 4] <= chosen[3 * g +: 4];

For group 0 the two are the same. For groups 1 to 3 the pointer then names
another bank of the group, or none, so the bank after the last grant can be
passed over for as long as the granted bank has a request. The interface
(Scheduling) ranks ties to the first bank with a request after the group's
own last grant, so the fault shows at the ports as a wait.

Runs
----

All at commit f517b75 or its parent with the new bench in the tree, in
Verilator, ``sch_clk`` 0.9375 ns, RTL unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - The twelve runs of the bench on a copy of the RTL with the fault
     - all pass; ``rotation`` holds banks 0 and 1 of group 0 only, with
       bank 4 streaming alone in its group
   * - ``tests/rotation_groups_tb.sv`` on the RTL
       (``make bench-rotation-groups``)
     - passes in 0.9 s; each held bank's longest wait 52 to 81 cycles;
       973 to 1,043 columns in 4,000 cycles for each streamed bank but one
       (910, bank 5 beside the held bank 6)
   * - The same on the copy with the fault (``make bench-rotation-case``)
     - fails at banks 5 (4,153 cycles), 7 (4,091), 10 (2,667), 11 (4,152),
       13 (1,481), 14 (4,160) and 15 (4,153) for the first held read, with
       later reads failing too; banks 6 and 9 waited 510 and 591 cycles,
       under the bound; banks 0 to 4, 8 and 12 as on the RTL
   * - A weaker form of the bench, each held bank beside the other three
       banks of its group, on the copy with the fault
     - fails at bank 15 alone (4,150 cycles); the case's check then fails,
       as it must, naming the six banks that did not fail
   * - Sign-off, ``--only lock,design,bench,mutants,coverage`` with the
       bench as ``[[extra_bench]]`` (5 min 24 s, ``-j 4``)
     - ``SIGNOFF PARTIAL``, 5 passed: bench 16 of 16; lines 99.903 % (1,031
       of 1,032), branches 98.728 % (388 of 393); mutants 28 of 30 (93.3 %)
       and 18 of 20 in control logic (90.0 %), survivors 8, 10, 98 and 110
       as in run ``signoff-13``

Why the first form was weaker: with three streamed banks in the group, a
streamed bank often has no request at the moment its group is granted, and
the faulty pointer then falls back on the held bank. With one streamed bank
beside it, the streamed bank always has a request while the queues are full,
and the held bank is the first after it at every grant.

Not covered: the bound is the specification's aged wait (1,050 cycles for
the oldest aged request), not a round-robin bound, so a fault that passes a
bank over for fewer cycles than that would pass; the new bench does not run
at a release, where sign-off binds the held bench alone.
