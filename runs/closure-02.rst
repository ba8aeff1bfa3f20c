Closure 02: chain order down the clock tree
===========================================

The layout of closure 01 without the leaf groups, at commit cc551b5 on 8
threads. Two runs from the same files gave the same routed DEF.

Sign-off ran ``slack`` and ``electrical`` on the routed layout; both passed.
The scan flush passed on all 16 chains.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 03
     - Closure 02
   * - Router violations
     - 0
     - 0
   * - Sign-off setup at SS in ``func`` (ps)
     - +52.0
     - +47.6
   * - Sign-off output setup at SS (ps)
     - +87.2
     - +89.7
   * - Sign-off hold SS, TT, FF (ps)
     - +24.5, +13.9, +7.7
     - +25.5, +14.1, +9.0
   * - Hold buffers
     - 2,044
     - 1,461
   * - on scan links (links padded)
     - 857 (702)
     - 57 (24)
   * - M6 wire over the standard cells, share of its tracks
     - 49,974 um, 21.3 %
     - 53,109 um, 22.6 %
   * - M6 wire over the memories, share of its tracks
     - 8,291 um, 28.3 %
     - 8,808 um, 30.1 %

Worst paths at sign-off::

    setup SS  +47.6  g_bank[6].u_window.candidate_fields[63] -> u_arbiter.grant_qos[0]
    output SS +89.7  u_sch_reset.g_staged.output_stages[1] -> dfi_address_p0[0]
    hold FF    +9.0  u_arbiter.grant_bank[1] -> u_arbiter.grant_col[2] (scan input)

Global routing kept a tenth of M6 and a quarter of the other layers, and
ended with no overflow; M6 carried 33.7 % of its adjusted capacity over
the whole die (``scripts/layer_use.py`` gives the split above from the
routed DEF).

Of the 1,461 hold buffers, 57 pad 24 scan links across leaves, and 1,403
pad data paths: 425 into the window entries (the candidate fields, loaded
through the slot multiplexers), 415 into the request port registers, 238
into the quantum history, whose rotation runs between leaves of its own
gated sub-tree, and 319 into the register block and the shadow copy. The
port buffers pad the input hold that the port budget leaves. None was
traced further.

Not run on this layout: the rest of sign-off, the bench and the views.
