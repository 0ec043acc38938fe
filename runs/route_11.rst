Route 11: heavy ports decided in every cycle
============================================

Route 11 is the first layout of the RTL whose arbiter decides the heavy ports
in every cycle (``b08b514``), the RTL of the current head. Its flow is route
9's: the head's flow files differ from those of route 9's global route and
later steps (``5d7bb1e``) only in comments. Every step ran from a checkout of
``b08b514`` in an empty build folder, from synthesis to the final database.
Figures are at SS with 5% OCV on the estimates of each stage, unless they
are said to be extracted.

Placement
---------

``make cts`` (8 threads, 21 min 10 s with synthesis and placement).
Synthesis gave 93,040 cells (route 9: 92,867), 37,344 um2 of cell area in
the synthesis report (route 9: 37,325). The resized placement met setup by
31.6 ps (route 9: -9.8 ps).

Clock tree
----------

.. code-block:: text

   clock_balance: round 0 moved 101 branches, worst error 173.6 ps
   clock_balance: round 3 moved 46 branches, worst error 77.2 ps
   post_cts: slow setup WNS -0.9 ps, TNS -2.6 ps, hold WNS 13.5 ps
   post_cts: fast setup WNS 204.3 ps, TNS 0.0 ps, hold WNS 7.6 ps
   clock_report: slow clk: 16508 registers, insertion mean 562.3 ps (early 458.8 to late 596.2), skew 77.7 ps, clock pin slew mean 19.0 max 32.8 ps
   clock_report: slow port registers: 2496 on clk, mean 550.0 ps, 0 beyond 47.15 ps, worst +33.6 ps at u_issue_arb.bufreq_tag[2]$_SDFFE_PN0P_/CLK
   clock_report: fast clk: 16508 registers, insertion mean 325.0 ps (early 264.4 to late 348.5), skew 50.2 ps, clock pin slew mean 11.0 max 22.7 ps
   clock_report: 2881 hold buffers

The skew (77.7 ps at SS, 50.2 ps at FF) is close to route 9's (76.6 and
41.9 ps), and no port register lies beyond the window at the tree.

Global route
------------

The flow's global-route step with its repairs and the second repair, 8
threads, 53 min 30 s (route 9: 45 min 33 s):

.. code-block:: text

   [INFO RSZ-0038] Inserted 675 buffers in 479 nets.
   [INFO RSZ-0094] Found 445 endpoints with setup violations.
   [INFO RSZ-0046] Found 3002 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   route_post_hook: final routes of the stock step: setup SS -33.6 ps (TNS -39.6 ps), hold SS 14.2 ps, hold FF -16.2 ps, slew violations 40, capacitance violations 0
   route_post_hook: after the second repair: setup SS 28.2 ps (TNS 0.0 ps), hold SS 15.1 ps, hold FF -16.2 ps, slew violations 2, capacitance violations 0

No overflow after 10 extra iterations, 1,955,630 um of wire (route 9:
1,945,278 um). The hold repair stalled at -16.2 ps at FF on
``u_link_port.link_req_cell[9]`` for over 3,000 iterations. The step's
database holds 2,954 more ``hold`` cells than the tree's (route 9: 1,910)
and 765 more ``wire`` cells of the slew repair (route 9: 825), counted from
the instance names of ``4_cts.odb`` and ``5_1_grt.odb`` (a script of the
run).

Detailed route
--------------

10 threads, 1 h 26 min (route 9: 1 h 46 min), peak 41.2 GB. Violations by
iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 8
     - 9
   * - Route 11
     - 60,179
     - 13,790
     - 12,261
     - 1,241
     - 199
     - 33
     - 21
     - 0

Repair before fill
------------------

.. code-block:: text

   eco: route repair swaps, before: setup WNS -135.0 ps, TNS -2265.8 ps at slow, hold WNS 1.9 ps at slow, 3.4 ps at fast, 355 max-slew and 0 max-capacitance violations
   eco: route repair swaps, after (estimated on the extracted wires): setup WNS -16.0 ps, TNS -31.3 ps at slow, hold WNS 1.9 ps at slow, 3.4 ps at fast, 351 max-slew and 0 max-capacitance violations

Extraction took 163.2 ps of setup from the global-route figure (+28.2 to
-135.0 ps; route 9: 125.5 ps), and the hold miss at FF of the global-route
estimates was not there once extracted (+3.4 ps).

The stage's passes then swapped clock cells above the port registers and
slow drivers (its own timing, extracted, without OCV derates, with the port
window narrowed by 8 ps), 67 swaps in 1 h 22 min at one thread:

.. code-block:: text

   route_repair: port clock pass 1: 2 of 6 cells swapped, 412 and 88 port registers beyond the window at slow and fast, 1150.3 ps over it in all
   route_repair: port clock pass 2: 1 of 6 cells swapped, 103 and 85 port registers beyond the window at slow and fast, 410.4 ps over it in all
   route_repair: slew pass 1: 64 drivers swapped faster, 250 slew violations left
   eco: route repair, after: setup WNS -16.0 ps, TNS -31.3 ps at slow, hold WNS 2.0 ps at slow, 3.4 ps at fast, 250 max-slew and 0 max-capacitance violations

The first swap, port 3's retire output clock buffer to SLVT, shows port
3's output registers late after extraction; the registers beyond the window
at the end were not listed by the stage.

Final
-----

``make final`` (4 threads) wrote ``6_final.odb`` and ``6_final.gds``. The
picture ``route_11.png`` is of the final database
(``scripts/layout_picture.tcl``, the colours of runs/README.md). The whole
flow took 4 h 19 min from synthesis to the final database (start 15:56,
final database 20:15 by the run's step log).

Sign-off
--------

``signoff run signoff/rance_egr.toml -j 10 --record`` (34 min), which wrote
the route's figures into runs/signoff.csv:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 469 s
           fail slew/func/SS: 219 pins over; worst place34211/A 0.4372 ns (at most 0.32), place34214/A 0.4363 ns (at most 0.32)
           fail slew/func/TT: 131 pins over; worst place34211/A 0.4135 ns (at most 0.32), place34246/A 0.4129 ns (at most 0.32)
           fail slew/func/FF: 129 pins over; worst place34211/A 0.4019 ns (at most 0.32), place34246/A 0.4017 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed, 471 s
           fail setup/func/SS: -0.01603 ns (at least 0), u_ret_in.g_channel[0].seq[3]$_DFF_P_/QN to g_return[3].u_retire.g_position[0].g_entry[1].u_gate.u_icg/ENA; 2 of 38682 endpoints miss, by 0.03134 ns in all
   PASS  ir           2 of 2 items passed, 737 s
   PASS  drc          3 of 3 items passed, 1028 s
   PASS  routing      6 of 6 items passed, 1239 s
   OPEN  clocks       15 of 16 items passed, 2035 s
           fail port_skew/func/SS/clk: 0.048473 ns (at most 0.04715), g_return[2].u_retire.out_fields[257]$_SDFFE_PN0P_/CLK at 0.497, mean 0.5455; 16 of 2496 port registers over
   SIGNOFF OPEN rance_egr (not signed off): 21 passed; open: bench, coverage, mutants, gatesim, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_issue_rate=0.984 bench_return_latency=4 bench_issue_rate_max_length=0.8053 synth_cells=93016 die_area_um2=77072 core_area_um2=75532 cell_area_um2=15422 wire_length_um=1.7503e+06 power_mw=212.97 period_ns=0.943 setup_slack_ns=-0.01603 hold_slack_ns=0.001952 timed_endpoints=96860 exceptions=13 excepted_endpoints=35828 max_delays_ns=10.943

Every failing check is a row of ``signoff/pending``, now with route 11's
figures. The IR drop was 2.74% on VDD and 2.69% on VSS.

.. list-table::
   :header-rows: 1

   * - Check
     - Route 11
     - Route 9
   * - setup at SS
     - -16.0 ps, 2 endpoints
     - -32.2 ps, 29 endpoints
   * - hold
     - met at SS, TT and FF (worst +2.0 ps)
     - met (worst +0.3 ps)
   * - pins over the slew limit at SS, TT, FF
     - 219, 131, 129
     - 275, 198, 185
   * - port window at SS
     - 48.5 ps (16 registers)
     - 47.9 ps (2 registers)
   * - cell area, power
     - 15,422 um2, 213.0 mW
     - 15,328 um2, 212.7 mW

Other checks on the final database:

.. code-block:: text

   slvt_share: 111970 logic cells: SLVT 4386, LVT 32416, RVT 75168
   slvt_share: PASS: SLVT is 3.9% of the cells, limit 28%
   check_floorplan: utilization: PASS 52.5% at the start, 55.5% with added buffers, of 75532 um2, target 52% +/- 2 points
   check_floorplan: PASS (8 checks)

``make handoff`` wrote the hand-off set from the final database, and
``make handoff-trial`` read it back at SS and FF without a failure: all
2,586 pins as the pin order file gives them, and every interface within
its budget in the timing model and flat. The smallest slacks were 41.0 ps
of setup flat at SS (``desc*_valid``) and 4.8 ps of hold flat at FF
(``tx*_valid``). The models were up to 46.6 ps optimistic in setup
(``ahb_hsel`` at SS) and 37.2 ps in hold (``desc*_valid`` at SS) against
flat timing.

Not done
--------

* A trace of the port registers that the repair before fill left beyond
  the window (port 2's early output registers at sign-off) and of the
  global-route step's hold stall on ``u_link_port.link_req_cell[9]``.
* A trace of the gap between global-route and extracted setup (163.2 ps
  here, 125.5 ps on route 9).
