Placement runs
==============

Placement 1
-----------

The first placement used the first full RTL on a core of 490 by 130 um. Global placement ended at -232 ps of worst setup slack and resizing at -113.9 ps (TNS -573.6 ps). A trial global route with ``-allow_congestion`` finished with congestion (GRT-0115) and reported 11,317 overflowed regions, most of them horizontal and holding return data nets of the broadcast (``g_return[0].u_retire.return_data[...]``) in the south band and over the stacks. The core was widened to 537 um from the synthesized area with scan flops (10,129 um2 of cells) at 52% starting utilization.

Placement 2
-----------

The RTL of commit ``601eea2`` on the 537 um core reached -178.4 ps after resizing (TNS -3,639 ps). The failing endpoints, read from ``report_checks`` on ``3_4_place_resized.odb``:

.. code-block:: text

   -178  u_ret_in.g_channel[c].seq        -> g_return[p].u_retire.drop_beats
   -126  g_return[p].u_retire.cursor      -> g_position[b].error
   -107  g_return[p].u_retire.cursor      -> g_return[p].u_ring.g_beat[b].u_sram.u_macro/ce_in
    -90  g_return[p].u_retire.cursor      -> g_position[b].u_gate (clock gate enable)
    -33  g_issue[p].u_walker.window_ok    -> window_ok, prefetch entries
    -28  u_reset_sync.reset_n             -> g_return[p].u_retire.out_word

The arbiter loop (bank busy to credit) had 34.5 ps of slack and the ring macro read data reached the word-position registers with 424 ps to spare.

The drop count read a 64-entry allocated map from return tags that had crossed most of the block. The cursor paths added a 6-bit increment and four 64-to-1 lookups ahead of the macro enables. The retire unit now keeps a local copy of the tags one cycle late for the drop check, registers the cursor's successors and the arrival flags of its two cells, and resets only the 23 field bits of the output register.

Placement 3
-----------

With those changes (commit ``b7333bd``) resizing ended at -68.8 ps (TNS -10,362 ps), 55% utilization after resizing. The worst endpoints are now inside the retire unit:

.. code-block:: text

   -68   g_return[p].u_retire.retire_head -> g_channel[c].arrived_bits
   -63   g_return[p].u_retire.retire_head -> allocated
   -22   g_return[p].u_retire.cursor_next -> g_position[b].current_arrived

The free of a slot decodes the head pointer onto all 64 arrival and allocated bits. A registered one-hot free vector should remove most of this. The slack is still worse than the issue's aim of about -47 ps (5% of the period), and detailed routing was not started.
