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

Release 2.0.1
-------------

The draws of release 2.0 left part of the die without a run of the deck, so
we ran more seeds on the same stream until 90 % of the die had been
checked. The stream is byte for byte release 2.0's (SHA-256
``4ac589f3427402fc864bf6e4e0cb41e79465d40670cc006628e652d18de6bf6b``), and
the report of every draw names it. Release 2.0.1 keeps release 2.0's
layout, so this is its stream too. We ran seeds 12 to 27, two side by side
with two cores each::

    signoff run signoff/lyrebird_sch.toml --only drc --seed N -j 2 --out /var/cache/lyrebird/drc201-seedN

Every draw passed with 0 violations beyond the stock classes::

    PASS  drc          3 of 3 items passed, 610 s
            note: the deck ran on 39 of the die's 192 windows; --seed draws others
            note: 27283 markers lie in 16 rules that stock blocks break too, and are not judged

The sixteen draws noted between 24,400 and 28,611 stock markers in 13 to 16
rules, which sign-off does not judge. Each took 10.2 to 12.5 minutes beside
other jobs on the machine, and all sixteen took 104 minutes. Seed 27 had
already started when seed 26 brought the total to 90 %.

How a draw is placed
~~~~~~~~~~~~~~~~~~~~

The window streams (``drc/window*.gds``) show how the draws are placed.
Sign-off cuts the die into 16 columns by 12 rows, so its windows of 10 um
are 9.578 by 9.180 um. The stream of a window holds every wire that comes
within 0.6 um of the window, uncut, and the cells near it, whole.
A draw is 39 different windows, but the draws are far from uniform. Over
the default draw and seeds 2 to 27, windows with many placed instances
(every component of the routed DEF, fill and taps included) were drawn much
more often:

.. list-table:: How often a window was drawn, release 2.0 stream, 27 draws
   :header-rows: 1

   * - Placed instances in the window
     - Windows
     - Draws that ran it
     - Unchecked after seed 27
   * - under 350
     - 58
     - 5.4 %
     - 19
   * - 350 to 549
     - 24
     - 22.5 %
     - 0
   * - 550 or more
     - 110
     - 27.7 %
     - 0

A uniform draw would run each window in 20.3 % of draws, and eleven such
draws would check about 92 % of the die. The windows with under 350
instances lie in the memory rows at the north and south edges, over the
memories and the pin channels, and hold few logic cells (0 to 162 each,
against 178 to 564 in every other window).

The leveling seen in earlier releases therefore has two causes. The scratch
count of release 2.0, which took each window's place from shapes in its
stream, came out low. Placed on sign-off's grid, the default draw and seeds
2 to 11 checked 79.7 % of the die, not 62 %:

.. list-table:: Release 2.0 draws counted again
   :header-rows: 1

   * - Draws
     - Scratch count
     - Grid count
   * - default seed
     - 21 %
     - 20.3 %
   * - and seeds 2 to 4
     - 45 %
     - 53.6 %
   * - and seeds 5 to 7
     - 54 %
     - 68.2 %
   * - and seeds 8 to 11
     - 62 %
     - 79.7 %

The rest of the leveling is real. Once the dense windows have all been run,
a new seed mostly draws them again and adds 0 to 4 windows. The 79 % of
release 1.0 was not counted again.

The count
~~~~~~~~~

``scripts/drc_coverage.py`` now makes the count. It reads the die from the
routed DEF (``--def``) or from the stream's boundary (``--gds``), cuts it
as sign-off does, and places every window stream of a draw on exactly one
window by the innermost edges of its wires (M2 to M9 and V1 to V8), which
must all lie within 0.6 um of that window. A window counts as checked when
its stream is placed and its marker database reads. The 0.6 um margin is
not counted, and all windows have the same area, so a share is a count of
windows over 192. The script prints each draw's share, the windows it adds
and the total, with a map of the windows checked, and exits with 1 when
the total is under ``--threshold`` (90 % by default) or when any of these
is found:

- a draw folder without window streams
- a window stream or marker database that cannot be read
- a stream that fits no window, or more than one
- a draw whose own report gives another count of windows, or another
  number of windows run
- draws of different streams, or a DEF or GDS other than the one they read

We ran it on all 27 draws::

    $PYTHON_EXE scripts/drc_coverage.py --def build/layout/final/lyrebird_sch.def \
        default=/var/cache/lyrebird/rel20b/signoff/lyrebird_sch \
        /var/cache/lyrebird/drc20-seed{2..11} /var/cache/lyrebird/drc201-seed{12..27}

    PASS 173 of 192 windows, 90.1% of the die, threshold 90%

.. list-table:: Die checked after each draw, release 2.0 stream
   :header-rows: 1

   * - Draws
     - Windows added
     - Die checked
   * - default seed and seeds 2 to 11
     - 153
     - 79.7 %
   * - seed 12
     - 4
     - 81.8 %
   * - seed 13
     - 2
     - 82.8 %
   * - seed 14
     - 0
     - 82.8 %
   * - seed 15
     - 4
     - 84.9 %
   * - seed 16
     - 2
     - 85.9 %
   * - seed 17
     - 1
     - 86.5 %
   * - seed 18
     - 2
     - 87.5 %
   * - seed 19
     - 1
     - 88.0 %
   * - seeds 20 and 21
     - 0
     - 88.0 %
   * - seed 22
     - 1
     - 88.5 %
   * - seed 23
     - 2
     - 89.6 %
   * - seeds 24 and 25
     - 0
     - 89.6 %
   * - seed 26
     - 1
     - 90.1 %
   * - seed 27
     - 0
     - 90.1 %

The count must fail on too small a sample. With the default draw alone it
exits with 1::

    $PYTHON_EXE scripts/drc_coverage.py --def build/layout/final/lyrebird_sch.def \
        default=/var/cache/lyrebird/rel20b/signoff/lyrebird_sch

    FAIL 39 of 192 windows, 20.3% of the die, under 90%

After a sign-off run the default draw is also in ``build/signoff/lyrebird_sch``,
which serves the same way. An empty folder given as a draw fails with
``ERROR empty: no window streams``, whatever the threshold. ``make
drc-draws`` runs seeds 2 to 27 into ``build/drc-draws`` and the count, and
``make drc-coverage-case`` runs both bad cases; the case passed on the
sign-off run of this stream in the build folder.

What stays unchecked
~~~~~~~~~~~~~~~~~~~~

Nineteen windows, 9.9 % of the die, have had no run of the deck on this
stream. All lie in the memory rows (y from 0 to 27.5 um and from 82.6 to
110.2 um), over the two pin channels and the edges of the memories that
face each other across them (x from 28.7 to 57.5 um and from 95.8 to
124.5 um). The script's map, north row first::

    11 ###..#####.#####
    10 ####..#####..###
     9 ###.#######.####
     8 ################
     7 ################
     6 ################
     5 ################
     4 ################
     3 ################
     2 ###..###########
     1 ####.#####...###
     0 ####.#####...###

Windows like these are drawn in about one draw in twenty, and these
nineteen were not drawn in 27, so checking them all would take many more
seeds. Sign-off's ``routing`` check, which the release
2.0 run passed, runs the router's checker with the technology LEF's rules
over the whole die, but it leaves the deck's own rules, among them spacing
between supply wires, to the drc check.

Release 3.0
-----------

Release 3.0's die is smaller, and sign-off cuts it into 165 windows of
10 um, of which the deck runs on 36 a draw. We ran seeds 2 to 33 on the
GDS of run ``area-03``, which the release run built byte for byte (stream
``fc921d18``), with the same command, two to five side by side (``make
drc-draws`` runs seeds 2 to 33 two at a time). Every draw passed with 0
violations beyond the stock classes, each noting between 24,223 and 27,606
stock markers, which sign-off does not judge. Beside three other jobs a
draw took 19 to 22 minutes.

The count over the default draw of the record run and the 32 seeds::

    $PYTHON_EXE scripts/drc_coverage.py --def build/layout/final/lyrebird_sch.def \
        --threshold 90 default=build/signoff/lyrebird_sch build/drc-draws/seed2 ... seed33

    windows checked (#) and not (.), north row first
      10 ####..###.#.###
       9 ###.###########
       8 ###.#####.#.###
       7 ###############
       6 ###############
       5 ###############
       4 ###############
       3 ###############
       2 ###.###########
       1 ###########.###
       0 ###.#####...###
    PASS 151 of 165 windows, 91.5% of the die, threshold 90%

Seeds 2 to 27, the list of release 2.0.1, reached 148 windows (89.7 %),
under the threshold, so seeds 28 to 33 were added. With the default draw
alone the count fails as it must (36 of 165 windows, 21.8 %). The 14
windows left lie, as on release 2.0.1's die, in the memory rows over the
pin channels and the memories' facing edges, which the draw picks rarely.
The router's checker, which sign-off's ``routing`` check runs and which
passed in the release run, covers them with the technology LEF's rules but
not the deck's own.

Release 3.1
-----------

Release 3.1 keeps release 3.0's die, so the windows are the same. We ran
seeds 2 to 33 with the same command on the GDS of run ``signoff-10``, which
is release 3.1's stream (``f271a858``), six side by side. Every draw passed
with 0 violations beyond the stock classes, each noting between 23,937 and
28,146 stock markers, which sign-off does not judge. A draw took 12 to 15
minutes beside five others.

The count over the default draw of run ``signoff-10`` and the 32 seeds::

    $PYTHON_EXE scripts/drc_coverage.py --def build/layout/final/lyrebird_sch.def \
        --threshold 90 default=build/signoff/lyrebird_sch build/drc-draws/seed2 ... seed33

    windows checked (#) and not (.), north row first
      10 ####..###.#.###
       9 ###.###########
       8 ###.#####.#.###
       7 ###############
       6 ###############
       5 ###############
       4 ###############
       3 ###############
       2 ###.###########
       1 ###########.###
       0 ###.######..###
    PASS 152 of 165 windows, 92.1% of the die, threshold 90%

The default draw of this run covers one window in the south row that release
3.0's did not. The 13 windows left lie over the memory rows and the pin
channels, as before.

Release 3.2
-----------

Release 3.2 keeps the same die. Seeds 2 to 33 ran with the same command on
the GDS of run ``signoff-13`` (``8d51e89e``), five side by side; every draw
passed with 0 violations beyond the stock classes. The count over the
default draw of run ``signoff-13`` and the 32 seeds::

    windows checked (#) and not (.), north row first
      10 ####..###.#.###
       9 ###.###########
       8 ###.#####.#.###
       7 ###############
       6 ###############
       5 ###############
       4 ###############
       3 ###############
       2 ###.###########
       1 ###########.###
       0 ###.#####...###
    PASS 151 of 165 windows, 91.5% of the die, threshold 90%
