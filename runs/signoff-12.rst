Sign-off 12: release 3.2's second fix, global routing and hold
===============================================================

The second fix of run record "Reset order 01" (commit b296ed3) changes
``cfg_running`` in the register block, so the netlist and the layout are
new again. Two starts of ``make signoff SIGNOFF_MODE=--record`` did not
sign off; the third is run ``signoff-13``.

Global routing (commit a914b23)
-------------------------------

The flow stopped at the check after repair on global routes::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
    Error: global_route.tcl, 121 global route: 2 gcell edges over capacity after repair

Both edges lie on M4, side by side at (86.6 to 87.8, 29.6 to 30.2) um,
along the top of a south memory near its north-west corner. M4 held 44.9 %
of its adjusted resource, the most of any layer, and each edge 29 of 29
tracks, crossed by west-east nets that cannot pass over the memory on M4
and by that memory's clock nets. The run was stopped before sign-off read
the stale layout. M4 carries no cell pin, only the memories' pin columns,
so global routing now keeps a fifth of it back instead of a quarter (commit
6f2952b). The check then passed (tightest area 121 % at (53.6, 95.8) um),
detailed routing ended with 0 violations, and the flow read setup +51.2 ps
at the slow corner and hold +8.6 ps at the fast one.

Hold goal (commit 6f2952b)
--------------------------

Sign-off ended in ``SIGNOFF FAIL`` with 28 checks passed and one failed::

    FAIL  goals        5 of 6 items passed
            fail hold_slack_ns: 0.0052 (at least 0.006)

Every timing check passed (setup +58.0 ps at SS, hold +25.2, +13.8 and
+5.2 ps); only the block's own goal of 6 ps of hold at FF, kept for
chip-level timing, was missed, by 0.8 ps, on a memory address input::

    Startpoint: g_memory[0].u_queue.read_address[5]$_DFF_P_
    Endpoint: g_memory[0].u_queue.u_memory.u_regfile   raddr_in[5]
      data arrival 0.1735, required 0.1683 (library hold 0.0500), slack 0.0052

The flow's ECO had padded hold to its margin of 8 ps by its own extraction,
in which this path was at least 8.6 ps. The routed ECO now pads hold to
11 ps (commit 86b9bd9); it added 77 hold cells, and the flow then read
+10.7 ps at the fast corner with setup unchanged. The own steps of this run
were stopped once the verdict was known.
