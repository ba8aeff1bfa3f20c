Sign-off run 05: release mode on layout 07
==========================================

Run 05 repeated the whole sign-off in release mode (``--release``, in which
nothing may be open) on layout 07 rebuilt from commit 618cbab, which differs
from layout 07's commit only by the outline goal in the locked limits. It
answered two questions before the closure changes: whether a release run
checks DRC on the whole die, and how long a release run takes.

::

   SIGNOFF PASS lyrebird_sch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        4 of 4 items passed, 0 s
   PASS  drc          3 of 3 items passed, 887 s
           note: the deck ran on 39 of the die's 192 windows; --seed draws others

The run took 21 minutes 39 seconds at ``-j 4``. The new goal on
``die_area_um2`` (at most 16,883 um2) passed with the frozen 16,882 um2.

DRC coverage
------------

Release mode does not check the whole die. The die holds 192 windows of
10 um, and the deck runs on 39 of them (a fifth) in every mode; ``--seed``
draws another sample. Since the command offers no whole-die DRC, the
figure "0 DRC violations" in this project always means 0 markers beyond the
stock classes in the windows drawn by that run, and each run record gives the
number of windows. The router's own checker (``routing``) covers the whole
die and reports 0 violations.

Not run: the project's own checks (scan flush, four-state reset check, views,
model), which ran in release-01 on the same database.
