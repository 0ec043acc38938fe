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

Detailed route to the end
-------------------------

The step was run again from ``5_1_grt.odb`` in the next session at 10
threads with the jemalloc allocator, with nothing else large beside it for
its first three iterations. Its iteration 0 repeated the count of the first
run exactly.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Route 5 violations
     - Wall time
     - Route 4 violations
   * - 0
     - 63,339
     - 57 min
     - 63,672
   * - 1
     - 14,452
     - 59 min
     - 16,236
   * - 2
     - 11,977
     - 39 min
     - 14,114
   * - 3
     - 1,749
     - 22 min
     - 3,024
   * - 4
     - 629
     - 9 min
     - 1,657
   * - 6
     - 259
     - 6 min
     - 892
   * - 9
     - 54
     - 7 min
     - 492
   * - 13
     - 8
     - 14 min
     - 171
   * - 14 to 27
     - 8
     - 8 s to 2.6 min each
     - 150 after 14, then stopped

Iterations 4 to 12 took 2 to 9 minutes each, where route 4's took
13 to 29 at the south band's dense spot, so holding the bands to 70% at
placement removed route 4's slow tail. The workers peaked at 40.8 GB in
iterations 1 to 3 and the step held under 5 GB between iterations.

The last 8 violations stayed from iteration 13 to 27, the same rule at the
same spot of each of the eight ring macro columns:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: inst:g_return\[0\].u_ring.g_beat\[3\].u_sram.u_macro net:g_return\[0\].u_ring.g_beat\[1\].u_sram.read_data\[0\]
   	bbox = (128.5680, 66.1200) - (128.6040, 66.1680) on Layer M4

In each column the route of the lower macro's ``read_data[0]`` pin comes
within M4 spacing of the upper macro's obstruction at y = 66.12 um, where
the two macros of a column meet. The router can't move either, so these
are a floorplan matter (the gap or pin side between stacked ring macros)
and not a matter of more iterations. The step was ended from outside in
its post-processing after iteration 27, when it had started to skip
iterations, and the database that the router saved after iteration 27
(``drt_snapshots/drt_iter28.odb``, 8 violations) was copied to
``5_2_route.odb``. The router's own end of run, which writes the database
from the same routes, did not run.

The ECO stage was left out of the fill step (``PRE_FILLCELL_TCL`` empty on
the command line), because its detailed route runs the router's passes over
the whole block and would take as long again (eco_stage.rst). Fill, final
database and GDS then ran with the committed scripts.

Final database and sign-off
---------------------------

The final step's own report, on its OpenRCX extraction:

.. code-block:: text

   final_report: slow: setup WNS -143.5 ps, TNS -2809.4 ps, hold WNS -3.5 ps, TNS -3.5 ps
   final_report: fast: setup WNS 200.3 ps, TNS 0.0 ps, hold WNS -12.1 ps, TNS -80.3 ps

``signoff run signoff/rance_egr.toml -j 12`` on ``6_final.odb`` and
``6_final.gds`` took 61 minutes:

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 720 s
           fail pending/shorts: nothing fails under the pending row rance_egr:lvs:shorts: remove the row
   FAIL  electrical   6 of 14 items passed, 1091 s
           fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_in[5]
           fail slew/func/SS: 423 pins over; worst place32628/A 0.459 ns (at most 0.32), _097231_/B 0.4579 ns (at most 0.32)
   FAIL  slack        29 of 37 items passed, 1098 s
           fail setup/func/SS: -0.14348 ns (at least 0), u_ret_in.g_channel[1].data[206]$_DFF_P_/QN to g_return[0].u_ring.g_beat[1].u_sram.u_macro/wd_in[206]; 105 of 38630 endpoints miss, by 2.809 ns in all
           fail hold/func/SS: -0.027022 ns (at least 0), scan_in[0] to g_return[0].u_retire.g_position[0].g_entry[1].word_data[89]$_DFF_P_/SI; 3 of 38629 endpoints miss, by 0.06334 ns in all
           fail hold/func/FF: -0.012122 ns (at least 0), u_ret_in.g_channel[0].error$_DFF_P_/QN to g_return[0].u_retire.g_position[0].g_entry[0].flag$_DFFE_PP_/D; 63 of 38629 endpoints miss, by 0.09247 ns in all
   FAIL  drc          3 of 4 items passed, 1738 s
           fail pending/*: nothing fails under the pending row rance_egr:drc: remove the row
   FAIL  ir           2 of 4 items passed, 1772 s
   OPEN  routing      5 of 6 items passed, 3158 s
           fail rules/Metal_Spacing/M4: 8 in .../routing/violations.txt
   OPEN  clocks       15 of 16 items passed, 3657 s
           fail port_skew/func/SS/clk: 0.061862 ns (at most 0.04715), g_return[0].u_retire.out_fields[268]$_SDFFE_PN0P_/CLK at 0.4582, mean 0.5201; 12 of 2499 port registers over
   SIGNOFF FAIL rance_egr (not signed off): 21 passed; failed: ir, drc, lvs, slack, electrical, record; open: routing, clocks

LVS, DRC and IR failed only on route 1's pending rows, under which nothing
failed any more, so all three met their limits: no short or open, no DRC
class beyond a stock block's, and 2.72% of IR drop on VDD and 2.68% on VSS.
Setup at TT and capacitance passed as well. The record check failed because
``runs/signoff.csv`` holds route 1's figures (setup -240.6 ps, cell area
15,427 um2, against -143.5 ps and 15,109 um2). ``signoff/pending`` now lists
route 5's misses.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global-route estimate
     - Extracted (sign-off)
   * - setup at SS
     - +40.0 ps
     - -143.5 ps (105 endpoints)
   * - hold at SS, FF
     - +18.5, +10.0 ps
     - -27.0 ps (unbuffered scan inputs), -12.1 ps (63 endpoints)
   * - slew violations at SS
     - 12
     - 423
   * - port registers beyond 47.15 ps at SS
     - 0 (after the tree, placement estimates)
     - 12

The worst setup paths are the broadcast again: from the return input
registers through ``BUFx5``, ``INVx4`` and ``BUFx2`` stages into the ring
macros' write data (30 of the 105 endpoints, by kind in a script of the run
on the final database), and from the sequence registers into the word
entries' clock-gate enables, arrival bits and ring addresses. The worst
path's ``INVx4`` stage takes 264 ps and the ``BUFx2`` after it 204 ps. The
three scan inputs reach their first flops through no buffer, since the scan
stitch connects each chain straight to its port. The sign-off check found
a buffer behind the other 13. The project's own checks on the final database:
``make slvt-share`` passed (3.9%), and ``make check-final`` failed on its
keep-outs, with 6 return input registers of channel 3 in a cell-table
column after detailed placement (the same on ``3_place.odb``, not on
``3_4_place_resized.odb``). ``make scan-sim``, ``make fourstate`` and
``make bench-figures`` were not run on this database.
