Release 01: make signoff from a clean checkout
==============================================

We cloned the repository at commit 00328b9 into an empty folder beside the
locked limits and ran ``make signoff``, which rebuilt the synthesis netlist
and the layout to GDS, ran the whole sign-off, wrote the hand-off views and
ran every check of our own. The synthesised netlist and the final DEF were
byte for byte those of layout 07.

::

    SIGNOFF PASS lyrebird_sch: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    signoff: 9 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Synthesis and layout to GDS
     - pass
   * - Sign-off (``-j 4``), including the record against ``runs/signoff.csv``
     - SIGNOFF PASS, 29 checks
   * - Hand-off views
     - pass
   * - Scan flush, four-state reset check
     - pass
   * - SLVT share, floorplan and scan check, withdrawn-memory check
     - pass
   * - Murphi models (``make model``)
     - pass

The run took 68 minutes with four cores for sign-off, most of it in
sign-off's gate-level, mutant and DRC checks.
