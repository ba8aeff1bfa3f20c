Layout 05: memory clocks one level up the tree
==============================================

Run 04 showed memory inputs missing hold by up to 61 ps before repair, with
the memory clock pins at 287 ps of latency against at most 251 ps at the
flops. We tried hanging each memory clock pin on the net that drives its
nearest leaf buffer, one level higher, expecting an earlier clock at the
memories and less hold padding. The netlist and all other scripts were those
of run 04.

.. list-table::
   :header-rows: 1

   * - Figure
     - Leaf net (run 04)
     - One level up
   * - Endpoints failing hold before repair
     - 2,511
     - 2,712
   * - Worst memory input before repair (``raddr_in``)
     - -61.4 ps
     - -105.7 ps
   * - Hold buffers
     - 5,226
     - 6,138
   * - Setup WNS at SS after repair
     - +32.3 ps
     - +7.1 ps

Both got worse. A likely cause is that the nets one level up are branch nets,
and the memory pins, 15 to 34 um away, added their wire to nets that drive
whole subtrees of flops. We did not take the analysis further. The memory
clocks stay on the nearest leaf net, and a rerun with that restored gave the
figures of run 04 again. A buffer of its own for each memory pair, driven
from a branch net and placed in the pin channel, is the next thing to try.
