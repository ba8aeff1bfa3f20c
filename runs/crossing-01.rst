Crossing 01: register crossings after a reset of sch_clk alone
===============================================================

A reset of ``sch_clk`` alone is allowed at any time. On release 3.0's RTL the
``sch_clk`` side restarted its handshake levels from 0 and acted again three
``sch_clk`` cycles after release, while the ``cfg_clk`` side's two-flop
synchronisers could still show its acknowledge or snapshot request from
before the reset for up to three ``cfg_clk`` edges. The ``cfg_clk`` side then
sampled a bus that the reset had changed:

- ``commit_accepted`` was cleared by the reset's first edge while
  ``commit_ack_sync`` was still high, and sampled into REFUSED and the
  committed copy's gate enable 0.92 ns later in the case of a reset 27 ns
  after the acknowledge. A short reset (15 ns after the acknowledge, 5 ns
  long) let the ``sch_clk`` side acknowledge the same request again as
  refused, so the flag fell while the first acknowledge was still seen.
- The first snapshot after the reset was loaded and requested while the
  ``cfg_clk`` side still held the request from before the reset, and was
  captured from 85 ps after the load.

Zero-delay simulation hides the fault, since every sample still takes one
value: REFUSED and the committed copy agreed in every point of the sweeps
below on both RTLs. Only a check of when each bus changes against its
qualifier shows it.

Test
----

``tests/crossing_reset_tb.sv`` (``make crossing-reset``) brings the block up
and resets ``sch_clk`` alone at swept offsets: 161 points 0 to 40 ns after
``commit_ack`` rises, 5 ns long, at ``cfg_clk`` 10 ns and again at
10.006 ns, and 241 points 0 to 60 ns after ``snapshot_req`` rises, 3 ns
long, at 10.006 ns, all in 250 ps steps. Three monitors record the last
change of ``commit_accepted``, ``snapshot_config`` and ``snapshot_status`` and
the start of their qualifier's high stretch at the register side's
synchroniser output, and fail a sample taken at an edge where the bus changed
after the edge before that stretch began. After each point the test also
checks REFUSED against the committed copy and the running configuration
against the committed copy. ``make crossing-reset-case`` builds the same test
on release 3.0's RTL (commit 2fad31e), which must fail on every monitor.

.. list-table::
   :header-rows: 1

   * - Monitor
     - Release 3.0 RTL: samples, violations
     - Release 3.1 RTL: samples, violations
   * - ``commit_accepted``
     - 887, 160 (resets 7.25 to 27.00 ns after the acknowledge, both
       ``cfg_clk`` periods)
     - 887, 0
   * - ``snapshot_config``
     - 2,267, 101 (snapshot sweep 6.75 to 19.50 ns, and 7.25 to 7.75 ns of
       the commit sweeps)
     - 1,964, 0
   * - ``snapshot_status``
     - 2,267, 101
     - 1,964, 0
   * - REFUSED, committed copy and running configuration
     - 0 mismatches
     - 0 mismatches

The first draft of the test printed 270 violations on release 3.0's RTL with
the two first sweeps; the count above is the final test's.

Mend
----

The first form of the mend (commit 88aa151) gives ``commit_accepted`` no reset and adds a
restart exchange: after release the ``sch_clk`` side raises ``restart_req``
once it sees ``restart_ack`` low, the ``cfg_clk`` side returns it through its
synchroniser, and until ``restart_ack`` is seen high the ``sch_clk`` side
acknowledges no transfer and loads no snapshot. A request raised after the
reset can only be answered once every ``cfg_clk`` synchroniser holds levels
from after the reset. The exchange is skipped when ``cfg_running`` is seen low,
which the ``cfg_clk`` side raises at the edge whose synchroniser samples it
first acts on; after both resets the first snapshot is then taken at once, as
before. Keeping ``commit_accepted`` out of the reset alone would not have been
enough, because the second acknowledge after a short reset still changed it.

Review and second form
----------------------

A review of the first form found that a restart request cut short by a
reset could still reach ``restart_ack`` two or three ``cfg_clk`` edges later,
after the scheduler side had seen ``restart_ack`` low and raised its next
request, and be taken for that request's answer (DR-94). With a 13.5 ns reset
0.25 ns after the first request and a 3.7 ns reset 8 ns after the exchange,
the fetch was acknowledged again and the snapshot reloaded while the register
side sampled levels from before the second reset, and the snapshot loop then
captured every 20 ns. The review's sweep failed 55 of 2,928 points at
0.9375 ns and 12 at 1.25 ns. Commit 0f9538c keeps ``restart_req`` through a
reset, so that a request stays up until its own answer, and lets
``restart_ack`` answer only once the register side has settled. The review's
sweep and twelve of its random runs (resets of both domains, synchronisers
that resolve at random) then pass at both periods.

The crossing test gained a chain sweep from that case: reset A 0 to 11.75 ns
after ``restart_req`` rises (13.5 ns wide), then reset B 0 to 14 ns after
``restarted`` (3.7 ns wide), 720 points at each of 0.9375 and 1.25 ns, with a
check that the snapshot loop keeps its rate afterwards.

.. list-table:: ``make crossing-reset`` on each RTL (violations over all monitors)
   :header-rows: 1

   * - Sweep
     - Release 3.0 (2fad31e)
     - First form (88aa151)
     - Second form (0f9538c)
   * - Commit, ``cfg_clk`` 10 and 10.006 ns
     - 90 and 92
     - 0 and 0
     - 0 and 0
   * - Snapshot
     - 186
     - 0
     - 0
   * - Chain at 0.9375 ns
     - 1,525 (532 failing points)
     - 60 (20 failing points)
     - 0
   * - Chain at 1.25 ns
     - 545 (282 failing points)
     - 12 (4 failing points)
     - 0

``make crossing-reset-case`` and ``make crossing-reset-chain-case`` keep the
first two columns failing. Sign-off's mutant check on the second form (with
release 2.0's ID in a scratch copy) left survivor 92, ``restarted`` set at
the first settled cycle, which skips every exchange and changes nothing at
the ports in the bench's runs; the crossing test fails that mutant (2,455
violations, 872 failing chain points).

Other runs on the mended RTL
----------------------------

- ``make bench`` (on the second form): all twelve runs pass, with the first
  acknowledge edges of the held bench (14 after both resets, 14 and 8 after ``cfg_rst_n``, 3 after
  ``sch_rst_n``). ``sch_reset``, ``cfg_reset`` and ``registers`` also pass at
  ``+period_ns=1.25``. These runs used release 2.0's ID; with release 3.1's
  ID the three runs that read ID fail on that read alone (see the run record
  "Sign-off 10").
- The four-state reset check on the RTL passes.
- ``make first-ack-sweep``: with a read presented as ``cfg_rst_n`` is
  released and ``sch_rst_n`` released 0 to 70 ns later in 0.1 ns steps, the
  first acknowledge came at edge 14 (291 releases), 12 (9), 9 (25) or 8
  (376). Release 3.0's RTL gave 14, 9 and 8 over the same steps; the new
  edge 12 comes from releases about 32 ns after ``cfg_rst_n``, where the
  exchange runs (DR-95). With ``cfg_rst_n`` alone and a 3 ns reset of
  ``sch_clk`` 0 to 120 ns into the reload, the first edge ran from 8 to 18
  (release 3.0: 8 to 15, DR-96).
- A trial layout of the first form with release 2.0's ID closed with setup
  +52.8 ps at SS and hold +8.1 ps at FF in the post-route ECO's report
  (release 3.0: +28.8 and +8.3 ps).

Not checked: the tests are zero-delay and two-state, so they judge the order
of events and not metastable windows (the review's random runs modelled
random resolution behaviourally); the ``cfg_clk`` to ``sch_clk`` direction
(``commit_data``), which rests on the clock ratio, and resets of ``cfg_clk``
alone are not swept by the project's test; the new levels ``restart_req``,
``restart_ack`` and ``cfg_running`` have no monitor of their own; the chain
sweep starts every point at one ``cfg_clk`` phase and catches the first form
at only two offsets of reset A at 1.25 ns.
