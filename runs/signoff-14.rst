Sign-off 14: make signoff from a clean checkout on a machine without rumur
==========================================================================

``make signoff`` from a clean checkout stopped at its model step with
"model: rumur not found" on machines without the Murphi model checker (15
steps passed, 1 failed), and CI did not show it, since ``make ci`` never ran
the models. Commit 27e5026 adds ``scripts/install_packages.sh``, which
``.ci/run`` runs and which installs the missing Debian packages, and make ci
runs the models; commit 1479e23 makes it the first step of ``make signoff``.

Run
---

A fresh clone at commit 1479e23 with ``build/`` linked to an empty folder,
on a machine from which rumur and pngquant had been removed
(``apt-get remove rumur pngquant``), ``make signoff`` with no options
(sign-off at ``-j 4``, 8 layout threads). CI ran beside it for its first 14
minutes. The RTL, constraints and flow are those of release 3.2; the bench
in ``tb/`` is held, and the round-robin bench (``tests/rotation_groups_tb.sv``)
runs as sign-off's extra bench.

- The packages step printed "packages: installing rumur pngquant", and both
  were installed before the build step.
- The build rebuilt the kit views, synthesis and the layout from nothing.
  The routed DEF, the stream and the netlist match
  ``flow/releases/release-3.2.sha256`` (fab8bb97, 8d51e89e, 25910e6d).
- Sign-off::

      SIGNOFF PASS lyrebird_sch: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
      PASS  bench        16 of 16 items passed
      PASS  gatesim      24 of 24 items passed
      PASS  coverage     3 of 3 items passed
      PASS  mutants      2 of 2 items passed
      PASS  slack        63 of 63 items passed
      PASS  drc          3 of 3 items passed
      PASS  goals        6 of 6 items passed
      PASS  record       45 of 45 items passed

  The lock was not applicable because the clone has no locked files beside
  it; in the working checkout the lock check passed (3 of 3) at commit
  f517b75 with the same bench files. Figures as in run ``signoff-13``:
  setup +58.0 ps, hold +8.6 ps at FF, 25.174 mW, lines 99.90 %, branches
  98.73 %, mutants 28 of 30 and 18 of 20 with survivors 8, 10, 98 and 110.
- ``make signoff``: 17 passed, 0 failed (packages, build, signoff, views,
  views_case, clock_insertion, scan_flush, reset_xcheck,
  reset_order_xcheck, memory_clock, slvt_share, floorplan, routed,
  withdrawn_macro, model, spares, port_buffers), in 49 min 23 s.

Not shown by this run: a machine on which the script can neither run as
root nor use sudo without a password, where it fails and names the packages
(the message is in the script; ``make packages-case`` shows the failure when
a command stays missing after an install).
