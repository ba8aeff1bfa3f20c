Reset order 01: restart_req from a four-state power-up
======================================================

Release 3.1 holds ``restart_req`` through a reset of ``sch_clk``, with no
reset of its own, so that a restart request cut short by a reset stays up
until its own answer (design review DR-94). It was written only out of reset,
once settled and before ``restarted``. In a four-state simulation from
power-up with ``cfg_rst_n`` released first, nothing gave it a value before its
first use:

- ``sch_clk`` 0.9375 ns, ``cfg_clk`` 10 ns, both resets asserted at 0 ns,
  ``cfg_rst_n`` released at 40 ns, ``sch_rst_n`` at 140 ns.
- The register side's ``restart_ack`` samples the unknown request once its
  synchronisers settle and reads unknown from 100 ns. After release the
  scheduler side sees ``cfg_running`` high, so ``restarted`` takes
  ``restart_req && restart_ack_sync`` and the request's own update
  condition is unknown too. Neither ever resolves.

With ``sch_rst_n`` released 0 to 25 ns after ``cfg_rst_n`` the scheduler side
sees ``cfg_running`` low, clears the request and everything resolves, which
is why the four-state check of both resets together passed. In silicon the
flop powers up as 0 or 1 and either works; a chip's four-state power-up
simulation with ``sch_rst_n`` ending last would not.

Test
----

``tests/reset_order_xcheck_tb.sv`` (``make reset-order-xcheck``) runs 40
four-state simulations from power-up, each with every register unknown:
``cfg_rst_n`` released at 40 ns (plus 0 or 0.5 ns) and ``sch_rst_n`` 6, 7, 10,
20 or 40 ``cfg_clk`` edges later, 1 or 3 edges later or earlier, or with it,
at ``sch_clk`` 0.9375 and 1.25 ns. Each then enables the block, commits and
sends 32 descriptors on each port, and fails on any unknown control output,
any unknown ``col_*`` field while ``col_valid`` is 1 or ``reg_rdata`` while
``reg_ack`` is 1, any unknown level of the register crossings, and a missing
ready, DFI command or column report, each sampled from its domain's release.

On release 3.1's RTL (``make reset-order-xcheck-case``, commit f4ddae4) all
40 points fail: ``restart_ack`` unknown from 100.0 ns (100.5 ns at the later
phase) and ``restart_req`` from 140.6 ns in the 40/140 ns case, where the
commit stays BUSY, ready never rises and no command or column report comes.
The simulator takes the else branch of an ``if`` whose condition is unknown,
so the unknown request stalls the fetch rather than reaching a port. The
points with the resets close together fail too, on a few samples of
``restart_req`` before the scheduler side clears it.

A form not kept
---------------

A first draft gave ``restart_ack``'s synchroniser no reset and let the
request take the inverse of the answer from the reset's second edge. That
keeps the four phases in order and resolves every point, but during a long
reset the request and its answer cycle, so the scheduler side is released at
any phase of the exchange. ``make first-ack-sweep``'s new timing of the
exchange after 240 resets of ``sch_clk`` alone, 2 to 121.5 ns wide, gave 4.8
to 61.9 ns from release to the exchange's end, against 27.2 to 37.5 ns on
release 3.1's RTL. The request's rise alone is needed for a known value,
since ``restart_ack`` is low while ``cfg_clk`` is in reset.

First fix
---------

Commit 70ea28d, laid out and signed off as run ``signoff-11``:

- ``restart_ack``'s synchroniser on the ``sch_clk`` side has no reset and
  follows the answer through a reset of ``sch_clk``.
- From the reset's second edge (a flop that registers the reset) the
  request rises once the answer is seen low, and otherwise keeps its value.
  It never rises at the reset's first edge, where the levels that the
  register side samples fall to their reset values.
- Out of reset, once settled, ``restarted`` is set when it already was,
  when ``cfg_running`` is seen low or when the answer is seen, and the
  request falls in the same cases, so a value left unknown by a reset that
  ended before ``cfg_clk`` took its own reset resolves once ``cfg_running``
  is seen low.

Review of the first fix
-----------------------

A review of commit 70ea28d, with its own random runs and sweeps, found:

- A stale answer (DR-98). ``cfg_rst_n`` low 5.2 to 88.5 ns, ``sch_rst_n``
  low 23.7 to 115.3 ns and again 135.1 to 138.9 ns (``cfg_clk`` delayed
  4.59 ns): the request raised within the first reset was sampled at the
  ``cfg_clk`` edge at which ``cfg_running`` rose (119.6 ns); 0.9 ns later
  the settled scheduler side still saw ``cfg_running`` low, skipped the
  exchange and dropped the request unanswered; the answer rose at 139.6 ns,
  after the second reset had raised a new request, and was taken for it at
  143.9 ns. The snapshot loop then captured every other ``cfg_clk`` edge,
  each time from a register loaded 7 to 8 ns earlier, and kept doing so.
  42 of 2,196 points at 0.9375 ns and 45 at 1.25 ns of that sweep failed,
  and 36 stale answers came in 85,846 random resets; release 3.1's RTL gave
  none. Release 3.1 raised its request only once it saw ``cfg_running``
  high, so it never dropped one that had been sampled.
- ``restart_req`` unknown for up to five samples where ``sch_rst_n`` ends
  before ``cfg_clk``'s first edge (DR-99), an exchange time that the
  interface understated (57.0 ns after a reset started while the last
  answer was high, DR-100), three sentences of the specification that
  these cases contradict (DR-101), and a first acknowledge at edge 23 after
  two resets in a reload (DR-102, as in release 3.1).

Second fix
----------

Commit b296ed3 makes ``cfg_running`` rise at the first ``cfg_clk`` edge
after release, one edge before the first synchroniser samples that the
register side acts on. A scheduler side that still sees it low saw it at
most three ``sch_clk`` cycles after it rose, so a request it drops then
falls at least 7 ns before any sample that an answer comes from. DR-99 has
no fix in the RTL, since nothing gives the request a value before
``cfg_clk`` has sampled its reset; the interface states the window. The
tests grew with the findings: a reload sweep in the crossing test, which
fails commit 9f52758 (the first form) with 304 fault lines (``make
crossing-reset-reload-case``), pairs of resets and an exchange timed from
the last one in the first-acknowledge sweep, and releases around
``cfg_clk``'s first edge in the reset order check.

On the second form the review's random runs (120 seeds, 86,134 resets,
synchronisers resolving one edge late at random) and its sweep of DR-98's
case (2,196 points at 0.9375 ns, 1,256 at 1.25 ns) found no stale answer,
no loop and no bus changed under its qualifier.

Results on the second form
--------------------------

- ``make reset-order-xcheck``: 80 of 80 points pass with 0 unknown
  samples; release 3.1's RTL fails all 40 points of resets released apart
  or together.
- ``make crossing-reset``: 2,577 points (574 of them in the reload sweep),
  0 violations over 3,874 ``commit_accepted`` and 98,640 snapshot samples;
  its three cases fail release 3.0's RTL on every monitor, 88aa151 in the
  chain sweep and 9f52758 in the reload sweep.
- ``make first-ack-sweep``: first acknowledge at edges 8 to 14 over 701
  releases, 8 to 17 over 121 pulses in the reload and 8 to 23 over 496
  pairs; the exchange ends 4.69 to 57.03 ns after release over 377 resets,
  at most 28.03 ns after one of 30.5 ns or more and at most 28.38 ns after
  one started 45 ns or more after the last exchange (release 3.1's RTL:
  27.2 to 37.5 ns over 240 resets started about 100 ns apart).
- ``make drain-activation``: 93 points pass.
- Sign-off's lock, design, bench, coverage and mutant checks pass on the
  second form before layout (``signoff run --only
  lock,design,bench,mutants,coverage``), the survivors being 8, 10, 98 and
  110 of the default draw.
