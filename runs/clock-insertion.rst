Clock insertion of release 2.0: one table for the notes and the models
======================================================================

The release 2.0 layout has two clock trees. ``sch_clk`` runs from its port
through 570 ``BUFx12`` buffers and 124 clock gates to 10,144 flops and the
two clock pins (``rclk``, ``wclk``) of each of the eight
``fakeregfile_64x64`` macros. ``cfg_clk`` reaches 759 flops through its
own buffers and four clock gates. Neither tree has an inverter, so every
sink takes the rising edge of its port.

The integration notes, the views' arc sessions and sign-off gave three
different insertion delays for this layout. At SS on ``sch_clk`` these were
185.2 to 260.6 ps, 131.4 to 243.7 ps and 200.6 to 240.8 ps. All figures
below come from the release run's views (netlist, the views' own SPEF and
models) with the current ``func`` constraints, in OpenSTA on 4 threads,
one corner a session.

What each figure counted
------------------------

The three sessions count the same tree, but not in the same way:

- The notes' table (closure 03) put the source constraints' ``BUFx4`` in
  front of each clock port, kept the 0.95 and 1.05 derates, and took the
  earliest early and latest late arrival of every register clock pin except
  the memories', which it gave apart. It read sign-off's parasitics.
- The views' arc session reads the model SDC, which has no driving cell. Its
  ``flops`` group is ``all_registers -clock`` and so holds the eight memory
  ``rclk`` pins (10,152 pins), whose earliest arrival sets its 131.4 ps.
- Sign-off's ``sink`` lines give one figure a flop, midway between its early
  and late arrival, behind ``BUFx4`` and with derates. The 10,144 sinks are
  the flops alone. Spare flops and synchronisers count, memories and clock
  gates do not.

None of them counts the clock gates' own clock pins. Spare flops (72 and 20)
and the synchroniser flops (four and two, all on ungated branches) are in
each of these flop counts. The driving cell moves every figure most. At SS it puts
8.3 to 9.7 ps in front of the root buffer of ``sch_clk`` and raises the
transition there from 3.8 to 26.2 ps, so the whole tree runs slower:

.. list-table:: ``sch_clk`` at SS (ps), earlier figures against the new table
   :header-rows: 1
   :widths: 24 14 10 12 20 20

   * - Figure
     - Driving cell
     - Derates
     - Per pin
     - Before
     - Same count, this run
   * - Notes, flops
     - ``BUFx4``
     - yes
     - early, late
     - 185.2 to 260.6
     - 185.5 to 260.3
   * - Notes, memories
     - ``BUFx4``
     - yes
     - early, late
     - 146.5 to 178.3
     - 145.8 to 175.4
   * - Views' arc session
     - none
     - yes
     - early, late
     - 131.4 to 243.7
     - 131.4 to 243.7
   * - Sign-off's sinks
     - ``BUFx4``
     - yes
     - midway
     - 200.6 to 240.8
     - 200.9 to 239.8
   * - Timing model
     - none
     - no
     - early, late
     - 138.31 to 232.07
     - 138.3 to 232.1

We take the remaining differences (up to 2.9 ps on the memories and 1.0 ps
on sign-off's sinks) to come from the parasitics, since the notes and
sign-off read sign-off's extraction and we read the views' own. We did not
repeat the sessions on sign-off's parasitics.

The port budgets count from ``mean_clock_arrival`` of the source
constraints, which is midway and behind ``BUFx4``. In OpenSTA the sign-off
helper leaves the macros out only where it finds an OpenROAD database, so in
``sta`` it also counts the eight ``rclk`` pins, which have a clock-to-output
arc. That gives 223.14 ps at SS against 223.19 ps over the flops alone.
Sign-off's own mean on its parasitics is 223.45 ps.

Timing models
-------------

``write_timing_model`` writes ``min_clock_tree_path`` and
``max_clock_tree_path`` on each clock pin as a table over the input
transition. At 0 ps, the first entry, the ``cell_rise`` values equal the
earliest and latest arrival of every register and memory clock pin from the
bare pin, without derates and without a driving cell. They match the "all"
rows of the "without derates" column within 0.05 ps (``sch_clk`` 138.31 and
232.07 ps at SS, against 138.33 and 232.11 ps). The clock gates' pins are not
counted, and the ``cell_fall`` values belong to the falling edge.

This is the figure the models should give. At the chip level the chip's own
clock driver replaces ``BUFx4``, and the chip's timer reads the table at the
transition that driver gives and applies its own derates, so a model built
behind ``BUFx4`` would count a driver twice. The notes should therefore give
the insertion from the bare pin, without derates as the models carry it and
with derates as the chip will see it. The ranges behind ``BUFx4`` and the
means behind it stay in the table only to relate the port budgets to it.

The budgets' mean lies 15.5 ps (``sch_clk``) and 17.8 ps (``cfg_clk``) after
the mean from the bare pin at SS. Part of it is the delay of ``BUFx4``
itself, which the chip's driver replaces ahead of the pin. A chip register
that faces a copy and is clocked at the budgets' mean after the copy's clock
pin is therefore clocked later than the block's registers, by up to that
amount. The notes should state the mean from the pin beside the budgets'
mean.

Script
------

``scripts/clock_insertion.tcl`` now runs in ``sta`` on the netlist and one
corner's SPEF and libraries, named in ``INSERTION_TOP``,
``INSERTION_CORNER``, ``INSERTION_NETLIST``, ``INSERTION_LIBS``,
``INSERTION_SPEF`` and ``INSERTION_SDC``, and writes its table to
``INSERTION_OUT``. It walks each tree from its port through buffers and
clock gates and sorts the sinks into ungated flops, flops behind a clock
gate, spare flops and memory clock pins. The constraints' driving cell and
derates are held back while they are read, so one session measures without
derates, then with them, then behind the driving cell. It fails on a missing
input, on a register on no tree or with no rising clock arrival, on a cell
in a tree that is neither buffer, clock gate, register nor memory, and on a
kind with no pins where one is expected.

The runs, from the checkout after ``make -s gate-libs``, with the
libraries of the Makefile's ``timing_libs`` for the corner and
``VIEWS`` the release run's views:

.. code-block:: sh

   INSERTION_TOP=lyrebird_sch INSERTION_CORNER=SS \
     INSERTION_NETLIST=$VIEWS/lyrebird_sch.v INSERTION_SPEF=$VIEWS/lyrebird_sch_SS.spef \
     INSERTION_LIBS="$SS_LIBS" INSERTION_SDC=constraints/lyrebird_sch_func.sdc \
     INSERTION_OUT=$SCRATCH/insertion_SS.txt \
     sta -no_init -no_splash -exit -threads 4 scripts/clock_insertion.tcl

Each session took 50 to 56 s. The same figures came from a make rule
that runs the three corners in turn (2 min 16 s).

Results
-------

Ranges run from the earliest early to the latest late rising arrival after
the clock pin. The "all" row of each clock is the envelope that the models'
clock tree arcs carry. The last two columns are the mean that the port
budgets count from (source constraints, ``BUFx4`` in front) and the same
mean from the bare pin.

.. list-table:: Clock insertion (ps), release 2.0, views' parasitics
   :header-rows: 1
   :widths: 7 9 9 7 14 14 14 8 8

   * - Corner
     - Clock
     - Kind
     - Pins
     - Derated
     - Without derates
     - Behind ``BUFx4``, derated
     - Budgets' mean
     - Mean from the pin
   * - SS
     - ``sch_clk``
     - all
     - 10,160
     - 131.4 to 243.7
     - 138.3 to 232.1
     - 145.8 to 260.3
     - 223.1
     - 207.6
   * -
     -
     - ungated
     - 3,851
     - 181.0 to 232.8
     - 190.5 to 221.8
     - 195.4 to 249.4
     -
     -
   * -
     -
     - gated
     - 6,221
     - 171.1 to 243.7
     - 180.1 to 232.1
     - 185.5 to 260.3
     -
     -
   * -
     -
     - spare
     - 72
     - 181.9 to 232.2
     - 191.4 to 221.1
     - 196.3 to 248.8
     -
     -
   * -
     -
     - memory
     - 16
     - 131.4 to 158.8
     - 138.3 to 151.3
     - 145.8 to 175.4
     -
     -
   * - SS
     - ``cfg_clk``
     - all
     - 759
     - 115.0 to 146.8
     - 121.0 to 139.8
     - 131.6 to 165.8
     - 148.4
     - 130.6
   * -
     -
     - ungated
     - 96
     - 116.6 to 139.6
     - 122.8 to 133.0
     - 133.3 to 158.7
     -
     -
   * -
     -
     - gated
     - 643
     - 115.0 to 146.8
     - 121.0 to 139.8
     - 131.6 to 165.8
     -
     -
   * -
     -
     - spare
     - 20
     - 116.8 to 139.2
     - 122.9 to 132.5
     - 133.4 to 158.2
     -
     -
   * - TT
     - ``sch_clk``
     - all
     - 10,160
     - 97.3 to 179.1
     - 102.4 to 170.5
     - 106.8 to 189.9
     - 163.7
     - 153.6
   * -
     -
     - ungated
     - 3,851
     - 134.5 to 171.4
     - 141.6 to 163.2
     - 143.9 to 182.2
     -
     -
   * -
     -
     - gated
     - 6,221
     - 125.8 to 179.1
     - 132.4 to 170.5
     - 135.2 to 189.9
     -
     -
   * -
     -
     - spare
     - 72
     - 135.3 to 170.5
     - 142.4 to 162.4
     - 144.8 to 181.3
     -
     -
   * -
     -
     - memory
     - 16
     - 97.3 to 116.9
     - 102.4 to 111.4
     - 106.8 to 127.8
     -
     -
   * - TT
     - ``cfg_clk``
     - all
     - 759
     - 85.3 to 108.4
     - 89.8 to 103.3
     - 96.0 to 120.6
     - 108.5
     - 97.0
   * -
     -
     - ungated
     - 96
     - 87.8 to 105.0
     - 92.4 to 100.0
     - 98.5 to 117.3
     -
     -
   * -
     -
     - gated
     - 643
     - 85.3 to 108.4
     - 89.8 to 103.3
     - 96.0 to 120.6
     -
     -
   * -
     -
     - spare
     - 20
     - 87.7 to 104.7
     - 92.3 to 99.7
     - 98.5 to 116.9
     -
     -
   * - FF
     - ``sch_clk``
     - all
     - 10,160
     - 77.3 to 143.8
     - 81.3 to 137.0
     - 83.7 to 151.2
     - 129.8
     - 122.9
   * -
     -
     - ungated
     - 3,851
     - 108.2 to 137.4
     - 113.9 to 130.8
     - 114.6 to 144.8
     -
     -
   * -
     -
     - gated
     - 6,221
     - 100.4 to 143.8
     - 105.7 to 137.0
     - 106.8 to 151.2
     -
     -
   * -
     -
     - spare
     - 72
     - 109.2 to 136.6
     - 115.0 to 130.1
     - 115.6 to 143.9
     -
     -
   * -
     -
     - memory
     - 16
     - 77.3 to 95.4
     - 81.3 to 90.8
     - 83.7 to 102.7
     -
     -
   * - FF
     - ``cfg_clk``
     - all
     - 759
     - 68.1 to 87.4
     - 71.7 to 83.3
     - 75.3 to 95.7
     - 85.7
     - 77.9
   * -
     -
     - ungated
     - 96
     - 71.0 to 85.0
     - 74.7 to 80.9
     - 78.2 to 93.2
     -
     -
   * -
     -
     - gated
     - 643
     - 68.1 to 87.4
     - 71.7 to 83.3
     - 75.3 to 95.7
     -
     -
   * -
     -
     - spare
     - 20
     - 70.9 to 84.7
     - 74.6 to 80.6
     - 78.2 to 92.9
     -
     -

Sign-off's means on its own parasitics are 223.45, 164.10 and 130.28 ps on
``sch_clk`` and 147.44, 107.94 and 85.28 ps on ``cfg_clk`` at SS, TT and FF,
within 0.9 ps of the budgets' column.

.. list-table:: Models' clock tree arcs at 0 ps against the "all" rows without derates (ps)
   :header-rows: 1

   * - Corner
     - ``sch_clk``, model
     - ``sch_clk``, routed
     - ``cfg_clk``, model
     - ``cfg_clk``, routed
   * - SS
     - 138.31 to 232.07
     - 138.33 to 232.11
     - 121.04 to 139.77
     - 121.03 to 139.82
   * - TT
     - 102.46 to 170.54
     - 102.43 to 170.54
     - 89.76 to 103.20
     - 89.75 to 103.25
   * - FF
     - 81.35 to 137.00
     - 81.32 to 136.95
     - 71.64 to 83.26
     - 71.66 to 83.26

Checks and what went unchecked
------------------------------

- The ``shift`` and ``capture`` constraints at SS give the same table as
  ``func``. With the kit's own sequential Liberty, ``shift`` stopped while
  the constraints were read (a domain error in the constraints' spare guard,
  which summed the infinite arrivals of the unclocked registers), before the
  script's own check. The guard now skips such registers (commit 139a306).
- With one clock gate's enable held at 0 the session fails with
  ``g_bank[0].u_bank.row[9]$_DFF_P_/CLK has no rising clock arrival``. A
  missing SPEF and constraints without a driving cell fail as well.
- The check for a kind with no pins was not provoked.
- No session read sign-off's parasitics or the routed DEF. The script now
  reads the netlist only, because ``sta`` reads no DEF.
- The model's tables beyond 0 ps were not compared with the routed block
  behind a driver of that transition.

As committed
------------

``make clock-insertion`` runs the script in OpenROAD with the technology,
cell and memory LEFs (``INSERTION_LEFS``), so that the constraints' helper
finds the memories and leaves them out of the mean, as sign-off does. On the
release 2.0.1 views every range above came out the same, and the means moved
by at most 0.1 ps: 223.2, 163.7 and 129.9 ps on ``sch_clk`` (207.7, 153.6 and
123.0 ps from the pin) and 148.4, 108.5 and 85.7 ps on ``cfg_clk`` (130.6,
97.0 and 77.9 ps from the pin) at SS, TT and FF. ``make views`` checks each
model's clock tree arcs against the routed block's insertion from the pin
without derates, which it measures in the arc session: every arc equal within
0.02 ps in that run.
