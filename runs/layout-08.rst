Layout 08: hold buffers by endpoint class, chain order and memory clock
=======================================================================

Layout 07 carried 5,239 hold buffers in the routed block (4,386 from repair
after the clock tree, 853 from repair at global routing), about a tenth of
its cells. ``scripts/hold_buffers.tcl`` follows each hold buffer downstream,
through further hold buffers and logic, to the pins that end its paths, and
counts the buffers by the class of those pins::

    HOLD_LEFS=... HOLD_DEF=build/layout/final/lyrebird_sch.def \
        HOLD_REPORT=build/layout/hold_buffers.rpt openroad -no_init -exit scripts/hold_buffers.tcl

Cause
-----

- Scan inputs took 3,971 buffers. Of the 10,706 links between flops in the
  chains, 3,801 had hold buffers, and every one of them joined two flops on
  different clock leaves. No link within one leaf needed any. The stitch
  orders each chain by location before the tree exists, so 6,536 links
  crossed leaves.
- Memory inputs took 429 buffers, and 129 more fed memories and flops
  together. The worst path at FF after the tree ran from
  ``g_memory[0].u_queue.read_address[3]``, behind the read clock gate and
  clocked at 121 ps, to ``raddr_in[3]``, whose memory was clocked at 146 ps
  through its own buffer on a leaf net. With the memory's 50 ps of hold the
  input needed three buffers.

Fix
---

- After the tree, each chain keeps its flops and its last flop, and takes
  them leaf by leaf (``flow/scan_reorder.tcl``). Leaves follow the chain's old
  course. Links across leaves fell from 6,536 to 949.
- Each memory clock buffer is fed from the tree two levels below the clock
  port instead of the branch above its nearest leaf (``flow/cts_post.tcl``).
  We first climbed two levels from that branch, which left three memories on
  nets of other depths (one on the port's net), so the depth is counted from
  the root.

Judged after the tree (estimated wires, hold margin 5 ps):

.. list-table::
   :header-rows: 1

   * - Step
     - Endpoints under the margin
     - Hold buffers
     - Setup WNS at SS
   * - Layout 07
     - 2,448
     - 4,386
     - +97.6 ps
   * - Chains by leaf
     - 461
     - 1,342
     - +91.7 ps
   * - Memories two levels above their branch
     - 327
     - 964
     - +116.0 ps
   * - Memories at depth 2
     - 326
     - 873
     - +131.0 ps

Results
-------

Routed through the ECO of run ``eco-01`` (margin 5 ps), figures of the flow's
own extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout 07
     - Layout 08
   * - Hold buffers, routed
     - 5,239
     - 1,620
   * - on scan inputs
     - 3,971
     - 606
   * - on memory inputs (alone, with flops)
     - 429, 129
     - 6, 0
   * - on functional D inputs
     - 696
     - 999
   * - on scan and D inputs together
     - 14
     - 9
   * - on output ports
     - 0
     - 0
   * - Hold WNS at FF (flow, after the ECO)
     - +5.5 ps
     - +5.7 ps
   * - Setup WNS at SS (flow)
     - +156.9 ps
     - +129.6 ps
   * - Placed cells, cell area
     - 52,735, 8,176 um2
     - 48,905, 7,923 um2
   * - Utilisation, routed
     - 62 %
     - 61 %
   * - SLVT share
     - 1.5 %
     - 0.8 %

The buffers on functional D inputs rose by about 300. We have not traced
them. A likely cause is the memories' read data, which now starts earlier
against the window flops that take it. The worst setup path is no memory path
(``u_shadow.configuration[89]`` to ``u_arbiter.read_count[1][4]``, from a gated
clock). The global route still ended with one gcell edge over its adjusted
capacity on M6 after repair (layout 09).

Not tried: HB delay cells in place of buffer strings. The platform's dont-use
list bars them with every ``xp`` size, and with 633 scan buffers left the gain
is small. Sign-off was not run on this layout; layout 09 has its figures.
