Route 9: the arbiter repair, far leaves balanced, margins in the global-route repairs
=====================================================================================

Route 9 is the first layout of the RTL with the arbiter's free reads without
credit and its refill on a weight change (``96191b5``), which is the RTL of
the current head. Its flow differs from route 8's in two places: leaves of
the free tree whose registers lie more than 30 ps from the mean register
clock are balanced as branches (``flow/clock_balance.tcl``), and the
global-route repairs aim 15 ps above zero for hold and 20% below the slew
limit (``flow/route_hook.tcl``). Figures are at SS with 5% OCV on the
estimates of each stage, unless they are said to be extracted.

Synthesis to the tree ran from a checkout of ``96285ec``, the global route
and the steps after it from ``5d7bb1e``, which only lowers the hold margin
from 20 to 15 ps. The build folder held no earlier results.

Placement
---------

``make cts`` (8 threads, 20 min 4 s with synthesis and placement).
Synthesis gave 92,867 cells (route 8: 93,132). The resized placement missed
setup by 9.8 ps (route 8: +27.6 ps).

Clock tree
----------

Route 8's tree hung one leaf of walker and counter registers
(``clkbuf_leaf_145_clk_regs``) 132 um from its parent behind a long-wire
buffer, and its registers came up to 80 ps after the mean register clock.
Route 7's tree had no such leaf. The balance now takes such leaves as
branches, 24 of them on this placement.

.. code-block:: text

   clock_balance: round 0 moved 98 branches, worst error 113.7 ps
   clock_balance: round 3 moved 39 branches, worst error 70.1 ps
   post_cts: slow setup WNS 0.5 ps, TNS 0.0 ps, hold WNS 19.1 ps
   post_cts: fast setup WNS 232.9 ps, TNS 0.0 ps, hold WNS -8.4 ps
   clock_report: slow clk: 16508 registers, insertion mean 538.5 ps (early 434.0 to late 567.7), skew 76.6 ps, clock pin slew mean 18.9 max 35.2 ps
   clock_report: slow port registers: 2491 on clk, mean 531.6 ps, 0 beyond 47.15 ps, worst -40.4 ps at g_return[2].u_retire.pkt_error$_SDFF_PN0_/CLK
   clock_report: fast clk: 16508 registers, insertion mean 309.7 ps (early 252.2 to late 328.0), skew 41.9 ps, clock pin slew mean 11.0 max 25.0 ps
   clock_report: slow ring macro offset: mean 30.0 ps, range 11.9 to 61.4 ps over 16 macros

The skew fell from 140.8 to 76.6 ps at SS and from 100.8 to 41.9 ps at FF,
and no port register lies beyond the window at the tree (route 8: 4 at SS).
The hold repair after the tree stalled at -8.8 ps on
``u_link_port.progress_count[18]`` and left the FF hold at -8.4 ps. The global-route repairs
below took it to +15.0 ps.

Global route
------------

The flow's global-route step with its repairs and the second repair
(8 threads). The first try, with a hold margin of 20 ps, found 11,335
endpoints below the margin, and its hold repair stalled on
``g_return[2].u_retire.tx_data[82]``, 0.2 ps short of the margin that setup
allowed, trying it again for every endpoint at about two a second. It was
stopped after 1,490 iterations. At 15 ps:

.. code-block:: text

   [INFO RSZ-0038] Inserted 733 buffers in 508 nets.
   [INFO RSZ-0094] Found 1836 endpoints with setup violations.
   [INFO RSZ-0046] Found 1916 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 113 hold buffers.
   route_post_hook: final routes of the stock step: setup SS -48.3 ps (TNS -250.5 ps), hold SS 26.1 ps, hold FF 13.6 ps, slew violations 56, capacitance violations 0
   route_post_hook: after the second repair: setup SS 40.0 ps (TNS 0.0 ps), hold SS 26.1 ps, hold FF 15.0 ps, slew violations 0, capacitance violations 0

No overflow after 12 extra iterations (route 8: 4), 1,945,278 um of wire
(route 8: 1,856,433 um), 31.33% of all layers used. The step took 45 min
33 s (route 8: 21 min), and its slew repair buffered 508 nets (route 8: 32).

The RSZ-0032 lines count 122 hold buffers, but the step's database holds
1,910 more ``hold`` cells than the tree's (4,743 against 2,833, nearly all
``HB4xp67``), and 825 more ``wire`` cells of the slew repair. Route 8's step
added 480 and 60 (its RSZ-0032 lines: 351). Of route 9's 2,857 new cells,
526 stand in the south band between x = 240 and 360 um, under the return
pins (route 8: about 60), where the detailed route below crowded. The
counts come from the instance names of ``4_cts.odb`` and ``5_1_grt.odb``
(a script of the run).

Detailed route
--------------

10 threads, 1 h 46 min (route 8: 1 h 15 min), peak 40.2 GB. Violations by
iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 5
     - 7
     - 10
     - 13
     - 21
   * - Route 9
     - 58,514
     - 13,870
     - 12,435
     - 1,285
     - 207
     - 71
     - 16
     - 1
     - 0
   * - Route 8
     - 55,094
     - 10,390
     - 8,384
     - 554
     - 42
     - 4
     - 1
     - 1
     - 0 (16)

The violations of iteration 5 lay in the south band around x = 255 to
263 um, y = 11 to 37 um, near the middle of the south edge. None of the 159
balance buffers stands there, and the cause of the crowding was not traced.

Repair before fill
------------------

Extraction gave a much larger gap to the global-route figures than on route
8, and the setup swaps ran out of faster cells on the broadcast into port
0's beat 1 ring macro:

.. code-block:: text

   eco: route repair swaps, before: setup WNS -85.5 ps, TNS -4541.8 ps at slow, hold WNS -7.6 ps at slow, -11.8 ps at fast, 394 max-slew and 0 max-capacitance violations
   eco: route repair swaps, after (estimated on the extracted wires): setup WNS -32.2 ps, TNS -63.1 ps at slow, hold WNS -7.6 ps at slow, -11.8 ps at fast, 388 max-slew and 0 max-capacitance violations

Route 8 went from +19.9 ps on its global-route parasitics to -45.4 ps
extracted, with 180 pins over the slew limit. Route 9 went from +40.0 ps
to -85.5 ps, with 394. The slew margin of the global-route repairs did not
carry over to the extracted wires.

The stage's passes then swapped clock cells above the port registers, slow
drivers and hold cells (its own timing, extracted, without OCV derates, with
the port window narrowed by 8 ps):

.. code-block:: text

   route_repair: port clock pass 1: 5 of 6 cells swapped, 258 and 0 port registers beyond the window at slow and fast, 1807.9 ps over it in all
   route_repair: port clock pass 2: 2 of 6 cells swapped, 1 and 0 port registers beyond the window at slow and fast, 0.3 ps over it in all
   route_repair: slew pass 1: 54 drivers swapped faster, 309 slew violations left
   route_repair: hold pass 1: 1 cells swapped slower, hold WNS 12.9 ps (TNS 0.0 ps) at slow, 0.3 ps (TNS 0.0 ps) at fast
   eco: route repair, after: setup WNS -32.2 ps, TNS -360.5 ps at slow, hold WNS 12.9 ps at slow, 0.3 ps at fast, 309 max-slew and 0 max-capacitance violations

.. list-table::
   :header-rows: 1

   * - After the repair before fill, its own timing
     - Route 9
     - Route 8
   * - setup at SS
     - -32.2 ps
     - +0.2 ps
   * - hold at SS and FF
     - +12.9 and +0.3 ps
     - +1.2 and -0.6 ps
   * - pins over the slew limit
     - 309
     - 95
   * - port registers beyond the narrowed window at SS
     - 1 (0.3 ps over)
     - 287

Against route 8, hold and the port window came out better and setup and
slew worse. Which of the two flow changes, or the new placement, made each
difference was not separated. The repair
took about 1 h 10 min (route 8: 28 min including fill), the port clock
trials slowed by a test run beside them.

Final
-----

``make final`` wrote ``6_final.odb`` and the picture ``route_9.png``
(``scripts/layout_picture.tcl``, the colours of runs/README.md).

Sign-off
--------

A first whole sign-off run was cut off by the end of a session after its
DRC check. The whole run was then made again with ``--record``
(``signoff run signoff/rance_egr.toml -j 8 --record``, 35 min), which wrote
the route's figures into runs/signoff.csv:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 479 s
   OPEN  slack        35 of 36 items passed, 480 s
   FAIL  clocks       15 of 17 items passed, 2074 s
           fail pending/port_skew/func/TT/clk: nothing fails under the pending row rance_egr:clocks:port_skew/func/TT/clk: remove the row
           fail port_skew/func/SS/clk: 0.047887 ns (at most 0.04715), g_return[0].u_retire.pkt_done$_SDFF_PN0_/CLK at 0.453, mean 0.5008; 2 of 2491 port registers over
   PASS  drc          3 of 3 items passed, 1460 s
   PASS  routing      6 of 6 items passed, 1486 s
   FAIL  record       0 of 1 items passed, 0 s
           note: 16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rance_egr (not signed off): 21 passed; failed: clocks, record; open: bench, coverage, mutants, gatesim, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_issue_rate=0.9843 bench_return_latency=4 bench_issue_rate_max_length=0.8053 synth_cells=92843 die_area_um2=77072 core_area_um2=75532 cell_area_um2=15328 wire_length_um=1.7424e+06 power_mw=212.69 period_ns=0.943 setup_slack_ns=-0.03217 hold_slack_ns=0.000297 timed_endpoints=96860 exceptions=13 excepted_endpoints=35828 max_delays_ns=10.943

The record failed only on its pending row, which the new file makes
unneeded, and clocks on the port window at SS and on route 8's TT row,
under which nothing fails now. Setup (-32.2 ps at SS), slew (275, 198 and
185 pins at SS, TT and FF), the port window at SS (47.9 ps against 47.15 ps,
two registers, port 0's ``pkt_done`` the worst, early) and the bench's
port-rate run with the checks that wait for it stay open.

.. list-table::
   :header-rows: 1

   * - Check
     - Route 9
     - Route 8
   * - setup at SS
     - -32.2 ps, 29 endpoints
     - +0.2 ps
   * - hold
     - met at SS, TT and FF (worst +0.3 ps)
     - -0.6 ps at FF
   * - pins over the slew limit at SS, TT, FF
     - 275, 198, 185
     - 49, 25, 66
   * - port window at SS, TT
     - 47.9 ps (2 registers), met
     - 62.0 ps (28), 47.3 ps (1)
   * - cell area, power
     - 15,328 um2, 212.7 mW
     - 15,013 um2, 209.6 mW

Other checks on the final database:

.. code-block:: text

   slvt_share: 110923 logic cells: SLVT 4960, LVT 31981, RVT 73982
   slvt_share: PASS: SLVT is 4.5% of the cells, limit 28%
   check_floorplan: utilization: PASS 52.5% at the start, 55.4% with added buffers, of 75532 um2, target 52% +/- 2 points
   check_floorplan: PASS (8 checks)

``make handoff`` wrote the hand-off set from the final database, and
``make handoff-trial`` read it back at SS and FF: all 2,586 pins as the pin
order file gives them, and every interface within its budget in the timing
model and flat. The smallest slacks were 85.4 ps of setup flat at SS
(``desc*_valid``) and 14.4 ps of hold flat at FF (``link_req_valid``).

Not done
--------

* A trace of the larger gap between global-route and extracted setup.
