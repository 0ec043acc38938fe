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

Clock tree 9
------------

Route 6's placement (``3_place.odb``) with the clock scripts changed, the
clock tree step alone (``do-4_1_cts do-4_cts``, 4 threads, 22 min 53 s) in a
build of its own.

Of route 6's 30 port registers beyond the window at SS, 27 hang on three
leaves at the north end of port 3's channel (read on its
``4_1_cts_tree.odb``), whose branch lines read:

.. code-block:: text

   clock_balance: clkbuf_leaf_276_clk_regs clocks 11 registers (10 input, 8 output), +52.9 ps at SS and +42.9 ps at FF from the mean
   clock_balance: clkbuf_leaf_280_clk_regs clocks 7 registers (3 input, 2 output), +74.1 ps at SS and +60.0 ps at FF from the mean
   clock_balance: clkbuf_leaf_277_clk_regs clocks 14 registers (14 input, 14 output), +74.5 ps at SS and +60.4 ps at FF from the mean
   clock_balance: clkbuf_leaf_276_clk_regs on clknet_leaf_9_clk, registers -86.7 ps at SS and -48.6 ps at FF from the mean
   clock_balance: clkbuf_leaf_280_clk_regs on clknet_leaf_9_clk, registers -92.2 ps at SS and -52.0 ps at FF from the mean
   clock_balance: clkbuf_leaf_277_clk_regs on net40142, registers +79.1 ps at SS and +53.7 ps at FF from the mean

The balance finds them 53 to 75 ps late. Read on the same database (a
script of the run), the gate tree's leaf that feeds
port 3's output and skid gates (``clknet_leaf_9_clk``, 402 ps at SS at its
driver) stands 15 to 25 um from them, and a balance buffer on it takes a
leaf about 90 ps ahead of the mean. The register net that ``clkbuf_leaf_277``
ended on, ``net40142``, stands behind a long-wire buffer of the tree
builder's clock net repair (``wire40143``, 565 ps at SS), and the register
tree's nets above it (445 to 514 ps at SS) stand 170 to 190 um away, beyond
the balance's reach of 120 um. The balance can only choose between nets, so
it kept the early net for two leaves and a late one for the third. These
ends set route 6's skew at SS: its latest register is ``out_fields[261]`` on
``clkbuf_leaf_277`` (637.4 ps), and its earliest late arrival, 466.7 ps,
lies about where ``clkbuf_leaf_280``'s registers stood (558.5 - 92.2 ps).

The other three port registers beyond the window at SS were the first flops
of scan chains 0, 1 and 8, which their scan inputs make port registers. The
order after the tree takes each chain's first flop from its latest leaf, and
the balance, which runs before it, can't see them.

The scripts now let a branch take an early net through up to four
``BUFx12`` delay stages, let the branches furthest off choose first, and
take each chain's first flop from the westmost leaf within 10 ps of the
chain's mean clock (``flow/clock_balance.tcl``, ``flow/post_cts.tcl``,
``flow/scan_stitch.tcl``). A first trial charged a stage 1 ps in the
choice, kept the list's order and took the first flop from the leaf
nearest the mean wherever it stood. There 36 branches took stages; two
clock gates of port 3's retire unit ended on the gate tree's leaf, and
``clkbuf_leaf_280`` and ``clkbuf_leaf_277`` on later nets, 74 and 83 ps late
(17 port registers beyond the window at SS and at FF, 3,071 hold buffers);
and chain 1 ran from the west pins to port 3 and missed setup by 37 ps at
SS (setup WNS -39.1 ps after the repair). The second trial, as committed,
gave:

.. code-block:: text

   clock_balance: clkbuf_leaf_276_clk_regs on clknet_leaf_9_clk through 3 delay buffers, registers -21.3 ps at SS and -8.8 ps at FF from the mean
   clock_balance: clkbuf_leaf_280_clk_regs on clknet_leaf_9_clk through 3 delay buffers, registers -26.8 ps at SS and -12.2 ps at FF from the mean
   clock_balance: clkbuf_leaf_277_clk_regs on delaynet_1_clk through 1 delay buffers, registers -23.4 ps at SS and -14.3 ps at FF from the mean
   post_cts: slow setup WNS -1.1 ps, TNS -2.4 ps, hold WNS 9.0 ps
   post_cts: fast setup WNS 213.3 ps, TNS 0.0 ps, hold WNS 8.4 ps

Twenty branches took stages (12 one, 3 two, 5 three), and the branches
ended from -40.0 to +20.3 ps from the mean at SS. The TT figures come from
the clock report run alone on each ``4_cts.odb`` with ``CORNERS=typical``
and the kit's TT views.

.. list-table::
   :header-rows: 1

   * - Figure (``4_cts_clock.rpt``, placement parasitics)
     - Route 5
     - Route 6
     - Clock tree 9
   * - mean register clock at SS
     - 548.3 ps
     - 558.5 ps
     - 559.5 ps
   * - skew at SS, TT, FF
     - 139.4, not read, 107.4 ps
     - 170.7, 128.3, 105.3 ps
     - 111.1, 95.9, 87.0 ps
   * - clock pin slew at SS, max
     - 36.7 ps
     - 32.5 ps
     - 32.5 ps
   * - port registers beyond 47.15 ps at SS, TT, FF
     - 0, not read, 0
     - 30, 27, 14
     - 0, 0, 0
   * - worst port register at SS
     - +40.4 ps
     - +88.3 ps
     - -36.4 ps, ``u_ret_in.g_channel[3].data[162]``
   * - ring macros ahead of the registers at SS (mean, range)
     - 37.5 ps (11.4 to 67.6)
     - 29.7 ps (0.4 to 49.3)
     - 29.1 ps (-2.2 to 49.4)
   * - ring macros ahead of the registers at FF (mean, range)
     - 25.3 ps (13.2 to 39.1)
     - 18.4 ps (-0.3 to 31.4)
     - 19.6 ps (-0.4 to 33.3)
   * - hold buffers after the tree
     - 2,680
     - 2,714
     - 2,713

The same scripts with the scan chains' first flops taken as before (a third
run in a build of its own) gave the same branches, 0 port registers beyond
the window at SS, TT and FF and 2,700 hold buffers, but the first flop of
chain 8, ``g_issue[3].u_prefetch.entry_valid[2]``, came +44.7 ps from the
port registers' mean at SS (+36.7 ps at TT), 2.5 ps inside the window.
The committed rule puts the worst port register at -36.4 ps for 13 more
hold buffers.

Every port register lies within the window at all three corners, the skew
fell by 59.6 ps at SS, and hold repair needed as many buffers as on route
6's tree. The macro step is unchanged: port 1's beat 2 ring macro comes
2.2 ps after the registers at SS and 0.4 ps after them at FF, just outside
the 0 to 80 and 0 to 40 ps allowed (route 6's tree: -0.3 ps at FF). The tree
was not routed.

Global route of clock tree 9
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's global-route step on clock tree 9's ``4_cts.odb`` (6 threads):

.. code-block:: text

   [INFO GRT-0096] Final congestion report: ... Total overflow 0 (usage M2 37.29%, M3 37.23%, M4 41.23%, M6 41.79%)
   [INFO RSZ-0038] Inserted 174 buffers in 121 nets.
   [INFO RSZ-0094] Found 1549 endpoints with setup violations.
       final |       0 |    1279 |       99 |      1 |    25 |    +0.0% |   29.792 |    -2307.1 |        0.0 |     75 | g_return\[1\].u_retire.tx_data\[171\]$_DFF_P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 837 endpoints with hold violations.

.. list-table::
   :header-rows: 1

   * - Global route step
     - Route 5
     - Route 6
     - Clock tree 9
   * - overflow
     - 0
     - 0
     - 0
   * - setup endpoints at the start of repair
     - 808
     - 1,695
     - 1,549
   * - hold endpoints at the start of repair
     - 323
     - 719
     - 837

The global route had no overflow. Setup repair brought the worst slack to
+29.8 ps, 75 endpoints short of its 40 ps margin, with 1,279 resized cells
and 99 buffers. Hold repair started from 837 endpoints, more than on route
6's tree, so the tree's better port registers and skew did not cut the
repairs after global routing back to route 5's level. Why route 6's
placement starts both repairs from about twice route 5's endpoints was not
found.

The step was first stopped during its hold repair. Run again to its end
from the same ``4_cts.odb`` at 6 threads, it repeated the figures above line
for line and took 51 min 32 s. Hold repair converged at +10.0 ps with 316 hold
buffers. The second repair on the final routes (``flow/route_post_hook.tcl``)
found 113 setup endpoints under its margin and 18 slew violations, ended at
+40.2 ps on its own estimate, and left hold at +9.2 ps (RSZ-0064 against the
10 ps margin). Read back after its incremental route, one broadcast net failed:

.. code-block:: text

   route_post_hook: final routes of the stock step: setup SS 10.7 ps (TNS 0.0 ps), hold SS 10.1 ps, hold FF 5.4 ps, slew violations 26, capacitance violations 0
   route_post_hook: after the second repair: setup SS -73.1 ps (TNS -73.1 ps), hold SS 10.1 ps, hold FF 4.8 ps, slew violations 7, capacitance violations 0
   g_return[0].u_ring.g_beat[1].u_sram.u_macro/wd_in[183] (fakeram7_64x256) 1303.1 1376.2  -73.1 (VIOLATED)

This is the broadcast into port 0's beat 1 macro, the same path as route 5's
worst after extraction. The repair's routes of the changed nets send long
broadcast nets to lower layers, as on route 3. The database was not routed in
detail.

