DRC draws with other seeds
==========================

The sign-off command's DRC runs the flow's KLayout deck on a sample of the
die: 39 of its 192 windows of 10 um in every run, release mode included, and
the same sample for the default seed (runs 05, 06 and release 1.0). It offers
no whole-die run. To check more of the die, we ran the DRC check alone with
seeds 2 to 16 on the GDS of layout 10 (written from the same DEF as release
1.0)::

    signoff run signoff/lyrebird_sch.toml --only drc --seed N --out build/so-drc-seedN

Every draw passed with 0 violations beyond the stock classes::

    PASS  drc          3 of 3 items passed
            note: the deck ran on 39 of the die's 192 windows; --seed draws others

.. list-table:: Die area covered, default draw and seeds 2 to 16 together
   :header-rows: 1

   * - Draws
     - Windows run
     - Die area covered
   * - default seed
     - 39
     - 22 %
   * - and seeds 2 to 4
     - 156
     - 56 %
   * - and seeds 5 to 10
     - 390
     - 76 %
   * - and seeds 11 to 16
     - 624
     - 79 %

The covered area is our estimate: each window's place was taken from the
shapes in its clipped GDS (``build/so-drc-seedN/drc/window*.gds``), and a
10 um square was counted around it. The sum levels off near 79 %, so the
draws do not reach the whole die, and about a fifth of it has had no DRC run
by the deck. The router's own checker, which sign-off also runs, covers the
whole die and reports 0 violations.

Each draw took 3.5 minutes alone and about 7 with three side by side.

Release 1.1
-----------

We ran the same fifteen draws (seeds 2 to 16) on the GDS of release 1.1,
which is byte for byte that of the release 1.1 run, with the same command.
Every draw passed with 0 violations beyond the stock classes; each noted
between 24,490 and 27,029 stock markers in 13 to 16 rules, which sign-off
does not judge. The die is the same size, and the draw follows the seed, but
we did not compare the windows' places with those of release 1.0, so the 79 %
above is not measured again for release 1.1.

Release 1.2
-----------

We ran the same fifteen draws (seeds 2 to 16, three side by side, about 5
minutes each) on the GDS of layout 12, which is byte for byte that of the
release 1.2 run, with the same command (``--out build/so-drc12-seedN``).
Every draw passed with 0 violations beyond the stock classes; each noted
between 24,690 and 27,556 stock markers in 13 to 16 rules, which sign-off
does not judge. The covered area was not measured again.

Release 1.2.1
-------------

The metal patch changes shapes on V1, M2, V2 and M3 in the register block
only, so the draws were aimed at that area. We ran seeds 2 to 11 (one at a
time, 2.3 to 3.2 minutes each, beside other runs) on the GDS of run
``metal-01``, which is byte for byte that of the release 1.2.1 run
(``--out /var/cache/lyrebird/drc121-seedN``, outside the repository). Every
draw passed with 0 violations beyond the stock classes; each noted between
25,186 and 27,419 stock markers in 13 to 15 rules, which sign-off does not
judge.

We measured how much of the changed area the draws reached: the XOR of the
two streams on V1, M2, V2 and M3 (29 merged pieces), against each draw's
windows, each window taken as the span of its clipped M3 in x by that of its
clipped M2 in y (a throwaway script, not committed). The default draw reached
53 % of the changed area, and the draws together about 96 %, so some 4 % of
the patch's shapes had no run of the deck; the router's checker and
sign-off's ``routing`` check covered all of it.

Release 2.0
-----------

Release 2.0 has new base layers, so the draws were spread over the whole
die again. We ran seeds 2 to 11 (three side by side, 2.8 to 7.8 minutes
each) on the GDS of run ``closure-03`` (commit a702b66, SHA-256 4ac589f3...),
which the release run rebuilt byte for byte (``runs/release-2.0.rst``), with
the same command (``--out /var/cache/lyrebird/drc20-seedN``, outside the
repository). Every draw passed with 0 violations beyond the stock classes;
each noted between 25,438 and 27,404 stock markers in 13 to 16 rules, which
sign-off does not judge.

.. list-table:: Die area covered, release 2.0
   :header-rows: 1

   * - Draws
     - Windows run
     - Die area covered
   * - default seed (sign-off's own sample)
     - 39
     - 21 %
   * - and seeds 2 to 4
     - 156
     - 45 %
   * - and seeds 5 to 7
     - 273
     - 54 %
   * - and seeds 8 to 11
     - 429
     - 62 %

The area is measured as before, with one change: each window's place is the
smallest box that holds ten or more shapes of one layer in its clipped GDS,
since the stream of every window also keeps the die's outline shapes. The
count is a scratch script's, not committed, and about 38 % of the die has had
no run of the deck in this release.
