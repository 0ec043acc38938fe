# Runs

Each row is one run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, on placement parasitics; hold is the worse of SS and FF. DRC is the detailed router's own violation count where a route was made.

| run | RTL | stage reached | WNS (ps) | TNS (ps) | hold | hold buffers | overflow | DRC | area |
|---|---|---|---|---|---|---|---|---|---|
| [first synthesis](first_synthesis.rst) | `cdc0758` and later | synthesis | | | not run | | not run |  | 72,044 cells, 34,815 um2 with macros (Liberty) |
| [placement 1](placement_1.rst) | early full RTL | global placement, resized (3_4), trial global route | -113.9 | -573.6 | not run |  | congested: 11,317 overflowed regions reported | not run | core 490 x 130 um |
| [placement 2](placement_1.rst#placement-2) | `601eea2` | global placement, resized (3_4) | -178.4 | -3,639 | not run |  | not run | not run | core 537 x 130 um |
| [placement 3](placement_1.rst#placement-3) | `b7333bd` (retire paths shortened) | global placement, resized (3_4) | -68.8 | -10,362 | not run |  | not run | not run | 55% utilization after resizing |
| [placement 4](placement_2.rst#placement-4-global-route-of-placement-3) | `c5eae30` | trial global route (no clock tree) | -78.9 | -1,313 | not run |  | 16,611 (M6 11,112) | not run | core 537 x 130 um |
| [placement 5](placement_2.rst#placement-5-current-rtl-on-the-old-outline) | second word entries, head shared with the walker | global placement, resized (3_4) | -55.1 | -118.7 | not run |  | not run | not run | 93,052 cells |
| [placement 6](placement_2.rst#placements-6-to-8-outline) | as 5, columns under the cell tables blocked | global placement (3_3) | -243.9 | -20,373 | not run |  | not run | not run | core 549.6 x 137.4 um |
| [placement 7](placement_2.rst#placements-6-to-8-outline) | head copy for the walker | global placement, resized (3_4) | -2,176.7 | -2,758,507 | not run |  | not run | not run | core 549.6 x 137.4 um |
| [placement 8](placement_2.rst#placements-6-to-8-outline) | head copy for the walker | resized (3_4), trial global route | -5.5 | -5.5 | not run |  | 269 (no clock tree) | not run | core 580.4 x 130.1 um, 53.4% after resizing |
| [placement 9](placement_2.rst#placement-9) | `bb719ae` (the landed RTL before the counter events were registered) | global placement, resized (3_4) | +27.3 | 0 | not run |  | not run | not run | core 580.4 x 130.1 um |
| [placement 10](placement_2.rst#placement-10) | `8a8ac66` (count events registered) | global placement, resized (3_4) | -30.5 | -3,527 | not run |  | not run | not run | core 580.4 x 130.1 um |
| [clock tree 1](clock_tree_1.rst) | `8a8ac66` | clock tree and repair at SS and FF (4_cts) | -228.8 (SS), +50.2 (FF) | -1,728 | -55.0; -146.5 at FF on scan inputs with the functional SDC | 15,638 | 166 after 30 iterations (M6 126), flow stopped | not run | skew 159 ps at SS |
| [clock tree 2](clock_tree_2.rst) | `8a8ac66` | clock tree and repair (4_cts), global route, detailed route started | -80.5 (SS), +133.4 (FF), read with the SDC of `4d6ac28` | -10,426 | +8.3 | 7,771 | 0 | not run; detailed route stopped with 7,963 violations after three iterations | skew 154 ps at SS |
| [clock tree 3](clock_tree_3.rst) | descriptor FIFO data loaded every cycle | synthesis to clock tree and repair (4_cts) | -115.7 (SS), +219.2 (FF) | -1,193 | +8.5 | 6,865 | not run | not run | 93,024 cells, skew 133 ps at SS |
| [clock tree 4](clock_tree_3.rst#clock-tree-4) | `21d97cc` (word-entry gate enable) | synthesis to clock tree and repair (4_cts) | -6.3 (SS), +232.1 (FF) | -25 | -22.6 at FF | 502 | not run | not run | skew 115 ps at SS |
| [route 1](route_1.rst) | `21d97cc` (frozen) | global route with 6 tracks of overflow allowed, detailed route of two iterations, final database and GDS, whole sign-off run (SIGNOFF FAIL) | -240.6 (SS), -23.8 (TT), +109.8 (FF), sign-off on extracted parasitics | -15,210 | -28.3 at SS, -43.5 at FF (no repair after global route) | 6,181 in `6_final.v` | 6 tracks in 6 gcells after 15 iterations | 14,457 router violations (57,349 after iteration 0); sign-off DRC 17 rules, LVS 709 shorts | die 582.552 x 132.300 um |
| [route 2](route_2.rst) | `21d97cc` (frozen) | floorplan to global route with repair (return pins spread, FIFO macros stacked, new grid, port clock gates aimed) | -21.5 after the tree; -17.8 after repair on global-route parasitics | -141 after the tree | -60.7 at FF after the tree; -12.2 after repair on global-route parasitics (RSZ-0064) | 9,737 after the tree | 0 after 11 extra iterations | not run | die 582.552 x 132.300 um |
| [clock tree 5](route_3.rst#clock-tree-5-the-pin-at-the-middle) | `21d97cc` (frozen) | clock tree and repair (4_cts) on route 2's placement, `clk` moved to the middle of the south edge; the same with `clk` on the west edge for comparison | -102.2 (middle), -35.6 (west) | -4,408 (middle) | -45.4 at FF (middle), -11.2 (west), RSZ-0064 in both | 9,581 (middle), 7,747 (west) | not run | not run | mean register clock 568.5 ps at SS (middle), 643.7 ps (west) |
| [route 3](route_3.rst) | `21d97cc` (frozen) | floorplan from the pin order file, placement, clock tree with the branch balance, repair (4_cts), global route with repair | +5.8 after placement; -0.6 after the committed tree; -138.9 after repair on global-route parasitics (first tree: -80.1) | -1.1 after the tree; -6,461 after global route (first tree: -542) | +4.8 at FF after the tree, +2.7 after global route, converged (the first tree: -28.5, RSZ-0064; +0.6 after its global route) | 4,562 after the tree, 5,855 after global route (the first tree: 6,716 and 9,414) | 0 after 17 extra iterations (first tree: 30) | not run | skew 101.8 ps at SS; port registers beyond 47.15 ps: 53 at SS, 0 at FF after the tree |
| [route 3, second repair](route_3.rst#second-repair-on-the-final-routes) | `21d97cc` (frozen) | one more repair round on the final global routes of route 3's committed tree (`flow/route_post_hook.tcl`, run alone on `5_1_grt.odb`) | +40.0 on global-route parasitics (-138.9 before the round) | 0 (-6,461 before) | +5.4 at FF, +10.2 at SS | 5,876 | 0 | not run | 0 slew violations (72 before) |
| [route 3, detailed route](route_3.rst#detailed-route) | `21d97cc` (frozen) | detailed route of the second repair's database at 8 threads, stopped after iteration 2 | +40.0 on global-route parasitics before the route | 0 before | +5.4 at FF before | 5,876 (2,495 in the lowest 10 um of the core) | 0 | 77,621, 24,855 and 22,175 router violations after iterations 0, 1 and 2 (M3 9,310); 45.2 GB peak | not finished |
| [clock tree 6](route_3.rst#clock-tree-6-the-hb-delay-cells) | `21d97cc` (frozen) | clock tree and repair (4_cts) on route 3's placement with the HB delay cells free | +0.2 at the end of repair | | +10.0 at FF, converged | 2,709 (committed tree 4,562); 1,023 in the lowest 10 um (1,996) | 0 after 15 extra iterations (global route alone, no repair) | not run | skew 99.0 ps at SS; port registers beyond 47.15 ps: 13 at SS, 0 at FF |
| [clock tree 6, global route](route_3.rst#global-route-of-clock-tree-6) | `21d97cc` (frozen) | the flow's global-route step with its repairs and the second repair on clock tree 6 (`5_1_grt.odb`) | -2.5 on global-route parasitics, on return channel 3's clock-gate enable | -2.5 | +10.0 at SS and FF | 3,736 (1,048 in the lowest 10 um of the core) | 0 after 15 extra iterations | not run | 0 slew and capacitance violations |
| [clock tree 6, detailed route](route_3.rst#detailed-route-of-clock-tree-6) | `21d97cc` (frozen) | detailed route of clock tree 6's global-route database at 10 threads, the database saved after each iteration, stopped during iteration 3 | -2.5 on global-route parasitics before the route | -2.5 before | +10.0 at SS and FF before | 3,736 | 0 | 73,488, 22,364 and 20,120 router violations after iterations 0, 1 and 2 (M3 shorts 5,012); in the strip x = 250 to 280 um, 991 M3 violations against the M2 to M7 stitching via stacks; 46.2 GB peak | not finished |
| [ring macro slack](route_3.rst#ring-macro-write-and-read-slack) | `21d97cc` (frozen) | write and read slack of the 16 ring macros on clock tree 6's global-route database, placement estimates (`scripts/ring_slack_report.tcl`) | write setup 52.4 worst, read setup 429.2 worst | | write hold at FF 37.0 worst | | | | the read side needs none of the macro clocks' lead |
| [ECO stage trial](eco_stage.rst) | `21d97cc` (frozen) | the ECO stage on route 1's routed database, up to its incremental global route, which did not end | -240.6 extracted before the round; none after | -15,043 before | -43.5 at FF before | 5,370 new `hold` cells (hold repair reported 2,433) | route 1's guides | not run | 5,848 cells added, 718 resized |
| [route 4](route_4.rst) | `21d97cc` (frozen) | floorplan with two-cut rail stacks, placement, clock tree with the ring macros 20 ps ahead at FF, repair (4_cts) | -25.0 after placement; -0.6 after the tree | -1.1 after the tree | +1.6 at SS, +3.0 at FF after the tree, converged | 3,504 after the tree | not run | not run | skew 127.2 ps at SS; clock pin slew 97.5 ps at SS on two far registers; port registers beyond 47.15 ps: 22 at SS, 1 at FF; ring macros 20.8 ps ahead at FF |
| [route 4, global route](route_4.rst#global-route) | `21d97cc` (frozen) | the flow's global-route step with its repairs and the second repair (`5_1_grt.odb`) | +24.8 on global-route parasitics | 0 | +15.3 at SS; -10.2 at FF on one descriptor input register (RSZ-0064) | 4,535 (1,490 in the lowest 10 um of the core) | 0 after 10 extra iterations | not run | ring write setup 34.6 ps, read setup 520.5 ps, write hold at FF 11.1 ps |
| [route 4, detailed route](route_4.rst#detailed-route) | `21d97cc` (frozen) | detailed route of route 4's global-route database at 10 threads, the database saved after each iteration, stopped in iteration 2 | +24.8 on global-route parasitics before the route | 0 before | -10.2 at FF before | 4,535 | 0 | 63,672 and 16,236 router violations after iterations 0 and 1 (M3 shorts 1,664, clock tree 6: 5,241); 45.7 GB peak | not finished |
| [layer reserve trials](route_4.rst#global-route-trials-of-the-layer-reserve) | `21d97cc` (frozen) | global routing alone on route 4's tree with more of M2 and M3 held back (0.5 and 0.4, 0.65 and 0.5) | | | | | overflow left in both after 28 extra iterations, stopped | not run | |
| [route 4, detailed route with jemalloc](route_4.rst#detailed-route-with-the-jemalloc-allocator) | `21d97cc` (frozen) | detailed route of route 4's global-route database again at 10 threads with the jemalloc allocator, stopped after iteration 14 | +24.8 on global-route parasitics before the route | 0 before | -10.2 at FF before | 4,535 | 0 | 63,672, 16,236, 14,114, 3,024 after iterations 0 to 3, 150 after iteration 14, 303 of 324 after iteration 10 in the south band at x = 260 to 280 um | 4.6 GB held after an iteration (glibc: 40.2 GB), workers peak 40.7 GB |
| [clock tree 7](route_4.rst#clock-tree-7) | `21d97cc` (frozen) | clock tree on route 4's placement with the far-register step and the spine split, repair (4_cts), the flow's global-route step with its repairs | +40.1 on global-route parasitics after the second repair | 0 | +12.4 at SS, +7.0 at FF (RSZ-0064 under the 10 ps margin) | 3,593 after the tree, 4,428 after global routing (627 in the lowest 10 um at x = 200 to 300 um) | 0 after 13 extra iterations | not run | skew 127.2 ps at SS; clock pin slew 49.0 ps at SS; port registers beyond the window 20 at SS, 1 at FF |
| [clock tree 8](route_4.rst#clock-tree-8) | `21d97cc` (frozen) | clock tree 7 with the branch balance on the mean of the SS and FF errors, repair (4_cts), the flow's global-route step with its repairs | -1.5 at the end of repair; +34.1 on global-route parasitics after the second repair | -1.5; 0 | +10.3 at SS, +6.2 at FF after the tree; +10.2 at SS, -4.8 at FF after global routing (RSZ-0064, a write-progress input register) | 2,902 after the tree, 3,915 after global routing | 0 after 13 extra iterations | not run | skew 129.3 ps at SS; port registers beyond the window 20 at SS, 1 at FF |
| [route 5](route_5.rst) | `21d97cc` (frozen) | floorplan with the bands held to 70% of their sites in global placement, placement, clock tree of clock tree 8's scripts, repair (4_cts), the flow's global-route step with its repairs, detailed route at 10 threads to 8 violations (database after iteration 27), fill without the ECO stage, final database, GDS, sign-off run | +22.4 after placement; -11.2 after the tree; +40.0 on global-route parasitics after the second repair; -143.5 extracted (final report) | 0 after placement; -11.5 after the tree; 0; -2,809.4 extracted | +9.9 at SS, +2.1 at FF after the tree; +18.5 at SS, +10.0 at FF after global routing; -3.5 at SS, -12.1 at FF extracted | 2,680 after the tree, 2,945 after global routing (369 in the lowest 10 um at x = 200 to 300 um) | 0 after 14 extra iterations | 8 router violations, one M4 spacing at each ring macro column's seam (iteration 13 on; route 4: 150 after 14) | densest band bins 47% (route 4: 78%); skew 139.4 ps at SS; no port register beyond the window at SS or FF after the tree |
| [ECO stage, second trial](eco_stage.rst#second-trial-route-4) | `21d97cc` (frozen) | the ECO stage on route 4's database after iteration 14 (150 router violations), 4 threads: extraction, repair, legalization and incremental global route; its detailed route ended by the kernel for memory twice in iteration 0 | -104.5 extracted before repair; +10.0 on the repair's own estimates | -2,808.7 before repair | -22.2 at FF before repair; +5.6 after (RSZ-0064) | 121 added by the stage | not run | not reached | 935 cells added, 201 resized; 1,911 nets changed |
| [fitted layer RC, placement and tree](layer_rc.rst#fitted-rc-at-placement-and-in-the-tree) | `21d97cc` (frozen) | route 5's floorplan with the layer RC fitted to route 4's extraction from global placement on, to the tree (4_cts) | +40.0 after placement; +1.3 after the tree | 0 | +22.5 at SS, +8.3 at FF after the tree | 3,405 after the tree | not run | not run | skew 100.7 ps at SS; 256 port registers beyond the window at SS, 0 at FF |
| [fitted layer RC, global route](layer_rc.rst#fitted-rc-at-global-route) | `21d97cc` (frozen) | route 5's tree, the flow's global-route step with the fitted layer RC read ahead of its repairs | +37.0 after the stock step's routes; -162.0 after the second repair and its routes (3 endpoints) | -272.7 | +24.0 at SS, +10.0 at FF | not counted | 0 after 14 extra iterations | not run | 15 slew violations left |
| [ECO stage, third trial](eco_stage.rst#third-trial-route-5) | `21d97cc` (frozen) | the ECO stage on route 5's database after iteration 27, 8 threads: extraction, port buffers, later ring macro clocks, repair; nine runs ended in a segmentation fault in or after the repairs, also with every wire held aside, without the ring macro stages, without the port buffers or without the second reading of the constraints | -143.5 extracted before; port 0's beat 1 ring macro -143.5 to +21.5 write setup with three delay cells (write data hold at FF 127.7 to 21.0) | -2,809.4 before | -26.6 at SS (scan input), -12.1 at FF before | not reached | not run | not reached | 3 scan inputs buffered, 6 ring macros given 1 to 3 delay cells |
| [changed-net route](eco_stage.rst#routing-only-the-changed-nets) | `21d97cc` (frozen) | 283 nets of route 5 removed and routed again with every other net held as special wires, 10 threads | | | | | route 5's guides | 564 after iteration 0, 21 after 4, 4 at the end (a net taken to the pad layer with no layer range given); none on the held nets | 31 min, 31.3 GB peak; text round trip exact |
| [ECO stage, fourth trial](eco_stage.rst#fourth-trial-route-5) | `21d97cc` (frozen) | the ECO stage on route 5's database after iteration 27, 8 threads: ring macro stages counted in a session of their own (runs 16 to 18), port buffers, extraction, repair, legalization, incremental global route, restore of the unchanged nets' wires, route of the changed nets with every other net held fixed (run 16); run 17 released the nets near the changed cells and stopped on their guides (DRT-0218) | -84.2 extracted before repair with the ring stages (-143.5 without); +10.0 on the repair's own estimates | -1,679.0 before repair (-2,811.6 without the stages) | -50.1 at SS, -24.4 at FF before repair; -0.4 on the repair's estimates (RSZ-0064) | 132 (RSZ-0032) | incremental route of the changed nets | run 16: 7,916 after iteration 0, 304 after 16, 413 after 20 (97 min, 32.3 GB); no wires written (script edited during the run) | 629 cells added, 120 resized; 1,305 nets changed |
| [route 6](route_6.rst) | `21d97cc` (frozen) | floorplan with the ring macro rows 0.27 um apart, scan inputs buffered in the stitch, flops kept out of the cell-table columns after detailed placement, placement, clock tree with the ring offset taken from the broadcast registers, repair (4_cts), the flow's global-route step stopped in its hold repair | +44.3 after placement; -2.5 after the tree; setup repair on global-route parasitics ended with RSZ-0062 (1,695 endpoints at its 40 ps margin) | 0 after placement; -2.6 after the tree | +13.1 at SS, +9.5 at FF after the tree; hold repair after global routing stalled at -16.9 (719 endpoints) | 2,714 after the tree | 0 | not run | skew 170.7 ps at SS; 30 port registers beyond the window at SS, 14 at FF after the tree (route 5: 0, 0); 20 flops legalized outside the columns |
| [clock tree 9](route_6.rst#clock-tree-9) | `21d97cc` (frozen) | clock tree and repair (4_cts) on route 6's placement, with delay stages behind the balance buffers, the branches furthest off choosing first and each scan chain's first flop taken near the chain's mean clock | -1.1 after the tree | -2.4 | +9.0 at SS, +8.4 at FF after the tree | 2,713 after the tree | not run | not run | skew 111.1 ps at SS, 95.9 at TT, 87.0 at FF; no port register beyond the window at SS, TT or FF (route 6: 30, 27, 14) |
| [clock tree 9, global route](route_6.rst#global-route-of-clock-tree-9) | `21d97cc` (frozen) | the flow's global-route step on clock tree 9 with its repairs and the second repair, 6 threads, 51 min 32 s (a first run was stopped in its hold repair) | +29.8 on global-route parasitics after setup repair (75 endpoints under the 40 ps margin, RSZ-0062); -73.1 after the second repair's routes, on one broadcast net into port 0's beat 1 macro | -2,307.1 at the start of repair; -73.1 | 837 hold endpoints at the start of repair (route 5: 323); +10.0 after 316 hold buffers; +10.1 at SS and +4.8 at FF after the second repair | 2,713 after the tree, 316 more in the step | 0 | not run | 1,279 resized and 99 buffers in setup repair |
| [route 7](route_7.rst) | `78b3d51` (arbiter by credit, configuration handshake, retire entry load) | synthesis, placement, clock tree and repair (4_cts), the flow's global-route step with its repairs and the second repair, detailed route at 10 threads to no violation after iteration 9 (1 h 42 min), fill, final database, GDS, whole sign-off run (SIGNOFF FAIL) | +7.9 after placement (the arbiter's choice); -0.1 after the tree; +40.1 on global-route parasitics after the second repair; -45.6 extracted (sign-off) | 0; -0.1; 0; -456 extracted | +18.5 at SS, +8.1 at FF after the tree; +10.3 at SS, +10.0 at FF after global routing; -5.3 at SS, -15.2 at FF extracted | 2,736 after the tree, 392 more in global routing | 0 after 4 extra iterations | 57,382 after iteration 0, 0 after iteration 9; sign-off DRC, LVS and routing met | 93,150 cells; skew 85.8 ps at SS; no port register beyond the window at SS, TT or FF (sign-off); IR drop 2.73%; 100 slew pins at SS |
| [route 8](route_8.rst) | `ab6f92a` (every repair), fill on from `40f70d4` (repair before fill) | synthesis, placement, clock tree and repair (4_cts), the flow's global-route step with its repairs and the second repair, detailed route at 10 threads to no violation after iteration 16 (1 h 15 min), the repair before fill by threshold swaps, fill, final database, GDS, two whole sign-off runs (SIGNOFF FAIL both) | +27.6 after placement; +2.4 after the tree; +19.9 on global-route parasitics after the second repair; -45.4 extracted before the repair before fill, +0.2 after it (sign-off) | 0; 0; 0; -520 extracted before the repair, 0 after | +11.5 at SS, +8.2 at FF after the tree; +14.3 at SS, +10.0 at FF after global routing; -4.5 at SS, -12.8 at FF extracted before the repair, met at SS and TT and -0.6 at FF after it (sign-off) | 2,898 after the tree, 480 more in global routing (its RSZ-0032 lines: 351) | 0 after 4 extra iterations | 55,094 after iteration 0, 0 after iteration 16; sign-off DRC, LVS and routing met on the second final database (failed on the first, whose repair had extracted in the fill session) | 93,132 cells; skew 140.8 ps at SS after the tree; 28 port registers beyond the window at SS, 1 at TT (sign-off); IR drop 2.73%; 49 slew pins at SS; 127 threshold swaps |
| [route 9](route_9.rst) | `96191b5` (arbiter repair), flow `96285ec` to the tree and `5d7bb1e` after it (far leaves balanced, hold and slew margins in the global-route repairs) | synthesis, placement, clock tree and repair, the global-route step with its repairs and the second repair, detailed route at 10 threads to no violation after iteration 21 (1 h 46 min), the repair before fill, fill, final database, GDS, whole sign-off run with `--record` (SIGNOFF FAIL: setup, slew and the port window at SS open; hold, DRC, LVS, IR drop met) | -9.8 after placement; +0.5 after the tree; +40.0 on global-route parasitics after the second repair; -85.5 extracted before the repair before fill, -32.2 after it (sign-off) | 0; 0; 0; -4,541.8 extracted before the repair, -360.5 after it | +19.1 at SS, -8.4 at FF after the tree; +26.1 at SS, +15.0 at FF after global routing; -7.6 at SS, -11.8 at FF extracted before the repair, +12.9 and +0.3 after it, met at every corner (sign-off) | 2,833 after the tree, 1,910 more in global routing (its RSZ-0032 lines: 122) | 0 after 12 extra iterations | 58,514 after iteration 0, 0 after iteration 21; sign-off DRC and LVS met | 92,867 cells; skew 76.6 ps at SS after the tree; 2 port registers beyond the window at SS, worst 47.9 ps (sign-off); 275 slew pins at SS (sign-off); cell area 15,328 um2, 212.7 mW |
| [route 10, both margins removed](route_10.rst#both-margins-removed) | `96191b5`, route 9's tree; flow `59571cc` without the hold and slew margins of the global-route repairs | the global-route step with its repairs and the second repair, 8 threads, 20 min; detailed route stopped in its first iteration | -75.8 after the stock step's routes; -104.5 on global-route parasitics after the second repair | -159.1 | +26.1 at SS, +9.8 at FF | 155 (RSZ-0032) | 0 after 12 extra iterations (as route 9) | not run | 216 slew buffers in 145 nets; setup repair short (RSZ-0062) |
| [route 10](route_10.rst#slew-margin-kept-hold-margin-of-the-tree) | `96191b5`, route 9's tree; flow `59571cc` with the hold margin of the global-route repairs at 10 ps | the global-route step with its repairs and the second repair (33 min), detailed route at 10 threads to no violation after iteration 16 (1 h 30 min), the repair before fill, fill, final database; not adopted | +15.2 on global-route parasitics after the second repair; -117.4 extracted before the repair before fill, -33.8 after it | 0; -4,303.9 before the repair, -95.4 after it | +26.1 at SS, +10.0 at FF after global routing; -10.3 at SS, -12.2 at FF extracted before the repair, +15.3 and -0.3 after it | 759 more in global routing | 0 after 12 extra iterations | 58,339 after iteration 0, 0 after iteration 16 | 1,706 cells added in global routing, 300 in the south band (route 9: 2,857, 526); 257 port registers beyond the repair's narrowed window; 270 slew pins in the repair's timing |
| [route 11](route_11.rst) | `b08b514` (heavy ports decided in every cycle), route 9's flow | synthesis, placement, clock tree and repair (8 threads), the global-route step with its repairs and the second repair (8 threads, 54 min), detailed route at 10 threads to no violation after iteration 9 (1 h 26 min), the repair before fill, fill, final database, GDS, whole sign-off run with `--record` (SIGNOFF OPEN: setup, slew and the port window at SS open; hold, DRC, LVS, IR drop met) | +31.6 after placement; -0.9 after the tree; +28.2 on global-route parasitics after the second repair; -135.0 extracted before the repair before fill, -16.0 after it (sign-off) | 0 after placement; -2.6 after the tree; 0; -2,265.8 extracted before the repair, -31.3 after it | +13.5 at SS, +7.6 at FF after the tree; +15.1 at SS, -16.2 at FF after global routing (stalled); +1.9 at SS, +3.4 at FF extracted, met at every corner (sign-off, worst +2.0) | 2,881 after the tree, 2,954 more in global routing | 0 after 10 extra iterations | 60,179 after iteration 0, 0 after iteration 9; sign-off DRC and LVS met | 93,040 cells; skew 77.7 ps at SS after the tree; 16 port registers beyond the window at SS, worst 48.5 ps (sign-off); 219 slew pins at SS (sign-off); cell area 15,422 um2, 213.0 mW |
| [ring spread](ring_spread.rst) | `2740304` (word-count table, writes past a cell's end dropped), `0b340c3` (two-word cells spread over macros 2 and 3), `b447f5c` (base RTL) | synthesis | | | not run | | not run | | 97,651 and 108,154 cells (base 93,150); 103,653 with the read-data select taken out |
| [held ring writes](ring_held.rst) | `68e24ff` (base), `c1f3dfe` (held registers, second entries at positions 2 and 3) and variants | synthesis; not adopted (outline utilization) | | | not run | | not run | | 108,739 cells (base 93,132); 97,099 with the held registers alone, 104,263 with the second entries alone |
| [moved words](ring_moved.rst) | `cf839ea` (base), `c2db113` (words of two-word cells moved into macros 2 and 3), `c2e5ed1` (per-slot lookups through a shared one-hot) and variants | synthesis, flow through placement in `make ci`; not adopted, 57.1% starting utilization against 52% +/- 2 | | | not run | | not run | | 113,084 cells (base 108,439 on the same flow, 99,206 with the one-hot lookups); 126,898 for `c2db113`, 130,040 and 141,716 for the variants that also move words of other cells |

The layout pictures `route_3_grt.png` and `route_3_holds.png` are of the database that route 3's detailed route started from (`5_1_grt.odb` after the second repair), the second with only the hold buffers marked (green, `PICTURE_GROUPS='{hold*}'`). The layout picture `route_3_cts.png` is of route 3 after its committed tree (`4_cts.odb`), with `clk` at the middle of the south edge. The layout picture `route_2_cts.png` is of route 2 after its clock tree (`4_cts.odb`), with the descriptor FIFO macros stacked at the middle of the west edge and the return input registers (cyan) spread along the south edge. The layout picture `route_11.png` is of route 11's `6_final.odb`, and `route_9.png` of route 9's. The layout picture `route_7.png` is of route 7's `5_1_grt.odb`, and shows the same cells as its `6_final.odb`. The layout picture `routed.png` is of route 5, made by `scripts/layout_picture.tcl` from its `6_final.odb`, with the same colours, and `route_1_routed.png` of route 1 in the same way. The layout picture `placed.png` is of placement 9 (placement 10 differs only in detail), made by `scripts/layout_picture.tcl` from its `3_4_place_resized.odb`. Magenta marks the rings and retire units (with their macros), yellow the descriptor FIFOs, walkers and prefetch entries, red the issue arbiter, cyan the return input registers and green the AHB registers, handshakes and link port.

The record [handoff_trial.rst](handoff_trial.rst) reads route 1's hand-off set as the next level would; it is not a run of the flow.

`signoff.csv` holds the figures of the whole sign-off run on route 9, written by `signoff run --record`; a later whole run compares its figures with it.
