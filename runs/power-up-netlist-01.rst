Power-up netlist 01: the final netlist released before ``cfg_clk``'s first edge
===============================================================================

The interface (Resets) stated that a release of ``sch_rst_n`` before, or
within two ``sch_clk`` cycles after, ``cfg_clk``'s first rising edge leaves
``restart_req`` unknown for up to six ``sch_clk`` cycles and does not affect
the outputs. That came from the four-state reset order check, which runs on
the RTL, where the simulator takes the else branch of an ``if`` whose
condition is unknown. It does not hold for a four-state simulation of a
netlist, which is what a chip's power-up simulation runs.

Run
---

Commit eaba56d, ``make power-up-netlist`` and ``make
power-up-netlist-case``, on the final netlist of release 3.2 (the same file
as in ``flow/releases/release-3.2.sha256``, 25910e6d), with the kit's
four-state cell models and no timing. Both resets assert at 0 ns;
``cfg_clk`` runs at 10 ns with its first rising edge at 5, 7 or 9 ns;
``cfg_rst_n`` ends at 44 or 100 ns. Three cycles after the later release
the bench reads STATUS, writes ENABLE = 1 and commits, and runs 1,200
``sch_clk`` cycles.

One point traced inside the block (``sch_clk`` 0.9375 ns, first edge 9 ns,
``sch_rst_n`` released at 3 ns, ``cfg_rst_n`` at 44 ns), with a monitor
outside the repository on the flip-flops of ``u_shadow``:

- At 8.4 ns the settled scheduler side reads the register block's levels,
  unknown until that block's reset is sampled at 9 ns, and
  ``request_seen_low`` and ``restarted`` become unknown; at 9.4 ns
  ``configured`` and ``commit_ack`` follow.
- At 11.3 ns the levels are known: ``restart_req`` is 0, ``restarted`` 1,
  ``request_seen_low`` 1 and ``commit_ack`` 0, within the six cycles that
  the interface gives. ``configured`` stays unknown.
- At the commit (171.7 ns) ``commit_ack`` becomes unknown again and stays
  so. ``cpu_req_ready``, ``gpu_req_ready``, ``dfi_cs_p0`` and
  ``dfi_address_p0`` are unknown to the end, and no DFI command comes.
  ``reg_ack`` stays known, and every register access is acknowledged.

Results
-------

- 18 points inside the window with the levels unknown (listed): 5 leave
  those four outputs unknown to the end with no DFI command. At 0.9375 ns
  they are the releases at 2.5 and 3.5 ns with the first edge at 9 ns and
  at 2.5 ns with it at 7 ns; at 1.25 ns the releases at 2.5 and 3.5 ns with
  it at 9 ns. Every point with the first edge at 5 ns ends known.
- 40 points outside the window (``sch_rst_n`` from two cycles and 0.2 ns
  after the first edge to 150 ns): all end known, with ready and PREab and
  REFab.
- 96 points inside it (releases at 2.5, 3 and 5 ns, first edge at 9 ns,
  both periods) with ``cfg_running``, ``restart_ack``, ``commit_req`` and
  ``snapshot_ack`` held at each of their 16 power-up values until the first
  edge: all end known, with ready and PREab and REFab.
- The case point (0.9375 ns, first edge 9 ns, release at 3 ns, levels
  unknown) fails as it must.

Decision
--------

No change to the RTL. The interface (Resets) now says that in this window a
four-state simulation of a netlist can leave ready and other outputs unknown
for good, and that a chip's four-state power-up simulation releases
``sch_rst_n`` more than two ``sch_clk`` cycles after ``cfg_clk``'s first
rising edge; the integration notes, the README's open point and review
finding DR-99 refer to it. The 16 forced power-up values stand for silicon,
where each flip-flop holds 0 or 1; the register block's other flip-flops
stay unknown until its reset in those points, and no timing was simulated.
