Route 8: the current RTL, and the repair before fill
=====================================================

Route 8 is the first layout of the RTL with every repair of the arbiter, the
configuration and snapshot handshakes and the retire unit, and of the
constraints with scan enable's ``hclk`` hold restated in the repairs. Its
flow up to detailed routing is route 7's. From fill on it runs the repair on
extracted parasitics by threshold swaps (``flow/route_repair.tcl``), which
is new. Figures are at SS with 5% OCV on the estimates of each stage, unless
they are said to be extracted.

Synthesis to detailed route ran from a checkout of ``ab6f92a``, whose RTL and
flow files up to detailed routing are those of the later commits. Fill and
the steps after it ran from a checkout of ``8e19e8d``, which adds the repair.
The build folder held no earlier results, so every step ran from the
sources.

Placement
---------

``make place`` (8 threads). Synthesis gave 93,132 cells, of which 16,978 are
flops (route 7: 93,150 and 16,978). The resized placement met setup by
27.6 ps (route 7: 7.9 ps), worst from a word entry's distance register to
port 1's free-list head.

Clock tree
----------

``make cts`` (8 threads, 8 min 39 s):

.. code-block:: text

   post_cts: slow setup WNS 2.4 ps, TNS 0.0 ps, hold WNS 11.5 ps
   post_cts: fast setup WNS 182.6 ps, TNS 0.0 ps, hold WNS 8.2 ps
   clock_report: 2898 hold buffers
   clock_report: slow clk: 16480 registers, insertion mean 559.2 ps (early 439.1 to late 639.1), skew 140.8 ps, clock pin slew mean 19.0 max 44.9 ps
   clock_report: slow port registers: 2494 on clk, mean 553.4 ps, 4 beyond 47.15 ps, worst -55.2 ps at u_ret_in.g_channel[2].data[45]$_DFF_P_/CLK
   clock_report: fast clk: 16480 registers, insertion mean 323.1 ps (early 251.2 to late 385.4), skew 100.8 ps, clock pin slew mean 11.1 max 27.8 ps
   clock_report: fast port registers: 2494 on clk, mean 319.5 ps, 0 beyond 47.15 ps, worst -34.8 ps at u_ret_in.g_channel[2].data[45]$_DFF_P_/CLK

The skew is 140.8 ps at SS and 100.8 ps at FF, against route 7's 85.8 and
55.0 ps on the same flow, and four port registers of return channel 2 lie
beyond the window at SS on placement parasitics (route 7: none). Route 7 was
placed at 4 threads and route 8 at 8; the placer's result depends on the
thread count, and the cause of the larger skew was not traced further.

Global route
------------

The flow's global-route step with its repairs and the second repair on the
final routes (8 threads, 21 min 2 s): no overflow after 4 extra iterations,
1,856,433 um of wire (route 7: 1,852,495 um), 30.06% of all layers used.

.. code-block:: text

   [INFO RSZ-0094] Found 862 endpoints with setup violations.
   [INFO RSZ-0046] Found 525 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 348 hold buffers.
   route_post_hook: final routes of the stock step: setup SS 3.9 ps (TNS 0.0 ps), hold SS 14.3 ps, hold FF -0.1 ps, slew violations 15, capacitance violations 0
   route_post_hook: after the second repair: setup SS 19.9 ps (TNS 0.0 ps), hold SS 14.3 ps, hold FF 10.0 ps, slew violations 6, capacitance violations 0

Detailed route
--------------

The flow's detailed-route step at 10 threads with the jemalloc allocator:
no violation after iteration 16, in 1 h 15 min, with a peak of 40.4 GB
(route 7: 1 h 42 min, none after iteration 9, 39.3 GB).

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
   * - 0, 1, 2
     - 55,094, 10,390, 8,384
   * - 3, 4, 5, 6
     - 554, 161, 42, 28
   * - 7 and 8
     - 4
   * - 9 to 15
     - 1
   * - 16
     - 0

Repair before fill
------------------

The new stage (``flow/route_repair.tcl`` as of ``40f70d4``, 4 threads for
the swaps, one for each first timing) on the detailed route. Its figures are
on the block extracted in the stage, with the flow's constraints, which
carry no OCV derates on the clock network.

.. code-block:: text

   eco: route repair swaps, before: setup WNS -45.4 ps, TNS -520.4 ps at slow, hold WNS -4.5 ps at slow, -12.8 ps at fast, 180 max-slew and 0 max-capacitance violations
   route_repair_swaps: 68 swaps written to .../5_2_repair_swaps.txt
   eco: route repair, after the setup swaps: setup WNS 0.2 ps, TNS 0.0 ps at slow, hold WNS -4.5 ps at slow, -12.8 ps at fast, 181 max-slew and 0 max-capacitance violations
   route_repair: port clock: clkbuf_0_g_return\[1\].u_retire.out_clk BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, 3695.3 ps over the window in all
   route_repair: port clock: g_return\[1\].u_retire.u_out_gate.u_icg ICGx2_ASAP7_75t_L to ICGx2_ASAP7_75t_SL, 2364.5 ps over the window in all
   route_repair: port clock: balance_clkbuf_26 BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, 1387.3 ps over the window in all
   route_repair: port clock: delaybuf_9_clk BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, 635.9 ps over the window in all
   route_repair: port clock pass 1: 4 of 6 cells swapped, 287 and 0 port registers beyond the window at slow and fast, 635.9 ps over it in all
   route_repair: port clock pass 2: 0 of 6 cells swapped, 287 and 0 port registers beyond the window at slow and fast, 635.9 ps over it in all
   route_repair: slew pass 1: 38 drivers swapped faster, 95 slew violations left
   route_repair: hold pass 1: 15 cells swapped slower, hold WNS 1.2 ps (TNS 0.0 ps) at slow, -10.0 ps (TNS -10.6 ps) at fast
   route_repair: hold pass 2: 2 cells swapped slower, hold WNS 1.2 ps (TNS 0.0 ps) at slow, -0.6 ps (TNS -0.6 ps) at fast
   eco: route repair, after: setup WNS 0.2 ps, TNS 0.0 ps at slow, hold WNS 1.2 ps at slow, -0.6 ps at fast, 95 max-slew and 0 max-capacitance violations
   route_repair: 68 setup swaps and 59 port clock, slew and hold swaps applied, 1672 s in all (.../5_2_repair_swaps.rpt)

The stage took 28 min 8 s with fill, most of it in the port clock passes
(22 min for the clock, slew and hold swaps together), and swapped 127 cells:
68 faster on setup paths, 4 clock cells faster above port 1's retire output
registers (the output gate, the root buffer of its tree and the two buffers
above the gate), 38 drivers faster for slew and 17 cells slower for hold.
Setup went from -45.4 ps to +0.2 ps, short of the 10 ps margin, since the
setup swaps ran out of faster cells on the worst paths. The port registers'
excess over the narrowed window fell from 4,728 ps in all (299 registers at
SS, 246 at FF) to 636 ps (287 at SS, none at FF); the second pass kept none
of the six cells it tried above the remaining early registers. No cell moved and no net lost its wire.

Four earlier runs of the step did not finish. At 8 threads the swap session
stopped on an OpenSTA segmentation fault (arrival seeding from the port
budgets' reference pins) in its first timing. Two runs at 4 threads were
stopped by hand in the port clock pass, after about 30 and 25 minutes: the
first tried each outlying register's leaf buffer alone, the second 24 cells
a pass. The fourth, at 4 threads with 10 cells a pass, stopped on the same
fault in the first timing after the second extraction. The stage now times
the block first at one thread and tries 6 cells a pass.

The fifth run (``3c03490``) gave the figures above, but it extracted and
timed in the fill session itself, and the database it wrote failed sign-off
(first sign-off run below): extraction had ordered the block's wires, and
the fill step's database, written as DEF, held 40,213 stacked ``VIA23`` on
``VIA12`` with no M2 between them where the detailed route's held none.
From ``40f70d4`` the swaps are chosen in two sessions that never write the
database (``flow/route_repair_swaps.tcl`` and
``flow/route_repair_passes.tcl``), and the fill session only applies them.
The sixth run, above, chose the same 127 swaps with the same figures.

Final database and GDS
----------------------

The flow's final step at 4 threads (``do-finish``, 7 min) and the GDS merge
(``do-gds``) from the same checkout. The final report:

.. code-block:: text

   final_report: slow: setup WNS 0.2 ps, TNS 0.0 ps, hold WNS 1.2 ps, TNS 0.0 ps
   final_report: fast: setup WNS 229.7 ps, TNS 0.0 ps, hold WNS -0.6 ps, TNS -1.2 ps

The merge joined no path (the first final database's merge joined 22, at
the wire ends that its extraction had changed), and the DEF holds no stacked
``VIA23`` on ``VIA12``.

.. image:: route_8.png

The picture (``scripts/layout_picture.tcl`` on ``6_final.odb``) uses the
colours of runs/README.md and shows the cells alone.

Sign-off runs
-------------

Both runs are ``signoff run signoff/rance_egr.toml -j 10`` from the project
folder with ``build/`` pointing at route 8's build, so the lock was compared.

The first run (47 min) was on the final database of ``3c03490``, whose
repair had extracted in the fill session. It failed DRC (33,204 V1
enclosure, 3,577 M3 and 616 M2 corner spacing errors in its windows, none in
route 7's), LVS (21 wires of the database missing from the GDS) and routing
(29,358 M2 minimum-area and over 23,000 corner spacing violations, with the
note that no wire had a patch). Its timing, clock and IR figures were those
of the second run below.

The second run (34 min) was on the final database of ``40f70d4``:

.. list-table::
   :header-rows: 1

   * - Check
     - Route 8
     - Route 7
   * - setup, ``func``, SS
     - met, +0.2 ps
     - -45.6 ps, 45 endpoints
   * - hold, both modes, SS, TT and FF
     - met at SS and TT; -0.6 ps at FF on one endpoint (port 3's
       ``skid_word[260]`` to ``out_fields[260]``)
     - -5.3, -5.4 and -15.2 ps
   * - slew over 320 ps, SS, TT and FF
     - 49, 25 and 66 pins, worst 478 ps
     - 100, 34 and 56 pins, worst 408.7 ps
   * - port registers within 47.15 ps of their mean
     - 28 beyond at SS (worst 62.0 ps early, return channel 2's input data),
       1 at TT (47.3 ps), none at FF
     - none beyond (worst 46.8 ps at SS)
   * - IR drop
     - 2.73% on VDD, 2.68% on VSS
     - 2.73% and 2.67%
   * - DRC, LVS, routing
     - met (DRC 3 of 3 items, LVS 7 of 7, routing 6 of 6)
     - met
   * - equivalence, crossings, port buffers, power, corners, exceptions, SDC
     - met
     - met
   * - bench, gatesim, coverage, mutants
     - open: ``test=port_rate`` fails as listed, and coverage and mutants do
       not run while it fails
     - the same
   * - record
     - open: runs/signoff.csv holds route 1's figures
     - the same

The project checks of ``make signoff`` on the same database: ``make
slvt-share`` passed (SLVT 4.3%, 4,643 of 109,192 logic cells), ``make
check-final`` passed (8 checks, 16 chains), and ``make fourstate``, ``make scan-sim`` and ``make bench-figures`` passed.

Hand-off set
------------

``make handoff`` (5 min 3 s at 4 threads) wrote the set from the second
final database, and ``make handoff-trial`` (1 min 48 s) read it back: the
abstract holds all 2,586 signal pins as the pin order file gives them, 107
``VDD`` and 108 ``VSS`` shapes on M9, and every interface meets its setup
and hold budgets at SS and FF in the timing model and flat. The smallest
flat margins are 45.2 ps of setup on ``desc*_valid`` at SS and 0.8 ps of
hold on ``tx*_valid`` at FF. The models are up to 49.4 ps optimistic in
setup (``ahb_hsel`` at SS) and 34.7 ps in hold (``link_rsp_next*`` at SS).
The clock insertion in the models is 288.0 to 508.6 ps for ``clk`` at SS and
190.3 to 334.9 ps at FF.
