Layout 06: clock slew, scan port buffers and chain order
========================================================

The first complete sign-off run, on the layout of run 04, failed two layout
items. We fixed both in the flow and rebuilt synthesis and the whole layout on
the RTL with the new reset synchroniser bypass (43,943 cells, 10,726
registers), with the scripts of commit c65cba6 and 8 threads.

Clock slew at TT
----------------

Sign-off read::

    fail slew/func/TT: 80.125 ps (at most 60), g_memory[4].u_queue.write_pointer[1]$_SDFFE_PP0P_/CLK; 264 of 10687 pins over

We timed the routed database of run 04 at TT with sign-off's extraction. All
264 pins sat on the eight leaf nets that also carried the memory clock pins.
Each of those leaves drove 28 to 37 flops and, after the tree was built, the
``wclk`` and ``rclk`` pins of one memory (50 fF) at the end of 15 to 34 um of
wire. No other leaf was near the limit.

Each memory now has a BUFx12 of its own in the pin channel, 3 um from its
clock pins, fed from the net that drives the nearest leaf buffer. The leaves
carry only their flops again, and the memory stays at the depth of the flops
around it.

Scan ports and chain order
--------------------------

Sign-off read::

    fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_in[15], scan_out[10], scan_out[12], scan_out[6], scan_out[7] and 2 more

The ports are buffered before global placement, while the netlist still ties
the scan outputs low and leaves the scan inputs open, and the stitch then
connected the chains straight to the pins. The stitch now puts a BUFx4 at
every scan port. It also gives the chains to the domains in order of flop
count, so ``sch_clk`` holds chains 0 to 14 and ``cfg_clk`` chain 15, and it
stops when the constraints time a chain's ports against another clock. The
first sign-off run also failed a crossing item because ``scan_out[15]`` was
driven by ``u_registers.commit_data[52]``, a launch flop of the commit
crossing. No chain now ends on a flop whose output reaches the other domain.

Results
-------

Setup and hold after routing are sign-off's (``--only clocks,electrical,slack``,
its own extraction, mode ``func``). The clock tree row is the flow's estimate
after repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04, first sign-off run
     - Run 06
   * - Netlist cells / registers
     - 42,942 / 10,687
     - 43,943 / 10,726
   * - Utilisation after global placement
     - 58.9 %
     - 59.7 %
   * - Worst clock-pin slew at TT
     - 80.1 ps, 264 pins over 60 ps
     - 45.6 ps, at clock gate inputs
   * - Scan ports without a buffer
     - 7
     - 0
   * - Endpoints failing hold before repair
     - 2,511
     - 3,162
   * - Hold buffers
     - 5,226
     - 5,335
   * - Setup / hold after the tree (estimate)
     - +32.3 / +5.2 ps
     - +47.9 / +5.5 ps
   * - Setup WNS / TNS, SS
     - +48.1 ps / 0
     - +153.2 ps / 0
   * - Setup WNS, TT and FF
     -
     - +421.0 and +490.1 ps
   * - Hold WNS, FF
     - +0.3 ps
     - +5.5 ps
   * - Routed cells, without taps and fill
     - 52,540
     - 53,879
   * - Utilisation, routed
     - 62.7 %
     - 63.8 %
   * - Global route overflow / router markers
     - 0 / 0
     - 3 / 0

The ``sch_clk`` tree has 652 buffers, 201.5 to 219.3 ps of latency and 17.8 ps
of skew, and the ``cfg_clk`` tree 47 buffers and 19.8 ps of skew, as the tree
builder reports them. The shift and capture modes have at least +801.6 ps of
setup and +5.5 ps of hold. Sign-off's electrical and slack checks passed all
their items. The floorplan check passed all 126 items on the placed design,
and failed on each of its four bad cases, among them a ``cfg_clk`` chain timed
against ``sch_clk`` (``FAIL constraints``) and a scan port behind an inverter
(``FAIL port_buffers``).

Hold buffers
------------

Before repair, 3,167 endpoints had less than 5 ps of hold at FF in a scratch
run of the same tree: 2,776 scan inputs, 204 memory inputs and 187 data
inputs. Of the 10,706 links between neighbouring flops in the chains, 4,103
join two flops on the same leaf net, and none of those failed. Every failing
scan input was fed from a flop on another leaf. Ordering each chain by leaf
after the tree, so that neighbours share a leaf wherever they can, should
remove most of the 2,776 and their buffers. That was not tried here.

The worst memory input was ``raddr_in[3]`` of ``g_memory[4]``, at -35 ps. Its
flop sits behind the read clock gate and is clocked at 112 ps, while the
memory's clock, four buffers below the port, arrives at 144 ps.

Not checked
-----------

The clock-pin slew of 45.6 ps is our own reading of the routed database with
sign-off's TT extraction. Sign-off's clocks check had not finished when this
record was written. Sign-off was not run in full on this layout. The flow's
static drop reads 2.28 % on ``VDD`` with the memories' Liberty power, and was
not judged at 1.5 mW for each memory. The global route left 3 overflows that
detailed routing cleared.
