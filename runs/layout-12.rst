Layout 12: spare cells and port buffers at the pins
===================================================

Layout 12 took release 1.1's netlist, unchanged, through the flow with the
two new steps after global placement (``flow/global_place_post.tcl``): the
port buffers moved to their pins and the 36 spare groups of the plan
(``doc/floorplan.rst``). The last trial is the layout of commit a95a87f.
Synthesis and the floorplan did not rerun. Each trial below reran the layout
from global placement, about 1.5 minutes to GDS on 8 threads.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Trial
     - Result
   * - Corridor sites every 21.6 um (y 33.48, 55.08, 76.68), no buffer kept
       on ``scan_mode``
     - Routed with no overflow, flow setup +154.9 ps at SS. The buffer
       inserted on ``scan_mode`` was gone after the tree: timing repair
       removed 728 buffers there, among them this one on a net that case
       analysis holds constant (DR-36)
   * - The same, ``scan_mode`` buffer ``dont_touch``
     - Stopped after global routing with one gcell edge at its capacity
       (19 of 19) at x 69.5, y 31.4 um, 1 um beside group 7, which stood
       2.4 um above the south memory row's halo where the nets into the
       middle gap converge
   * - Corridor rows at y 37.75, 55.05, 72.35 (three equal bands)
     - No overflow, flow setup +133.3 ps; sign-off's slack check
       (``--only slack,electrical``) +148.3 ps at SS and +8.4 ps hold at FF
   * - ``scan_en``'s port buffer also moved to its pin (DR-42), which had
       stood 44.0 um away
     - Flow setup +182.7 ps. The post-route ECO then repaired 5 hold ends
       with ``HB1xp67``, which the dont-use list bars: the ECO ran without
       that list, which no database keeps (DR-49)
   * - ECO with the dont-use list
     - 5 hold buffers and 1 cell resized, no barred cell; this is the
       release 1.2 layout. Release 1.1's routed DEF holds one ``HB2xp67``,
       the one cell that its ECO resized, so the gap dates from there

The worst setup path moved between trials (an arbiter count path with 50 ps
of tree skew at +154.9 ps, a shadow register to arbiter path through a full
adder chain at +133.3 ps), because each trial builds a different tree and
repair takes different choices. None of them involves a spare cell or a
port.

Port buffers
------------

Largest distance from a pin's centre to its buffer's centre, Manhattan, read
by ``scripts/check_port_buffers.tcl`` on the routed DEF:

.. list-table::
   :header-rows: 1

   * - Ports
     - Release 1.1 (um)
     - Layout 12 (um)
   * - ``cpu_req_valid``, ``cpu_req_desc``
     - 11.90
     - 3.16
   * - ``gpu_req_valid``, ``gpu_req_desc``
     - 5.65
     - 3.50
   * - ``*_req_ready``
     - 2.04
     - 1.61
   * - ``dfi_*``
     - 3.05
     - 1.87
   * - ``col_*``
     - 69.53
     - 4.56
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - 53.76
     - 3.52
   * - ``reg_ack``, ``reg_rdata``
     - 81.79
     - 4.39
   * - ``scan_in``, ``scan_out``
     - 4.28, 4.16
     - 3.98, 3.76
   * - ``scan_en``, ``scan_mode``
     - 44.01, no buffer
     - 3.40
   * - ``sch_rst_n``, ``cfg_rst_n``
     - 2.25
     - 3.55

The bound is 6 um. ``reg_wdata[31:30]`` connect no cell and need no buffer.

Hold buffers
------------

Hold repair left 2,380 buffers, against 1,812 in release 1.1 (1,640 on data
paths, 683 on scan links, 48 at memory inputs, 9 other;
``scripts/hold_buffers.tcl``). Followed downstream, 613 more of them than in
release 1.1 end at the window flops' data inputs and 112 more at the ingress
flops. The tree has 511 leaf buffers against 459, and the 92 spare flops
hang on 41 of them, one of which drives spare flops alone. After the tree, hold repair found 867
ends under its 8 ps margin, against 608 in release 1.1, and the worst at
-44.2 ps (-46.0 ps in release 1.1).

Three more trials from the same commit, each in a folder of its own, split
the two changes:

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold buffers (data, scan)
     - Flow setup at SS (ps)
   * - Release 1.1 (layout 11)
     - 1,812 (979, 779)
     - +180.1
   * - Spares alone, port buffers left where placement put them
     - 1,740 (972, 741)
     - +171.0
   * - Port buffers at the pins alone, no spares
     - 2,114 (1,236, 863)
     - +119.7
   * - Both (layout 12)
     - 2,380 (1,640, 683)
     - +182.7
   * - Both, with an incremental global placement around the moved buffers
       before the spares are made
     - 2,393
     - +139.5

The spares do not add hold buffers; moving the port buffers does, and more
with the spares beside them. The incremental placement did not help and was
dropped. Why the moved buffers cost hold padding on paths inside the block,
most of them into the window flops, was not traced further.

Not checked here
----------------

The figures of the signed-off layout are in ``runs/release-1.2.rst``. The
trials were judged by the flow's own report, and the third also by sign-off's
slack check; the others were not run through sign-off.
