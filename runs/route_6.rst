Route 6
=======

The sixth pass of the frozen RTL (``21d97cc``), from the floorplan to global
route, in a build of its own at 4 threads, with the flow of commit
``d8268af``:

- the two rows of each ring macro stack stand 0.27 um apart, so that a south
  macro's ``rd_out[0]`` (0.048 um below its top edge) no longer meets the
  north macro's obstruction, the cause of route 5's 8 router violations;
- the scan stitch gives every scan input a ``BUFx2`` port buffer;
- a hook after detailed placement moves flops out of the cell-table columns
  and legalizes them with the columns blocked;
- the ring macro offset is taken from the mean clock of the return input
  data registers.

Synthesis ran again from the same RTL (the build's synthesis products were
older than the flow files).

Placement
---------

.. code-block:: text

   floorplan: cells at most 70% of the sites in y 1.08 to 19.21
   floorplan: cells at most 70% of the sites in y 113.08 to 131.22
   place_hook: 3_3_place_gp worst setup slack 44.3 ps, total 0.0 ps
   place_hook: 3_4_place_resized worst setup slack 44.3 ps, total 0.0 ps
   detail_place_post_hook: 20 flops legalized outside the columns, 1291 other cells held in the columns
   [INFO FLW-0963] Placement violations .

The south macro row stands at y = 19.215 um and the north row at
66.285 um. Global placement took 10 min 19 s; it reverted once on a
divergence (GPL-0324, half-perimeter wire length 1.389e9 dbu at its end
against route 5's 1.413e9). Setup after resizing was +44.3 ps (route 5:
+22.4 ps). The 20 flops that detailed placement took into a column were
return input registers of channel 3, as on route 5; the hook legalized all
of them outside. ``make check-floorplan`` on ``3_4_place_resized.odb``
passed its 7 checks (keep-outs: 0 flops in the 4 columns).

The same hook, run alone on route 5's ``3_5_place_dp.odb``, moved that
route's 6 flops out of the column and legalized them (a script of the run).

Clock tree
----------

``make cts`` (17 min 10 s).

.. code-block:: text

   post_cts: mean register arrival at FF 281.8 ps over 16980 pins, 282.4 ps over the 1024 broadcast registers, ring macro target 262.4 ps
   post_cts: slow setup WNS -2.5 ps, TNS -2.6 ps, hold WNS 13.1 ps
   post_cts: fast setup WNS 186.5 ps, TNS 0.0 ps, hold WNS 9.5 ps

.. list-table::
   :header-rows: 1

   * - Figure (``4_cts_clock.rpt``, placement parasitics)
     - Route 5
     - Route 6
   * - mean register clock at SS
     - 548.3 ps
     - 558.5 ps
   * - skew at SS, FF
     - 139.4, 107.4 ps
     - 170.7, 105.3 ps
   * - clock pin slew at SS, max
     - 36.7 ps
     - 32.5 ps
   * - port registers beyond 47.15 ps at SS, FF
     - 0, 0
     - 30, 14
   * - ring macros ahead of the registers at SS (mean, range)
     - 
     - 29.7 ps (0.4 to 49.3)
   * - hold buffers after the tree
     - 2,680
     - 2,714

The return input data registers' mean clock at FF lay within 1 ps of the
mean of all registers, so the new reference moved the ring macro target by
0.6 ps. The tree is worse than route 5's in the port registers: 30 lie
outside the sign-off window at SS (worst +88.3 ps,
``g_return[3].u_retire.out_fields[261]``), where route 5's tree had none.

Global route
------------

The flow's global-route step (4 threads), stopped from outside during its
hold repair:

.. code-block:: text

   [INFO GRT-0096] Final congestion report: ... Total overflow 0 (usage M2 37.72%, M3 37.35%, M4 41.00%, M6 41.72%)
   [INFO RSZ-0038] Inserted 248 buffers in 176 nets.
   [INFO RSZ-0094] Found 1695 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 719 endpoints with hold violations.

The first global route had no overflow. Setup repair on its parasitics
started from 1,695 violating endpoints at its 40 ps margin (route 5: 808)
and ended with RSZ-0062 after 122 buffers and 986 resized cells. Hold repair started from 719 endpoints (route 5: 323) at -36.4 ps
on a ring macro's write data and stalled at -16.9 ps after about 580
iterations on ``g_return[0].u_retire.head_entry[9]``; the run was stopped
there to free the cores for the ECO stage on route 5. Route 6 is therefore
no better base than route 5: its tree leaves 30 port registers outside the
window and its global route more setup and hold to repair. Its floorplan,
stitch and placement hook stay in the flow; the tree needs another pass.
