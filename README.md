# Rance-EGR

Rance-EGR is the egress cell read and reorder engine of a 51.2 Tb/s shared-buffer switch. It takes packet descriptors for four 200G egress ports, walks each packet's cell list, issues one 128-byte cell read per cycle to eight buffer banks, puts the returning beats back in order in a reorder ring per port and sends each packet on a 256-bit port bus. The block is one flat level, `rance_egr`, in ASAP7 at 1.06 GHz, with 24 SRAM macros of the new memory release (sixteen 64x256, four two-port 64x64 and four two-port 32x46).

![Route 11](runs/route_11.png)

The design is **not signed off**. The latest layout is route 11 (pictured above, runs/route_11.rst), of the current RTL, built by the flow from synthesis to GDS. Its whole sign-off run (SIGNOFF OPEN: every failing check is a row of `signoff/pending`; figures in runs/signoff.csv) met DRC, LVS, routing, the IR drop, equivalence, crossings, power, the corners, the SDC checks and hold at every corner. Setup missed by 16.0 ps at SS on 2 endpoints (into the enable of a clock gate of port 3's retire unit), 219, 131 and 129 pins were over the slew limit at SS, TT and FF, and 16 port registers lay up to 48.5 ps from the mean register clock at SS against the 47.15 ps window. Route 9, the layout of the RTL before the last arbiter repair, missed setup by 32.2 ps, slew on 275, 198 and 185 pins and the port window at SS by 0.75 ps (2 registers). The RTL and constraints were repaired in seven places, each with a test that failed before the repair. The issue arbiter takes the larger credit first, so shares follow the weights (weights 1, 10, 10, 10 give 0.0322, 0.3226, 0.3226 and 0.3226 of the reads). It no longer charges a read that no port with credit can take, and a change of weight starts a refill, so a port of small weight keeps the wait and credit limits at every prefetch depth and after a weight is written while the ports are backlogged. It decides the heavy ports, those held to half, in every cycle, so a port of weight at least the others' together is held to half from its first candidate, also when its backlog starts after theirs, and the others keep the wait limit. A configuration written during or just before a core reset is in force after it, and a core reset can no longer let `hclk` copy the counter snapshot while the core captures it. A word entry of the retire unit takes its next load in the cycle its word is sent, so one port alone holds its issue rate at constant return delays and one-word cells hold it at every delay. Scan enable is timed on both clocks in the shift mode. At returns of 2 to 64 cycles one port alone still stays below one word per cycle for cells of two words or more (0.8359 at 33 to 64 bytes), though it holds 200G, and four ports with four-word cells stay below four words per cycle (3.9842). A repair of both was built and measured, but its netlist needs 57.1% starting utilization of the fixed outline against 52% +/- 2, so the RTL stays as it was: the requirements fix both the throughput and the outline, and these rates stay listed misses (see Open items). Those bench and unit runs fail as listed misses, and while the bench run fails the sign-off coverage and mutant checks do not run.

## Targets and results

| target | limit | measured | run | state |
|---|---|---|---|---|
| sustained issue rate, uniform random bank workload | at least 0.9 cells per cycle | 0.984 | bench `test=workload` | met |
| return beat to port bus, next in order | at most 7 cycles | 6, the worst over the twelve runs (`bench_max_return_latency`) | sign-off bench check of the repaired RTL | met |
| one port alone at 200G | line rate, (L + 20) x 8 / 200 ns per packet | held at every length from 64 bytes, at returns of 2 to 64 cycles and at constant returns of 2 and 30 cycles | bench `test=port_rate`; at constant returns also bench `test=latency` and unit test `return_path_constant` | met |
| one port alone at its issue rate | 0.5 words per cycle for one-word cells, 1.0 for longer ones | one-word cells 0.5000 at every delay, every class 1.0000 at constant returns of 2 and 30 cycles; at returns of 2 to 64 cycles 0.8359, 0.9249, 0.9856, 0.9229 and 0.9382 for 33 to 64, 65 to 96, 97 to 128, 65 and 129 to 192 bytes | bench `test=port_rate` (seed 12); the constant returns also in bench `test=latency` (seed 3) and unit test `return_path_constant`, which pass | open |
| four ports with four-word cells | one read and four words per cycle, no gap while a port's next word is in the block | 0.9980 reads and 3.9842 words per cycle at returns of 2 to 64 cycles, 315 cycles in which a port waited for a word already in the block (unit test: 3.9903, 39 such cycles; 4.0000 at returns of 2 to 6, 2 and 30 cycles) | bench `test=port_rate` (its four-port case, seed 12), unit test `return_path_full` | open |
| weighted shares, backlogged ports | within 0.01 of the weights (0.025 for a port held to half), besides the reads taken when no port with credit can take one; longest wait 8 rounds + 16 cycles; lowest credit not below -4 rounds | every weight set of the specification's table within its limits at `PREFETCH_DEPTH` = 2, 4 and 6 (depth 4: 1, 10, 10, 10 0.0322 and 0.3226; 1, 255, 255, 255 0.0013 and 0.3329; 1, 1, 1, 1 written over 255, 255, 1, 1 0.2499 to 0.2500 with waits of at most 9 cycles; 255, 1, 1, 1 with port 0 started 100 cycles after the others 0.4923 and 0.1692 with waits of at most 11 cycles, at most 25 at depth 2; credit never below 0); the register run's sets at returns of 2 to 64 cycles in the bench | unit tests `issue_depth2`, `issue_depth4`, `issue_depth6`, bench `test=registers` | met |
| issue rate, maximum-length packets | stated, no limit | 0.805 | bench `test=max_length` | recorded |
| synthesized cells | about 50,000 placed, ceiling 100,000 | 93,040 synthesized (sign-off's count: 93,016) | synthesis of the current RTL, `PREFETCH_DEPTH` = 4 (route 11) | over the plan, under the ceiling |
| core clock 1.06 GHz at SS with OCV | worst slack 0 | route 11, extracted: -16.0 ps at SS on 2 endpoints in its sign-off run (-135.0 ps before the repair before fill, +28.2 ps on its global-route parasitics). Route 9: -32.2 ps on 29 endpoints (-85.5 ps before the repair before fill). Route 8, extracted: +0.2 ps at SS after the repair before fill (-45.4 ps before it, +19.9 ps on its global-route parasitics). Route 7: -45.6 ps; route 5: -143.5 ps | whole sign-off runs on routes 11, 9 and 8 | open on route 11, met on route 8 |
| fabric clock 250 MHz, scan shift 100 MHz | slack 0 | setup met in both modes (`hclk` +1.18 ns at SS on route 5, +1.19 ns on route 1); hold in the shift mode as in the functional one. Scan enable in the shift mode, repaired RTL placed and its `scan_en` buffered as after the tree (ideal clocks): setup +267.8 ps and hold +18.4 ps at the `clk` scan flops, hold +44.3 ps at the `hclk` ones | whole sign-off runs on routes 5 and 1; `make check-scan-enable` in `make ci` | setup met, hold open |
| hold 8 ps uncertainty at SS and FF | slack 0 | route 11, extracted: met at SS, TT and FF in its sign-off run (worst +2.0 ps). Route 9: met (worst +0.3 ps). Route 8, extracted: met at SS and TT, -0.6 ps at FF on one endpoint in both modes (port 3's `skid_word[260]` to `out_fields[260]`). Route 7: -5.3, -5.4 and -15.2 ps at SS, TT and FF | whole sign-off runs on routes 11, 9 and 8 | met on routes 11 and 9, open at FF on route 8 |
| slew and capacitance | Liberty's and the SDC's limits | route 11: 219, 131 and 129 pins over 320 ps at SS, TT and FF in its sign-off run, worst 437.2 ps (355 before the repair before fill), none over capacitance. Route 9: 275, 198 and 185 pins, worst 425.8 ps. Route 8: 49, 25 and 66 pins over 320 ps of slew at SS, TT and FF, worst 478 ps, none over capacitance. Route 7: 100, 34 and 56 pins | whole sign-off runs on routes 11, 9 and 8 | slew open, capacitance met |
| outline about 4:1 from 52% utilization | fixed at RTL freeze | core 580.392 x 130.140 um (75,532 um2), die 582.552 x 132.300 um (77,072 um2), 4.4:1 | floorplan of the frozen netlist | frozen |
| global route | no overflow | 0 after 10 extra iterations on the current RTL (route 11), 12 on route 9, 4 on route 8 and on route 7, 14 (route 5), 10 (route 4), 15 (clock tree 6), 17 (route 3); route 1 had 6 tracks in 6 gcells | route 11; route 9; route 8; route 7; route 5; route 4; clock tree 6; route 3 | met in routes 2 to 11 and clock trees 6 to 8 |
| detailed route | no violation | route 11: 0 after iteration 9 (60,179 after iteration 0), 1 h 26 min at 10 threads; sign-off `routing`, DRC and LVS met. Route 9: 0 after iteration 21 (58,514 after iteration 0), 1 h 46 min at 10 threads; sign-off `routing`, DRC and LVS met. Route 8: 0 after iteration 16 (55,094 after iteration 0), 1 h 15 min; sign-off `routing`, DRC and LVS met. Route 7: 0 after iteration 9, 1 h 42 min | route 11; route 9; route 8; route 7 | met on routes 7 to 11 (the router's count) |
| clock skew | | route 11: 77.7 ps at SS, 50.2 ps at FF after the tree (placement parasitics), mean register clock 562.3 ps at SS; route 9: 76.6 ps at SS, 41.9 ps at FF, mean register clock 538.5 ps at SS, with far leaves balanced; route 8: 140.8 and 100.8 ps, mean 559.2 ps at SS; route 7: 85.8 and 55.0 ps; route 5: 139.4 and 107.4 ps | routes 11, 9, 8, 7 and 5 after the tree | recorded |
| port registers near the mean register clock | 5% of the period (47.15 ps) at every corner | route 11, extracted: 16 of 2,496 beyond it at SS (worst 48.5 ps, port 2's output register `out_fields[257]`, early), none at TT and FF; none beyond after the tree. Route 9: 2 of 2,491 beyond it at SS (worst 47.9 ps). Route 8, extracted: 28 of 2,494 beyond it at SS (worst 62.0 ps early, return channel 2's input data registers), 1 at TT (47.3 ps), none at FF, after the repair before fill brought port 1's late output registers inside. Route 7: none beyond (worst 46.8 ps at SS). Route 5: 12 at SS | whole sign-off runs on routes 11, 9, 8, 7 and 5 | open at SS |
| static IR drop | 3% per rail | route 11: 2.74% on VDD and 2.69% on VSS; route 9: 2.74% and 2.79%; route 8: 2.73% and 2.68% | whole sign-off runs on routes 11, 9 and 8 | met |
| SLVT share | at most 28% of cells | 3.9% (4,386 of 111,970 logic cells) on route 11; 4.5% on route 9; 4.3% on route 8 | `make slvt-share` on routes 11, 9 and 8 | met |
| signals M1 to M7, power M8 and M9 | | signals M2 to M7; grid straps on M8 and M9, with sparse M7 stitching straps as part of the rail connection (specification, Power) | flow settings, floorplan check | set |
| no withdrawn macro shape | | none in the netlist; the set-up rejects one | `tests/test_macro_kit.sh` | met |
| coverage | 90% of lines and branches | not run while `test=port_rate` fails; 100% and 100% on the repaired configuration handshake before the retire repair, and met on the retire repair with the rate failures printed instead of failing, in copies outside the repository | sign-off `coverage` | open |
| mutants | 26 of 30, 14 of 20 | not run while `test=port_rate` fails; 29 of 30 and 20 of 20 in the same two copies | sign-off `mutants` | open |

Figures from the runs are recorded in [runs/](runs/README.md), with a record of each run. The bench figures come from the sign-off bench check of the twelve runs.

## RTL freeze

The RTL was frozen at commit `21d97cc`, the RTL of routes 1 to 6 and of both whole sign-off runs. After the freeze the RTL changes only for a failing test, a sign-off report or a review, and the commit names it. Six changes followed, each with a test that failed before it: the arbiter's order by credit (`e01be76`), the configuration handshake across a core reset (`8745a4d`), the retire unit's same-cycle entry load (`a480f7c`, `690cb40`), the counter snapshot handshake across a core reset (`e08ca2d`, found by the review of the changed plan, see the Design review) the arbiter's free reads without credit and refill on a weight change (`96191b5`), and the arbiter's heavy ports decided in every cycle (`b08b514`). Route 8 is the first layout with the first four, route 9 the first with five, route 11 the first with all six. A repair of the retire rate (merges `cf839ea` and `b5107ac`) was returned in `9d5e0be` because it does not fit the outline. The outline that 52% starting utilization of the frozen netlist gave is fixed with it:

| item | value |
|---|---|
| die | 582.552 x 132.300 um, 77,072 um2 |
| core | 580.392 x 130.140 um (1.080 um margin on every side), 75,532 um2 |
| aspect | 4.4 to 1 |

The derivation is in the specification, section Floorplan.

## Building and testing

The tools needed are the installed sign-off command `signoff` (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13 and Python 3. `make route` and the targets after it also need the jemalloc allocator (Debian package `libjemalloc2`), which keeps the detailed router from holding the memory that its workers free. Murphi models need `rumur` (Debian package) and run outside the test command.

The test command is `make ci` (`.ci/run` calls it). It runs:

- `signoff run signoff/rance_egr.toml --only lock,design,bench,mutants,coverage`
- the unit testbenches (`make unit`) and the four-state check after reset (`make fourstate`). A unit testbench that is known to fail carries its miss in `tests/unit/manifest.json`, is still run and reported as a miss, and fails the run once it passes or when it does not build or run to its end (self-test `tests/test_unit_runner.sh`)
- the flow through global placement (`make place`), the check of the netlist for withdrawn shapes, the placed-database checks in both modes (unconstrained endpoints, unmatched constraints, legal macros, supplies), the floorplan and scan target check, the scan enable check (`make scan-enable-trial` buffers and repairs `scan_en` on the placed database as the steps after the tree will, and `make check-scan-enable` then requires a met setup and hold check from it to every scan flop and clock gate test enable on its own clock in the shift mode), and the self-tests of those checks on bad inputs, with the test of the repair's slew report reader (`tests/test_route_repair_parse.sh`)
- `signoff run --early` on the placed database

Other targets: `make synth`, `make floorplan`, `make place`, `make model` (Murphi models), `make unit`, `make power-sources` (bump feed points of the grid for the IR analysis).

## Back end

The back end takes the placed database through scan stitching, the clock tree, timing repair at SS and FF, routing and the final GDS. Its settings are in `flow/backend.mk`, ordered by stage, and its hooks are in `flow/`.

| target | what it builds |
|---|---|
| `make cts` | scan chains stitched by location, detailed placement, clock tree, scan chains ordered again by clock leaf, timing repair at both corners, `4_cts.odb` |
| `make route` | global route (stops on any overflow, M6 and M4 given more tracks) with a second repair on its final routes, detailed route to the router's end with the database saved after each iteration, the repair on extracted parasitics by threshold swaps (below), fill cells, `5_route.odb` |
| `make route-resume` | goes on with a detailed route that ended before the router did (a session's end), from the database that the router saved after its last iteration (`flow/route_detail_hook.tcl`, `flow/route_resume.tcl`); `make route` then finishes the step. The installed router repeats its passes over every net of a saved database, so this takes about as long as the route itself |
| `make final` (or `make gds`) | `6_final.odb`, `6_final.gds` and the final reports |
| `make handoff` | the hand-off set in `build/handoff/` from the existing `6_final.odb` and `6_final.gds`, without running the flow: GDS, LEF abstract, Liberty, SPEF and the SDC of both modes at SS and FF, netlist, pin order, set-up script, limits and a manifest (see the integration notes) |
| `make handoff-trial` | reads the hand-off set as the next level would, the abstract and timing models in a top of their own and the netlist flat, at SS and FF |
| `make pin-order` | writes `flow/pin_order.csv`, from which the floorplan places every pin, from a database named by `PIN_ORDER_ODB` |
| `make signoff` | everything from the sources to GDS, then the sign-off run and the project checks below |
| `make scan-sim` | the scan shift simulation of a netlist through all 16 chains |

Before fill, `flow/route_repair.tcl` extracts the routed block and repairs it by threshold voltage alone. An ASAP7 cell has the same footprint and pins at every threshold, so a swap moves no cell and changes no wire, and no routing follows. A session of its own (`flow/route_repair_swaps.tcl`) lets the resizer swap cells on failing setup paths to a faster threshold, with a 10 ps margin; the stage applies those swaps, checks that each kept its footprint and that no net lost its wire, and extracts again. Then (`flow/route_repair_vt.tcl`) the clock buffers of port registers beyond the port window take a slower threshold where the registers are early and a faster one where they are late (the window narrowed by 8 ps, since the stage's constraints carry no OCV derates), drivers of pins over their slew limit a faster one, and cells on failing hold paths a slower one, each kept only if its figure improves and setup, hold and slew are no worse elsewhere. The first timing of the block after its constraints and parasitics are read runs at one thread, and the swaps at 4, since OpenSTA crashed seeding arrivals from the port budgets' reference pins in such a first timing at 4, 8 and 12 threads. A repair that adds or resizes cells is not made: the detailed route of the changed nets redoes the router's first pass over the whole block, and on route 7 that trial was killed for memory at 46.6 GB at 6 threads.

The ECO stage that earlier routes tried on extracted parasitics (`flow/eco.tcl`, `flow/eco_ring.tcl` and `flow/eco_route.tcl`, recorded in runs/eco_stage.rst) is not part of the build and never finished on any route. Its scripts stay in the tree and run at commit `d5b5968`, where `make route` calls them before fill. The repair before fill uses procedures of `flow/eco_procs.tcl`.

The clock enters at the middle of the south edge. The tree is built for the registers alone, with each clock gate given an LVT `ICGx2`, a register that the tree builder left more than 40 um from its driver moves to the nearest leaf of its own tree, and the free leaves of the control column at the west end are then hung on a spine of their own in the column, at most 12 leaves to a spine buffer. Each macro then gets a clock buffer of its own, fed from the tree net that gives the mean register arrival (cell-table and FIFO macros) or arrives the specification's offset (20 ps at FF) ahead of it (ring macros). Every clock gate, every leaf buffer that clocks port registers or whose registers lie more than 30 ps from the mean register clock, and the spine are then moved through a buffer of its own to the tree net that brings its registers nearest their aim: the mean register clock, 30 ps ahead of it for input port registers and 10 ps after it for output port registers, with the error taken as the mean of the errors at SS and at FF scaled to SS (`flow/clock_balance.tcl`). The scan chains are ordered again by clock leaf, keeping their flops and ends. From the tree on, the `HB` delay cells are free for repair, while synthesis and placement keep them barred. Timing is repaired with the constraints read again, with scan enable given its shift budget on both clocks in place of the case analysis, so that the flow buffers it and repairs its setup and hold and the hold of the shift paths. After global routing, setup is repaired with a margin of 40 ps, hold with 15 ps and slew 20% below its limit, and once more on the final global routes (`flow/route_post_hook.tcl`), because the step routes the nets that its repair changed again afterwards and long ones can land on M2 and M3. The clock report (`scripts/clock_report.tcl`, written to `4_cts_clock.rpt`) gives the insertion, skew, clock pin slew, ring macro offset, port register spread and hold buffer count at SS and FF.

`make signoff` runs every check below to the end and fails at the end if any of them failed.

| check | passes when |
|---|---|
| `signoff run signoff/rance_egr.toml` | the verdict is PASS (report in `build/signoff/rance_egr/`) |
| `make fourstate` | no control output is unknown after reset in the four-state simulation |
| `make scan-sim` | every chain shifts its own length and data |
| `make slvt-share` | SLVT cells are at most 28% of the logic cells of `6_final.odb` |
| `make check-final` | the floorplan, pin-side and layer checks pass on `6_final.odb` |
| `make bench-figures` | the sign-off bench report gives a return latency of at most 7 cycles and an issue rate of at least 0.9 |

Keep `build/` as a link to a folder outside the checkout if you want it elsewhere.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file; `rance_egr.sv` is the top |
| model/ | the reference model of the testbench, the macro simulation models and the Murphi models |
| tb/ | the top-level testbench |
| tests/ | unit testbenches, the four-state check, test inputs in `tests/cases/` |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | flow settings, the memory set-up script and the floorplan, power grid, scan and placement hooks |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| doc/ | the specification, the interface, the integration notes and the design review |
| runs/ | the run table, run records and the layout picture |

## Open items

The misses of the last sign-off run (route 11, the current RTL) and of the bench and unit tests are listed in `signoff/pending` with their figures, keyed by the check and item that they cover. The causes and the work on them:

- Route 11 is the layout of the current RTL (runs/route_11.rst), made by route 9's flow from synthesis on in an empty build folder: 4 h 19 min from synthesis to the final database (synthesis, placement and tree 21 min, global route 54 min, detailed route 1 h 26 min, the repair before fill 1 h 26 min, final 8 min), and a whole sign-off run of 34 min at `-j 10`. Its extracted setup came out at -135.0 ps before the repair before fill (+28.2 ps on global-route parasitics), and the setup swaps brought it to -16.0 ps. The global-route step's hold repair stalled at -16.2 ps at FF on `u_link_port.link_req_cell[9]` on its own estimates, while hold extracted was met at every corner. The repair's port clock pass left 103 port registers beyond its narrowed window at SS, and sign-off found 16 beyond the window at SS (48.5 ps); the cause was not traced.
- Route 9 was the layout of the RTL before the arbiter's heavy ports were decided in every cycle (runs/route_9.rst). Its steps took about 3 h 30 min up to fill at 8 and 10 threads (synthesis, placement and tree 20 min, global route 46 min, detailed route 1 h 46 min, the repair before fill about 1 h 10 min with the machine shared), against route 8's 2 h 30 min to GDS. Balancing the far leaves of the free tree took the skew after the tree from route 8's 140.8 ps to 76.6 ps at SS, with no port register beyond the window at the tree. The global-route repairs' hold margin of 15 ps and slew margin of 20% gave +15.0 ps of hold at FF and no slew violation on global-route parasitics, but extracted, setup came out at -85.5 ps and 394 pins over the slew limit before the repair before fill (route 8: -45.4 ps and 180). The detailed route needed 21 iterations against route 8's 16, with its violations crowded in the south band near the middle of the block, and the cause of the larger gap between global-route and extracted timing was not traced. The global-route step's repairs added 1,910 hold cells and 825 slew buffers (route 8: 480 and 60), 526 of the step's new cells in the south band under the return pins, where the detailed route crowded. Route 10 (runs/route_10.rst) repeated the step from route 9's tree with the hold margin of the tree's repair (10 ps): it added 759 hold cells, 300 new cells in the south band, and extraction still took 132.6 ps from its global-route setup (route 9: 125.5 ps), so the margins were not the cause. Route 10 ended at -33.8 ps of setup, -0.3 ps of hold at FF and 257 port registers beyond the repair's window, so it was not adopted.
- Route 8's tree came out with 140.8 ps of skew at SS, caused by one leaf of walker and counter registers that the tree builder hung 132 um from its parent behind a long-wire buffer, 80 ps after the mean register clock (traced on route 8's tree database); route 7's tree had no such leaf.
- At returns of 2 to 64 cycles one port alone stays below its issue rate of one word per cycle for cells of two words or more (`test=port_rate`, seed 12: 0.8359, 0.9249, 0.9856, 0.9229 and 0.9382 words per cycle for 33 to 64, 65 to 96, 97 to 128, 65 and 129 to 192 bytes; the return-path unit test gives 9 of its 24 lone-port cases below rate, four of them at returns of 2 to 6 cycles), and four ports with four-word cells stay below four words per cycle (0.9980 reads and 3.9842 words per cycle, 315 cycles in which a port waited for a word already in the block; `return_path_full`: 3.9903). 200G holds at every length from 64 bytes, one-word cells hold 0.5 at every delay, and every class holds 1.0 at constant returns of 2 and 30 cycles. A word that waits in its ring macro costs the macro a write and a read, and the single-port macro gives every write the cycle. A repair was built and measured (runs/ring_held.rst, runs/ring_moved.rst): a held register of one beat beside each ring macro, written in a cycle without a read, a second entry at positions 2 and 3, and the words of every other two-word cell moved into macros 2 and 3. It brings four ports to 1.0000 reads and 3.9980 words per cycle with no cycle waiting for a word in the block, and one port alone to 1.0000 at 33 to 64 and 97 to 128 bytes, while 65 to 96, 65 and 129 to 192 bytes stay at 0.9892, 0.9856 and 0.9872. Its netlist has 113,084 cells and starts at 57.1% utilization of the outline that the requirements fix at RTL freeze from 52%, against the floorplan check's 52% +/- 2 points (the held registers and the second entries alone: 108,739 cells, an estimated 55.5% from their added cell area). The RTL therefore stays as it was; the repair is in the history at the merges `cf839ea` and `b5107ac`, and the tests that it passes stay in as listed misses. While the bench run fails, the sign-off coverage and mutant checks refuse to run.
- Scan enable is timed on both clocks in the shift mode. Route 11 meets hold in both modes at every corner.
- After a core reset the walkers start no packet until `hclk` runs, because the first configuration transfer after the reset carries the registers (Interface specification, Clocks, resets and scan). The top-level testbench cannot stop `hclk`, so only the AHB unit test covers a stopped `hclk`. The bench's check of a write 0 to 2 `hclk` cycles before a core reset caught the old fault in 2 of its 18 resets; the unit test covers every offset of the transfer.
- Setup at SS misses by 16.0 ps on route 11 after the repair before fill (-135.0 ps extracted before it, +28.2 ps on global-route parasitics; route 9: -32.2 ps after it, -85.5 ps before it, +40.0 ps on global-route parasitics; route 8: +0.2 ps after it, -45.4 ps before it, +19.9 ps on global-route parasitics). The detailed routes of long nets carry far more vias than the estimate models (runs/layer_rc.rst). The setup swaps ran out of faster cells on the worst paths, so the stage's 10 ps margin was not reached.
- Hold is met at every corner on routes 11 and 9 (route 8: -0.6 ps at FF on one endpoint). 219, 131 and 129 pins are over the slew limit at SS, TT and FF on route 11 (worst 437.2 ps at `place34211/A`, the input of a placement buffer; route 9: 275, 198 and 185, 135 of them at SS at the inputs of placement buffers and about 240 between the south and north bands, over the macro rows and their channels; route 8: 49, 25 and 66); on route 11 64 drivers took a faster threshold, and the rest need larger drivers or buffers, which the stage does not add, since a new cell needs a new detailed route of the whole block. Every scan input has a port buffer (sign-off `port_buffers` met).
- The repair before fill chooses its swaps in sessions that never write the database, since extraction orders the block's wires: route 8's first sign-off run, on a database written after an extraction in the fill session, failed DRC, LVS and routing on 40,213 stacked `VIA23` on `VIA12` with no M2 between them (runs/route_8.rst). OpenSTA stopped on a segmentation fault seeding arrivals from the port budgets' reference pins in a first timing at 4, 8 and 12 threads, so those timings run at one thread. The stage's port clock pass times the block again for each trial (about a minute), so it tries 6 cells in each of two passes.
- The floorplan stands the two rows of a ring macro stack 0.27 um apart, which removed the 8 M4 spacing violations that route 5 kept at the seams (routes 7 and 8 routed with none).
- `make check-final` passes on route 11's final database (52.5% utilization at the start, 55.5% with added buffers). The hook after detailed placement moves flops that detailed placement put into the cell-table columns back out (route 5 had 6 there).
- Route 6 (runs/route_6.rst) took the new floorplan, stitch and placement hook to global route: its tree left 30 port registers beyond the window at SS (route 5: 0), and its global-route repairs started from twice route 5's setup and hold endpoints, so it was stopped in its hold repair. Clock tree 9 on the same placement (runs/route_6.rst) lets the branch balance take an early tree net through delay buffers, lets the branches furthest from their aim choose first, and starts each scan chain near the chain's mean clock. It left no port register beyond the window at SS, TT or FF, with skew 111.1 ps at SS and 2,713 hold buffers after the tree (placement parasitics). Its global route had no overflow, but its repairs started from 1,549 setup and 837 hold endpoints (route 5: 808 and 323), about as many as route 6's, so the cause of the larger repair load lies outside the tree and was not found. It has not been routed in detail.
- Port registers: on route 11, 16 of 2,496 lie beyond 47.15 ps of their mean clock at SS (worst port 2's output register `out_fields[257]`, 48.5 ps early), none at TT and FF; on route 9, 2 of 2,491 at SS (47.9 ps). The repair before fill's port clock pass judges the window in its own timing, which has no OCV derates, narrowed by 8 ps, and left 103 registers beyond that on route 11 (route 9: one, 0.3 ps beyond), so the narrowing covers the derates only in part. Route 8 had 28 beyond at SS (62.0 ps) and one at TT, route 7 none.
- The IR drop of 2.74% on VDD and 2.69% on VSS (route 11, sign-off) leaves little of the 3% limit, and the requirements share that limit with the top level.
- The ring macro clocks lay 38.6 to 85.2 ps ahead of the register mean at SS after route 3's tree (21.4 to 46.3 ps at FF). With the offset at 20 ps, route 4's lie 13.7 to 69.4 ps ahead at SS and 7.6 to 36.5 ps at FF, within the allowed 0 to 80 ps at SS.
- The hand-off set (`make handoff`) now comes from route 11's final database. Read back by `make handoff-trial`, its abstract holds all 2,586 pins as the pin order file gives them, and every interface meets its setup and hold budgets at SS and FF in the timing model and flat (worst setup slack 41.0 ps, flat at SS on `desc*_valid`; worst hold slack 4.8 ps, flat at FF on `tx*_valid`; route 9: 85.4 and 14.4 ps). The design behind it is not signed off, and release 1.0 waits for a whole `make signoff` run that passes.
- The timing models of the hand-off set are up to 46.6 ps optimistic against flat timing in route 11's trial (setup of `ahb_hsel` at SS; route 9: 41.4 ps, route 8: 49.4 ps), because a model keeps one table per arc and can't hold the early and late clocks of the OCV derates (runs/handoff_trial.rst). The integration notes ask for flat sign-off of the port paths.
- The issue rate for maximum-length packets is 0.805, because sequence numbers are allocated in packet order.
- `make proof-word-entry` proves by k-induction (SymbiYosys, depth 4) on the retire unit for all four ports, with `scan_en` at 0, that a word entry whose clock gate is open is not valid or is the entry whose word the output stage takes in that cycle, and checks that a copy whose gate also opens for the other entry's bypass load fails the proof. The clock gate cell passes the clock straight through in the proof. The proof runs outside `make ci`.
