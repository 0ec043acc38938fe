Route 5
=======

The fifth pass of the frozen RTL (``21d97cc``), from the floorplan, with the
bands below and above the macro stack held to 70% of their sites in global
placement (commit ``1d38a27``) and the clock tree scripts of clock tree 8
(spine buffers of at most 12 leaves, far registers moved, branches balanced
on the mean of their SS and FF errors). Two thirds of route 4's detailed
routing violations had lain in the middle of the south band and above the
channels in the north band, where the placer had packed cells to 47 to 78%
of the area while each band as a whole held about 25%. The pass ran in a
build of its own at 4 threads, beside route 4's detailed route, from route
4's synthesized netlist.

Placement
---------

The floorplan gives each band a partial placement blockage at 70%, and the
detailed placement hook lifts them with the cell-table columns:

.. code-block:: text

   floorplan: cells at most 70% of the sites in y 1.08 to 19.35
   floorplan: cells at most 70% of the sites in y 112.95 to 131.22
   [INFO GPL-0009] Dummy instances:                415620
   detail_place_hook: 6 placement blockages lifted

Global placement fills the blocked sites with one dummy instance per run of
free sites, 415,620 in place of route 4's 7,248, and took 16 min 37 s
against 15 min 35 s. Cell area in 20 by 10 um bins of ``3_5_place_dp.odb``
(a script of the run, percent of the bin):

.. list-table::
   :header-rows: 1

   * - Band
     - Route 4, densest bin
     - Route 5, densest bin
   * - south, x = 200 to 280 um
     - 66
     - 40
   * - north, x = 220 to 280 um (port 1's channel)
     - 78
     - 45
   * - north, x = 340 to 400 um (port 2's channel)
     - 71
     - 46
   * - whole bands
     - 78
     - 47

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 4
     - Route 5
   * - setup at SS after global placement (``3_3``)
     - -118.0 ps (TNS -208.3 ps)
     - +22.4 ps (TNS 0)
   * - setup at SS after resizing (``3_4``)
     - -25.0 ps (TNS -83.8 ps)
     - +22.4 ps (TNS 0)
   * - half-perimeter wire length at the end of global placement
     - 1.358e9 dbu
     - 1.413e9 dbu (+4%)

The bands came out at 47% at most, as the limit intends, and setup at
placement improved by 47 ps over route 4 (route 3: +5.8 ps).

Clock tree
----------

``make cts`` (17 min 50 s at 4 threads), the scripts of clock tree 8.

.. code-block:: text

   clock_balance: spine_clkbuf_root on clknet_leaf_2_clk, registers -7.9 ps at SS and +10.8 ps at FF from the mean
   post_cts: slow setup WNS -11.2 ps, TNS -11.5 ps, hold WNS 9.9 ps
   post_cts: fast setup WNS 192.0 ps, TNS 0.0 ps, hold WNS 2.1 ps

.. list-table::
   :header-rows: 1

   * - Figure (``4_cts_clock.rpt``)
     - Route 4
     - Clock tree 8 (route 4's placement)
     - Route 5
   * - mean register clock at SS
     - 582.6 ps
     - 583.8 ps
     - 548.3 ps
   * - skew at SS
     - 127.2 ps
     - 129.3 ps
     - 139.4 ps
   * - clock pin slew at SS, max
     - 97.5 ps
     - 49.0 ps
     - 36.7 ps
   * - port registers beyond 47.15 ps at SS, FF
     - 22, 1
     - 20, 1
     - 0, 0
   * - ring macros ahead of the registers at FF
     - mean 20.8 ps (7.6 to 36.5)
     - mean 21.3 ps (9.1 to 37.3)
     - mean 25.3 ps (13.2 to 39.1)
   * - hold buffers after the tree
     - 3,504
     - 2,902
     - 2,680

Every port register lies within the sign-off window at both corners, for
the first time since route 1 (164 beyond it at SS). Hold repair after the
tree needed 2,680 buffers, 28% of route 2's 9,737 and the fewest of any
tree of the frozen RTL whose hold repair reached its margin (clock tree 6:
2,709). Setup at SS ended at -11.2 ps after the repair, which is
bounded after the tree so that hold repair is reached. The global-route
step repairs setup again with a 40 ps margin.

Global route
------------

The flow's global-route step with its repairs and the second repair
(``do-5_1_grt``, 4 threads, 54 min 34 s).

.. list-table::
   :header-rows: 1

   * - Figure (global-route parasitics)
     - Route 4
     - Route 5
   * - overflow
     - 0 after 10 extra iterations
     - 0 after 14 extra iterations
   * - wire length
     - 2,011,997 um
     - 2,057,928 um
   * - usage of M2, M3, M4, M6
     - 38.4, 37.1, 40.7, 40.8%
     - 37.2, 37.7, 41.3, 42.5%
   * - setup endpoints before the repair at a 40 ps margin
     - 1,498
     - 808
   * - hold endpoints before the stock hold repair
     - 983
     - 323
   * - after the stock step: setup at SS, hold at SS and FF
     - -30.3, +15.3, -10.2 ps
     - +3.9, +18.5, -0.3 ps
   * - after the second repair: setup at SS
     - +24.8 ps
     - +40.0 ps
   * - after the second repair: hold at SS, FF
     - +15.3, -10.2 ps (RSZ-0064)
     - +18.5, +10.0 ps
   * - slew violations left
     - 0
     - 12
   * - cells named ``hold`` in ``5_1_grt.odb``
     - 4,535
     - 2,945
   * - of them in the lowest 10 um at x = 200 to 300 um
     - 793
     - 369
   * - of them at y = 120 to 130 um, x = 200 to 300 um
     - 640
     - 60

Hold repair reached its 10 ps margin at both corners without a stall, and
setup its 40 ps margin. The second repair left 12 pins over the slew limit
on the final global routes, which the ECO stage repairs on extracted
parasitics. The bands kept their lower cell count through the repairs: the
100 by 10 um strip at the south edge under the return pins holds 2,963
cells against route 4's 4,037.

The ring macro slacks on the same database, wires estimated from the global
routes (``scripts/ring_slack_report.tcl`` run by a script of the run):

.. code-block:: text

   worst write setup 41.2 ps, worst read setup 570.4 ps
   write setup at SS  41.2 to 117.1 ps over the 16 macros
   read setup at SS  570.4 to 697.0 ps
   write hold at FF   19.7 to 126.7 ps
   read hold at FF    94.2 to 142.8 ps

Write hold at FF rose from 11.1 ps (route 4) to 19.7 ps with the ring
macros 25.3 ps ahead at FF on average.

Detailed route
--------------

The flow's detailed-route step on ``5_1_grt.odb`` at 8 threads with the
jemalloc allocator, started late in the session beside route 4's and
stopped after iteration 0 so that the session could end between runs
(``drt_iter0.odb`` saved):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 63339.
   [INFO DRT-0267] cpu time = 08:12:54, elapsed time = 01:04:14, memory = 4650.86 (MB), peak = 40103.43 (MB)

Route 4 ended iteration 0 with 63,672 violations, and the two runs kept
level at every tenth of it (42,020 against 42,368 at 80%). Iteration 0
routes each tile without ripping up its neighbours, so its count does not
tell the placements apart. Route 4's counts parted from a steady fall only
from iteration 3 on, where its remaining violations gathered at the south
band's densest spot, so route 5 has to be routed to its end to be judged.
The workers peaked at 40.1 GB at 8 threads, about as at 10.
