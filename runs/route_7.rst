Route 7: the repaired RTL
=========================

Route 7 is the first layout of the RTL after the repairs of the arbiter, the
configuration handshake and the retire unit's entry load, with scan enable
timed in the repairs. It runs the flow of route 6 and clock tree 9 (the
ring macro rows 0.27 um apart, every scan input buffered by the stitch, flops
kept out of the cell-table columns after detailed placement, and the branch
balance with delay stages), without the ECO stage. Figures are at SS with 5%
OCV on the estimates of each stage.

Placement
---------

``make place`` (4 threads) on commit ``78b3d51``, which has the same RTL and
flow hooks as the repairs' later commits. Synthesis gave 93,150 cells, of which
16,978 are flops (the frozen RTL: 93,024 and 16,980). The resized placement
met setup by 7.9 ps, on the arbiter's choice into the prefetch entries:

.. code-block:: text

   worst slack max 7.89
   tns max 0.00
   Startpoint: u_issue_arb.busy[7]$_SDFF_PN0_
   Endpoint: g_issue[1].u_prefetch.entry_cell[32]$_DFFE_PP_

Route 6's placement of the frozen RTL met it by 44.3 ps. The credit compare
of the repaired arbiter runs beside the bank eligibility and lengthens the
choice by a few gates.

Clock tree
----------

``make cts`` (5 threads, 14 min 50 s):

.. code-block:: text

   post_cts: slow setup WNS -0.1 ps, TNS -0.1 ps, hold WNS 18.5 ps
   post_cts: fast setup WNS 219.4 ps, TNS 0.0 ps, hold WNS 8.1 ps
   clock_report: slow port registers: 2490 on clk, mean 548.2 ps, 0 beyond 47.15 ps, worst -36.3 ps at u_ret_in.g_channel[3].data[180]$_DFF_P_/CLK
   clock_report: fast port registers: 2490 on clk, mean 316.4 ps, 0 beyond 47.15 ps, worst +21.8 ps at g_return[3].u_retire.tx_data[208]$_DFF_P_/CLK

The skew is 85.8 ps at SS and 55.0 ps at FF (clock tree 9: 111.1 and 87.0
ps), with 2,736 hold buffers after the tree.

Global route
------------

The flow's global-route step with its repairs and the second repair on the
final routes (``do-5_1_grt``, 6 threads, 23 min 39 s):

.. code-block:: text

   [INFO GRT-0303] Global routing runtime = 00:02:53
   [INFO GRT-0018] Total wirelength: 1852495 um
   [INFO RSZ-0094] Found 1158 endpoints with setup violations.
   [INFO RSZ-0046] Found 400 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 392 hold buffers.
   route_post_hook: final routes of the stock step: setup SS 13.2 ps (TNS 0.0 ps), hold SS 10.3 ps, hold FF 10.0 ps, slew violations 0, capacitance violations 0
   route_post_hook: after the second repair: setup SS 40.1 ps (TNS 0.0 ps), hold SS 10.3 ps, hold FF 10.0 ps, slew violations 0, capacitance violations 0

.. list-table::
   :header-rows: 1

   * - Global route step
     - Clock tree 9 (frozen RTL)
     - Route 7
   * - extra iterations to no overflow
     - 15
     - 4
   * - wirelength
     - 2,059,452 um
     - 1,852,495 um
   * - usage of all layers
     - 33.29%
     - 29.98%
   * - setup endpoints at the start of repair
     - 1,549
     - 1,158
   * - hold endpoints at the start of repair, hold buffers added
     - 837, 316
     - 400, 392
   * - setup at SS after the second repair's routes
     - -73.1 ps (one broadcast net)
     - +40.1 ps
   * - hold at SS and FF after the second repair's routes
     - +10.1 and +4.8 ps
     - +10.3 and +10.0 ps
   * - step time
     - 51 min 32 s
     - 23 min 39 s

The global route of the repaired RTL is 10% shorter and needed 4 extra
iterations where clock tree 9 needed 15. Which of the changes (the arbiter,
the retire unit, or scan enable's constraints in the repairs after the tree)
brings this was not traced. The repairs of this step ran with the
constraints before scan enable's ``hclk`` minimum was restated, so its hold at
the ``hclk`` scan flops was not timed in them.

.. image:: route_7.png

The picture (``scripts/layout_picture.tcl`` on ``5_1_grt.odb``) uses the
colours of runs/README.md. It shows the cells alone, so ``6_final.odb`` gives
the same picture.

Detailed route
--------------

The flow's detailed-route step (``do-5_2_route``) on ``5_1_grt.odb`` at 10
threads with the jemalloc allocator, from the flow files of ``fd65508``, with
the database saved after each iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Route 7 violations
     - Wall time
     - Route 5 violations
     - Route 5 wall time
   * - 0
     - 57,382
     - 31 min 33 s
     - 63,339
     - 57 min
   * - 1
     - 11,186
     - 32 min 57 s
     - 14,452
     - 59 min
   * - 2
     - 9,250
     - 17 min 2 s
     - 11,977
     - 39 min
   * - 3
     - 689
     - 8 min 40 s
     - 1,749
     - 22 min
   * - 4
     - 157
     - 2 min 7 s
     - 629
     - 9 min
   * - 5 to 9
     - 54, 5, 2, 2, 0
     - 4 min 22 s together
     - 259 after 6, 54 after 9, 8 from 13 to 27
     - 6 to 14 min each

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   elapsed time = 01:37:25, memory = 7167.63 (MB), peak = 39254.45 (MB)

The route ended with no violation after iteration 9, in 1 h 42 min for the
whole step, where route 5 took about 4 h 20 min and kept 8 M4 spacing
violations at the seams of the ring macro columns. The 0.27 um between the
rows of a stack removed those, and the shorter global route shortened every
iteration. The workers peaked at 39.3 GB.

Final database and sign-off run
-------------------------------

Fill and the final step (``do-5_3_fillcell``, ``do-5_route``,
``do-finish`` and ``do-gds``, 12 threads) wrote ``6_final.odb``, its DEF,
netlist and SPEF, and then ended on a segmentation fault in the stock final
report at 12 threads (``sta::ArrivalVisitor::enqueueRefPinInputDelays``).
Run again alone at 4 threads, the report step ended normally (7 min 25 s):

.. code-block:: text

   final_report: slow: setup WNS -45.6 ps, TNS -456.0 ps, hold WNS -5.3 ps, TNS -7.5 ps
   final_report: fast: setup WNS 198.4 ps, TNS 0.0 ps, hold WNS -15.2 ps, TNS -45.3 ps

The whole sign-off run (``signoff run signoff/rance_egr.toml -j 12``) ran on
route 7 from a checkout of ``fd65508``, whose RTL is route 7's, before the
snapshot handshake repair and the repairs' ``hclk`` hold of scan enable. That
checkout lies outside the project folder, so the lock was not compared.

.. list-table::
   :header-rows: 1

   * - Check
     - Route 7
     - Route 5
   * - setup, ``func``, SS
     - -45.6 ps, 45 endpoints, -0.456 ns, on port 2's retire output data
     - -143.5 ps, 105 endpoints, -2.81 ns, on the broadcast into the ring
       macros
   * - hold, both modes, SS, TT and FF
     - -5.3, -5.4 and -15.2 ps (3, 3 and 11 endpoints), on scan inputs of
       retire and walker registers
     - -27.0, -10.3 and -12.1 ps (3, 3 and 63 endpoints)
   * - slew over 320 ps, SS, TT and FF
     - 100, 34 and 56 pins, worst 408.7 ps
     - 423, 195 and 163 pins, worst 459 ps
   * - port buffers
     - met
     - three scan inputs without a buffer
   * - routing
     - met
     - 8 M4 spacing violations
   * - DRC, LVS, IR drop
     - met; IR drop 2.73% on VDD and 2.67% on VSS
     - met; 2.72% and 2.68%
   * - equivalence, crossings, placement, macros, grid, power
     - met
     - met
   * - gate-level simulation
     - 22 of 24 runs, ``test=port_rate`` fails on both netlists as on the
       RTL
     - met
   * - bench, coverage, mutants
     - open: ``test=port_rate`` fails on its issue-rate misses, so coverage
       and mutants do not run
     - met

The project's own checks on ``6_final.odb``: ``make check-final`` passes
(8 checks, the keep-outs among them), ``make slvt-share`` gives 4.1% SLVT
(4,490 of 108,601 logic cells), and ``make scan-sim`` shifts all 16 chains
with their recorded lengths.
