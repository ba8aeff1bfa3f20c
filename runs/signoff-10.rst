Sign-off 10: release 3.1's layout and its sign-off
==================================================

Release 3.1 carries the crossing repair of run record "Crossing 01" and ID
0x0000_1310 on release 3.0's outline. Three layouts were built for it, each
with ``make signoff SIGNOFF_MODE=--record``, 8 layout threads and ``-j 4``.

First form of the repair (commit 3afd2a2)
-----------------------------------------

The layout routed with 0 violations. Sign-off ended in ``SIGNOFF FAIL``
with 25 checks passed (setup +60.6 ps at SS, hold +6.6 ps at FF, 25.29 mW)
and four failed: ``bench``, ``gatesim``, ``coverage`` and ``mutants``. The
bench, held at its release 2.0.1 form, reads ID in three runs and expects
release 2.0's value::

    fail run/test=sch_reset: BENCH FAIL cycle 2229: sch_clk reset: first read of register 14
        returns 00001310, expected 00001200 under mask ffffffff
    fail run/test=cfg_reset: BENCH FAIL cycle 2634: cfg_clk reset: first read of register 14
        returns 00001310, expected 00001200 under mask ffffffff
    fail run/test=registers: BENCH FAIL cycle 213: both resets: first read of register 14
        returns 00001310, expected 00001200 under mask ffffffff

No other line of those runs failed, and ``gatesim`` failed the same three
runs on both netlists. ``coverage`` and ``mutants`` need every run to pass
and stopped at ``test=sch_reset``. The items were then listed in
``signoff/pending``. The review of that form found DR-94, so its layout was
not kept.

Second form, first layout (commit e3fa40d)
------------------------------------------

The flow stopped at global routing: the check after repair found three
gcell edges one track over the adjusted capacity, all with free tracks::

    [INFO GRT-9011] Tightest area (92.3, 23.9) (94.6, 26.2) um: 121% of what detailed routing
        can fill; 2.2% of the die is above 100%.
    [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
    Error: global route: 3 gcell edges over capacity after repair

Sign-off then ran on the layout left from the first form, and ``equiv`` and
``rtl`` failed on ``restart_req`` and ``restart_ack``, the two registers that
the second form changed; the run was stopped. The edges lie over memory 6,
where nets from the logic west of it to its pin column on its east edge
cross on M6, the only west-east layer there. Nine nets met on one gcell row
that held 8 tracks: 8.9 tracks a row, less the tenth that M6 kept back.
Release 3.0's layout had the same spot at 119 % and ended the check with 0
edges. Each trial below took under a minute to global routing:

.. list-table::
   :header-rows: 1

   * - Trial
     - Edges over after repair
   * - Region adjustment of M6 to 0 over the memories, in the macro hook
     - 3 (the floorplan stage's settings reach global routing, the hook's
       did not)
   * - The same before global routing
     - 19 to 33 (M6's resource fell from 303,948 to 301,495)
   * - M6 keeps 5 % back
     - 3 (still 8 tracks a row)
   * - 100 router iterations in the check
     - 3
   * - M6 keeps nothing back
     - 0

Second form, final layout (commit b35f80d)
------------------------------------------

With M6 keeping nothing back (commit dae6f9e), the check passed with 0
edges, detailed routing ended with 0 violations, and sign-off ended in
``SIGNOFF OPEN``, every failure on the pending list::

    SIGNOFF OPEN lyrebird_sch (not signed off): 25 passed; open: bench, coverage, mutants,
        gatesim; not applicable: antenna, rebuilt, levels, faults, record
    PASS  lock         3 of 3 items passed
    PASS  frozen       2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  crossings    9 of 9 items passed
    PASS  slack        63 of 63 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        6 of 6 items passed
    N/A   record       43 figures were written to runs/signoff.csv, not compared

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (area-03)
     - Release 3.1 (this run)
   * - Setup at SS, ``func`` (outputs), ``shift``
     - +44.6 (+92.7), +419.9 ps
     - +33.4 (+114.3), +461.1 ps
   * - Hold at SS, TT, FF
     - +18.1, +10.7, +7.1 ps
     - +21.1, +12.8, +7.8 ps
   * - Hold cells
     - 604
     - 473
   * - Placed instances, synthesised cells, registers
     - 49,846, 44,868, 10,811
     - 49,150, 44,333, 10,821
   * - Standard cell area, utilisation
     - 8,054.8 um\ :sup:`2`, 69.5 %
     - 7,984.6 um\ :sup:`2`, 69.0 %
   * - Power on the workload at TT
     - 25.30 mW
     - 25.33 mW
   * - Static IR drop, VDD and VSS
     - 0.91 %, 1.13 %
     - 0.58 %, 0.59 % (4.2 mV)
   * - Budgets' mean clock arrival at SS (views), ``sch_clk`` and ``cfg_clk``
     - 197.3, 131.8 ps
     - 205.8, 129.6 ps (sign-off's clock check: 204.7, 129.2 ps)
   * - DRC
     - 0 violations, stock markers not judged
     - 0 violations, 26,415 stock markers
   * - Wire length
     - 350,646 um
     - 352,976 um

Mutants and coverage with release 2.0's ID
------------------------------------------

To judge the repair where the held bench cannot, ``signoff run --only
design,bench,coverage,mutants`` ran on a scratch copy of the same RTL with
the ID parameters at release 2.0's values (``tests/cases/id_release_2.0.sed``)::

    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
        note: survivor 8 (all): rtl/sch_bank.sv:66: g_bank[9].u_bank.act_next[6] stuck at 1
        note: survivor 10 (all): rtl/sch_reset_sync.sv:58: u_cfg_reset.scan_mode stuck at 0
        note: survivor 92 (control): rtl/sch_shadow.sv:90: '!cfg_running_sync || (restart_req
            && restart_ack_sync)' stuck at 1, in the logic of u_shadow.restarted
        note: survivor 99 (control): rtl/sch_bank.sv:66: 'a > b' stuck at 0

Survivors 8, 10 and 99 are release 2.0's, explained in the verification
plan. Survivor 92 sets ``restarted`` at the first settled cycle, so every
exchange is skipped; nothing changes at the ports in the bench's runs, and
the crossing test fails it (2,455 violations, 872 failing chain points).

Own steps
---------

``make signoff`` ran its 15 steps. Thirteen passed: the views (every SDC
figure within 1.0 ps of the source's, every model arc within 2.0 ps of the
routed block), their bad cases, the clock insertion table, the scan flush
(16 chains over 10,815 flops), the four-state reset check on RTL and
netlist, the memory clock probe in all twelve runs, the SLVT share (6.73 %,
3,306 of 49,158), the floorplan check on the placed and the routed DEF, the
withdrawn memory, the Murphi models and the port buffers. The sign-off step
counts ``SIGNOFF OPEN`` as a failure. The spare check failed::

    FAIL layers     532 of 534 spares on tie nets within M2 and M3, 1 tie nets above M3:
        spare_g13_tie_0 (M4), 0 unrouted

The router gave that net a 0.25 um jog on M4 between two M3 segments; no
stage keeps tie nets to M2 and M3, and the item is left open. ``make
port-settle`` on the views: the DFI, column report and ready outputs settle
364.9, 447.6 and 475.6 ps after the clock pin at SS (159.1, 241.8 and
269.8 ps after the views' mean arrival of 205.8 ps). ``scripts/hold_buffers.tcl``: 473 hold
cells, 65 on memory inputs, 49 on scan links.

Not run: a release run from a clean checkout in release mode, which would
end where this run ended; DRC draws with other seeds on this stream, unless
the run table lists them.
