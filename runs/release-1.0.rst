Release 1.0
===========

Release 1.0 is commit ee71ce9. We cloned the repository at that commit into
an empty folder beside the locked limits and ran::

    make signoff SIGNOFF_MODE=--release

which rebuilt the memory views, the synthesis netlist and the layout to GDS
(post-route ECO included), ran the whole sign-off in release mode, wrote and
checked the hand-off views, and ran every check of our own that ``make
signoff`` holds. It took 38 minutes 59 seconds, 5 of them for the rebuild. The
synthesised netlist, the final netlist and the final DEF were byte for byte
those of layout 10, on which sign-off run 06 recorded ``runs/signoff.csv``.

::

    SIGNOFF PASS lyrebird_sch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       40 of 40 items passed, 0 s
    signoff: 9 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - build (``make kit synth final``)
     - passed; the ECO stage found nothing to repair
   * - signoff (release mode)
     - ``SIGNOFF PASS``, 29 checks, the record check included
   * - views
     - passed; hand-off SDCs within 1.0 ps of the source constraints in
       every mode, corner and capture clock; model arcs within 2.0 ps of the
       routed block (largest +0.76 ps, clock to ``gpu_req_ready`` at SS);
       abstract matches the routed DEF (316 pins)
   * - scan flush
     - passed, 16 chains over 10,731 flops
   * - four-state reset check
     - passed on the RTL and the final netlist
   * - SLVT share
     - 705 of 49,268 instances (1.4 %)
   * - floorplan and scan check
     - 0 failures
   * - withdrawn memory
     - 0 instances in the synthesised netlist, the placed and the final DEF
   * - model
     - ordering, ordering with drain, and issue models pass

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
   * - Setup WNS, func, SS / TT / FF
     - +157.1 / +383.6 / +428.7 ps
   * - Setup WNS, shift and capture, SS / TT / FF
     - +835.0 / +957.5 / +1023.4 ps
   * - Hold WNS, every mode, SS / TT / FF
     - +21.4 / +10.5 / +6.3 ps (goal at FF: 6 ps)
   * - Placed cells, utilisation
     - 49,260, 60.6 %
   * - Die
     - 153.252 x 110.160 um, 16,882 um2 (goal: at most 16,883)
   * - Static IR drop, power
     - 1.87 % (13.1 mV), 56.2 mW
   * - Coverage, lines and branches
     - 99.9 %, 98.9 %
   * - Mutants caught, all and control
     - 28 of 30, 17 of 20
   * - DRC
     - 0 violations in 39 of 192 windows; 0 router violations
   * - Bench
     - 2.000 cycles a column; idle latency 5; refill 3; overload 2.587
       (2.881 with refresh), longest wait 2,045 cycles

These are the README's figures.

Own checks run beside it
------------------------

From the same clean checkout, after ``make signoff``, the bad cases of our
own checks each failed as they must: ``make signoff-cases`` (scan flush with
a stuck enable, the reset check with an open output, and the four view
cases), ``make check-floorplan-cases`` (five cases, the pin order among
them), ``make check-global-route-case`` and ``make model-variants`` (14
broken rule sets caught). ``make bench-four-state`` passed all twelve runs on
the same RTL in the main checkout.

Not run
-------

- DRC on the whole die: the sign-off command samples 39 of 192 windows in
  every run, release mode included. Fifteen more draws with ``--seed`` on the
  GDS of the same DEF covered about 79 % of the die with no violation
  (``runs/drc-seeds.rst``).
- The chip level: no flat timing with four copies, and no chip grid for the
  shared IR-drop budget.
