# Rance-EGR

Rance-EGR is the egress cell read and reorder engine of a 51.2 Tb/s shared-buffer switch. It takes packet descriptors for four 200G egress ports, walks each packet's cell list, issues one 128-byte cell read per cycle to eight buffer banks, puts the returning beats back in order in a reorder ring per port and sends each packet on a 256-bit port bus. The block is one flat level, `rance_egr`, in ASAP7 at 1.06 GHz, with 24 SRAM macros of the new memory release (sixteen 64x256, four two-port 64x64 and four two-port 32x46).

![Route 7](runs/route_7.png)

The design is **not signed off**. The latest layout is route 7 (pictured above, runs/route_7.rst), the first of the RTL after its repairs: detailed routing ended with no violation in 1 h 42 min, and its whole sign-off run (`signoff run signoff/rance_egr.toml`, both modes, SS, TT and FF) met DRC, LVS, the IR drop (2.73%), routing, equivalence, crossings and the port buffers. It misses setup by 45.6 ps at SS (45 endpoints, on port 2's retire output data), hold by 5.3, 5.4 and 15.2 ps at SS, TT and FF on scan inputs, and slew on 100 pins at SS, each a row of `signoff/pending` with its figure. Route 5, the last layout of the frozen RTL (`21d97cc`), missed setup by 143.5 ps. The RTL and constraints were repaired in five places, each with a test that failed before the repair. The issue arbiter takes the larger credit first, so shares follow the weights (weights 1, 10, 10, 10 give 0.0323, 0.3226, 0.3226 and 0.3226 of the reads). A configuration written during or just before a core reset is in force after it, and a core reset can no longer let `hclk` copy the counter snapshot while the core captures it. A word entry of the retire unit takes its next load in the cycle its word is sent, so one port alone holds its issue rate at constant return delays and one-word cells hold it at every delay. Scan enable is timed on both clocks in the shift mode. Route 7 was built before the last two changes (the snapshot handshake and the repairs' `hclk` hold of scan enable), so its sign-off run was made on a checkout of its own RTL (`fd65508`). At returns of 2 to 64 cycles one port alone still stays below one word per cycle for cells of two words or more (0.8359 at 33 to 64 bytes), though it holds 200G. That bench run fails as a listed miss, and while it fails the sign-off coverage and mutant checks do not run. The ECO stage of earlier routes is no longer part of the build (see Back end).

## Targets and results

| target | limit | measured | run | state |
|---|---|---|---|---|
| sustained issue rate, uniform random bank workload | at least 0.9 cells per cycle | 0.984 | bench `test=workload` | met |
| return beat to port bus, next in order | at most 7 cycles | 6, the worst over the twelve runs (`bench_max_return_latency`) | sign-off bench check of the repaired RTL | met |
| one port alone at 200G | line rate, (L + 20) x 8 / 200 ns per packet | held in every case from 33 bytes, at returns of 2 to 64 cycles and at constant returns of 2 and 30 cycles | bench `test=port_rate` | met |
| one port alone at its issue rate | 0.5 words per cycle for one-word cells, 1.0 for longer ones | one-word cells 0.5000 at every delay, every class 1.0000 at constant returns of 2 and 30 cycles; at returns of 2 to 64 cycles 0.8359, 0.9249, 0.9856, 0.9229 and 0.9382 for 33 to 64, 65 to 96, 97 to 128, 65 and 129 to 192 bytes | bench `test=port_rate` (seed 12) | open |
| weighted shares, backlogged ports | within 0.01 of the weights (0.025 for a port held to half), lowest credit not below -4 rounds | every weight set of the specification's table within its limits at `PREFETCH_DEPTH` = 4 (1, 10, 10, 10: 0.0323 and 0.3226; 1, 255, 255, 255: 0.0011 and 0.3330; lowest credit -5); the same sets at returns of 2 to 64 cycles in the bench | unit test `issue_depth4`, bench `test=registers` | met at depth 4, open at depth 2 |
| issue rate, maximum-length packets | stated, no limit | 0.805 | bench `test=max_length` | recorded |
| synthesized cells | about 50,000 placed, ceiling 100,000 | 93,150 synthesized (16,978 flops) | synthesis of the repaired RTL, `PREFETCH_DEPTH` = 4 (route 7) | over the plan, under the ceiling |
| core clock 1.06 GHz at SS with OCV | worst slack 0 | route 7, extracted: -45.6 ps at SS (45 endpoints, TNS -0.456 ns) on port 2's retire output data, met at TT and FF; +40.1 ps on its global-route parasitics. Route 5: -143.5 ps at SS (105 endpoints) on the broadcast into the ring macros | whole sign-off runs on routes 7 and 5 | open |
| fabric clock 250 MHz, scan shift 100 MHz | slack 0 | setup met in both modes (`hclk` +1.18 ns at SS on route 5, +1.19 ns on route 1); hold in the shift mode as in the functional one. Scan enable in the shift mode, repaired RTL placed and its `scan_en` buffered as after the tree (ideal clocks): setup +267.8 ps and hold +18.4 ps at the `clk` scan flops, hold +44.3 ps at the `hclk` ones | whole sign-off runs on routes 5 and 1; `make check-scan-enable` in `make ci` | setup met, hold open |
| hold 8 ps uncertainty at SS and FF | slack 0 | route 7, extracted: -5.3 ps at SS, -5.4 ps at TT and -15.2 ps at FF (3, 3 and 11 endpoints, scan inputs of retire and walker registers), in both modes; +10.3 ps at SS and +10.0 ps at FF on its global-route parasitics. Route 5: -27.0, -10.3 and -12.1 ps | whole sign-off runs on routes 7 and 5 | open |
| slew and capacitance | Liberty's and the SDC's limits | route 7: 100 pins over 320 ps of slew at SS (34 at TT, 56 at FF), worst 408.7 ps, none over capacitance, none on its global-route parasitics. Route 5: 423 pins at SS | whole sign-off runs on routes 7 and 5 | slew open, capacitance met |
| outline about 4:1 from 52% utilization | fixed at RTL freeze | core 580.392 x 130.140 um (75,532 um2), die 582.552 x 132.300 um (77,072 um2), 4.4:1 | floorplan of the frozen netlist | frozen |
| global route | no overflow | 0 after 4 extra iterations on the repaired RTL (route 7), 14 (route 5), 10 (route 4), 15 (clock tree 6), 17 (route 3); route 1 had 6 tracks in 6 gcells | route 7; route 5; route 4; clock tree 6; route 3 | met in routes 2 to 5 and clock trees 6 to 8 |
| detailed route | no violation | route 7: 0 after iteration 9 (57,382 after iteration 0), 1 h 42 min at 10 threads; sign-off `routing` met. Route 5: 8 after iteration 27, about 4 h 20 min | route 7; route 5 | met on route 7 |
| clock skew | | route 7: 85.8 ps at SS, 55.0 ps at FF after the tree (placement parasitics); 139.4 ps at SS, 107.4 ps at FF after route 5's tree (placement parasitics), mean register clock 548.3 ps at SS, 318.2 ps at FF; route 3: 101.8 and 66.9 ps | route 7, route 5 and route 3 after the tree | recorded |
| port registers near the mean register clock | 5% of the period (47.15 ps) at every corner | route 7, extracted: none of 2,490 beyond it at SS, TT or FF, worst 46.8 ps at SS (port 0's retire output registers). Route 5, extracted: 12 of 2,499 beyond it at SS, worst 61.9 ps early (port 0's retire output registers), none at TT or FF. Route 1: 164 at SS, 17 at TT, 14 at FF. After the tree on placement parasitics: route 3 53 at SS, 0 at FF; clock tree 6 13 and 0; route 4 22 and 1; route 5 0 and 0 | whole sign-off runs on routes 7, 5 and 1; route 3; clock tree 6; route 4; route 5 | met on route 7 |
| static IR drop | 3% per rail | route 7: 2.73% on VDD and 2.67% on VSS; route 5: 2.72% and 2.68% | whole sign-off runs on routes 7 and 5 | met |
| SLVT share | at most 28% of cells | 4.1% (4,490 of 108,601 logic cells) on route 7; 3.9% on route 5 | `make slvt-share` on routes 7 and 5 | met |
| signals M1 to M7, power M8 and M9 | | signals M2 to M7; grid straps on M8 and M9, with sparse M7 stitching straps as part of the rail connection (specification, Power) | flow settings, floorplan check | set |
| no withdrawn macro shape | | none in the netlist; the set-up rejects one | `tests/test_macro_kit.sh` | met |
| coverage | 90% of lines and branches | not run while `test=port_rate` fails; 100% and 100% on the repaired configuration handshake before the retire repair, and met on the retire repair with the rate failures printed instead of failing, in copies outside the repository | sign-off `coverage` | open |
| mutants | 26 of 30, 14 of 20 | not run while `test=port_rate` fails; 29 of 30 and 20 of 20 in the same two copies | sign-off `mutants` | open |

Figures from the runs are recorded in [runs/](runs/README.md), with a record of each run. The bench figures come from the sign-off bench check of the twelve runs.

## RTL freeze

The RTL was frozen at commit `21d97cc`, the RTL of routes 1 to 6 and of both whole sign-off runs. After the freeze the RTL changes only for a failing test, a sign-off report or a review, and the commit names it. Four changes followed, each with a test that failed before it: the arbiter's order by credit (`e01be76`), the configuration handshake across a core reset (`8745a4d`), the retire unit's same-cycle entry load (`a480f7c`, `690cb40`) and the counter snapshot handshake across a core reset (`e08ca2d`, found by the review of the changed plan, see the Design review). Route 7 was built before the last of these. The outline that 52% starting utilization of the frozen netlist gave is fixed with it:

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
- the unit testbenches (`make unit`) and the four-state check after reset (`make fourstate`). A unit testbench that is known to fail carries its miss in `tests/unit/manifest.json`, is still run and reported as a miss, and fails the run once it passes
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

The clock enters at the middle of the south edge. The tree is built for the registers alone, with each clock gate given an LVT `ICGx2`, a register that the tree builder left more than 40 um from its driver moves to the nearest leaf of its own tree, and the free leaves of the control column at the west end are then hung on a spine of their own in the column, at most 12 leaves to a spine buffer. Each macro then gets a clock buffer of its own, fed from the tree net that gives the mean register arrival (cell-table and FIFO macros) or arrives the specification's offset (20 ps at FF) ahead of it (ring macros). Every clock gate, every leaf buffer that clocks port registers, and the spine are then moved through a buffer of its own to the tree net that brings its registers nearest their aim: the mean register clock, 30 ps ahead of it for input port registers and 10 ps after it for output port registers, with the error taken as the mean of the errors at SS and at FF scaled to SS (`flow/clock_balance.tcl`). The scan chains are ordered again by clock leaf, keeping their flops and ends. From the tree on, the `HB` delay cells are free for repair, while synthesis and placement keep them barred. Timing is repaired with the constraints read again, with scan enable given its shift budget on both clocks in place of the case analysis, so that the flow buffers it and repairs its setup and hold and the hold of the shift paths. After global routing, setup is repaired with a margin of 40 ps, and once more on the final global routes (`flow/route_post_hook.tcl`), because the step routes the nets that its repair changed again afterwards and long ones can land on M2 and M3. The clock report (`scripts/clock_report.tcl`, written to `4_cts_clock.rpt`) gives the insertion, skew, clock pin slew, ring macro offset, port register spread and hold buffer count at SS and FF.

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

The misses of the last sign-off run (route 5, RTL of `21d97cc`) and of the repaired RTL's bench and unit tests are listed in `signoff/pending` with their figures, keyed by the check and item that they cover. The causes and the work on them:

- Route 7's layout is of the RTL before the snapshot handshake repair and the repairs' `hclk` hold of scan enable, so the RTL of the current commit needs a layout of its own and a whole `make signoff` run. Route 7's flow took about 4 h from synthesis to GDS (synthesis and placement 20 min, tree 15 min, global route 24 min, detailed route 1 h 42 min, final 15 min) and its sign-off run about 1 h.
- At returns of 2 to 64 cycles one port alone stays below its issue rate of one word per cycle for cells of two words or more (`test=port_rate`, seed 12: 0.8359, 0.9249, 0.9856, 0.9229 and 0.9382 words per cycle for 33 to 64, 65 to 96, 97 to 128, 65 and 129 to 192 bytes; the return-path unit test gives 9 of its 24 lone-port cases below rate, four of them at returns of 2 to 6 cycles). 200G holds in every case, one-word cells hold 0.5 at every delay, and every class holds 1.0 at constant returns of 2 and 30 cycles. A word that waits in its ring macro costs the macro a write and a read, and the single-port macro gives every write the cycle (runs/ring_spread.rst). Spreading two-word cells over the macros that their own cells leave free reached 0.9984 at 33 to 64 bytes, but at 108,154 synthesized cells, over the ceiling of 100,000, and four-word cells leave no macro free. While this bench run fails, the sign-off coverage and mutant checks refuse to run.
- At `PREFETCH_DEPTH` = 2 with candidate banks drawn from all eight, the arbiter unit test `issue_depth2` fails: weights 1, 255, 255, 255 give port 0 0.0259 of the reads against 0.0013, because the three large ports are all blocked in about 2.6% of the cycles and only port 0 can take the read, and port 0 of 1, 10, 10, 10 and 1, 8, 8, 8 waits 265 and 221 cycles against limits of 264 and 216. In a cycle model of the rules (not in a test), weights 255, 255, 1, 1 with random banks at depth 4 give the two weight-1 ports about 0.015 of the reads each against 0.002, with their credit at -256, for the same reason. A port deep in debt when its weight changes waits many rounds (6,441 cycles from -213 at depth 2). The same model at depth 4 with random banks gives weights 28, 28, 1, 1 their shares but makes port 2 wait 565 cycles against the limit of 480, while the unit test `issue_depth4_dominant` runs that case within its limits (longest wait 267 cycles). With cells on banks of their own per port, 255, 255, 1, 1 gives 0.4980 and 0.0019 and waits of at most 511 cycles.
- Scan enable is now timed, and after clock tree 9 on the pre-repair RTL its hold missed by 9.5 ps at FF at one scan flop (`g_issue[1].u_desc_fifo.head_data[14]/SE`) with the shift constraints. Whether the later repairs close it was not checked on a route.
- After a core reset the walkers start no packet until `hclk` runs, because the first configuration transfer after the reset carries the registers (Interface specification, Clocks, resets and scan). The top-level testbench cannot stop `hclk`, so only the AHB unit test covers a stopped `hclk`. The bench's check of a write 0 to 2 `hclk` cycles before a core reset caught the old fault in 2 of its 18 resets; the unit test covers every offset of the transfer.
- Setup at SS misses by 45.6 ps on route 7, extracted (45 endpoints, TNS -0.456 ns), worst from a word entry's distance register to port 2's output data register `tx_data[206]`, and the broadcast into the ring macros misses by up to 31.2 ps. The same database read +40.1 ps on global-route parasitics, because the detailed routes of long nets carry far more vias than the estimate models (runs/layer_rc.rst). No step of the build repairs timing on extracted parasitics. Route 5 missed by 143.5 ps on the broadcast.
- Hold misses by 5.3 ps at SS, 5.4 ps at TT and 15.2 ps at FF on route 7 (3, 3 and 11 endpoints), in both modes, on scan inputs of retire and walker registers (`g_issue[3].u_walker.tail[1]` at FF), and 100 pins are over the slew limit at SS (34 at TT, 56 at FF), worst 408.7 ps at a word register's scan input. Every scan input now has a port buffer (sign-off `port_buffers` met).
- The floorplan stands the two rows of a ring macro stack 0.27 um apart, which removed the 8 M4 spacing violations that route 5 kept at the seams (route 7 routed with none).
- `make check-final` passes on route 7's final database. The hook after detailed placement moves flops that detailed placement put into the cell-table columns back out (route 5 had 6 there).
- Route 6 (runs/route_6.rst) took the new floorplan, stitch and placement hook to global route: its tree left 30 port registers beyond the window at SS (route 5: 0), and its global-route repairs started from twice route 5's setup and hold endpoints, so it was stopped in its hold repair. Clock tree 9 on the same placement (runs/route_6.rst) lets the branch balance take an early tree net through delay buffers, lets the branches furthest from their aim choose first, and starts each scan chain near the chain's mean clock. It left no port register beyond the window at SS, TT or FF, with skew 111.1 ps at SS and 2,713 hold buffers after the tree (placement parasitics). Its global route had no overflow, but its repairs started from 1,549 setup and 837 hold endpoints (route 5: 808 and 323), about as many as route 6's, so the cause of the larger repair load lies outside the tree and was not found. It has not been routed in detail.
- Port registers: none of 2,490 lies beyond 47.15 ps of the mean register clock on route 7 at SS, TT or FF, but the worst (port 0's retire output register `out_fields[276]`, 46.8 ps early at SS) has 0.3 ps to spare. Route 5 had 12 beyond at SS.
- The IR drop of 2.73% on VDD and 2.67% on VSS (route 7, sign-off) leaves about 0.3% of the 3% limit, and the requirements share that limit with the top level.
- The ring macro clocks lay 38.6 to 85.2 ps ahead of the register mean at SS after route 3's tree (21.4 to 46.3 ps at FF). With the offset at 20 ps, route 4's lie 13.7 to 69.4 ps ahead at SS and 7.6 to 36.5 ps at FF, within the allowed 0 to 80 ps at SS.
- The hand-off set (`make handoff`) now comes from route 5's final database, the best route so far, of the RTL before the repairs. Read back by `make handoff-trial` (runs/handoff_trial.rst), its abstract holds all 2,586 pins as the pin order file gives them, and every interface meets its setup and hold budgets at SS and FF in the timing model and flat. The design behind it is not signed off (it misses setup and hold inside the block), and release 1.0 waits for a whole `make signoff` run.
- The timing models of the hand-off set are up to 46.5 ps optimistic against flat timing in route 5's trial (53.2 ps in route 1's), because a model keeps one table per arc and can't hold the early and late clocks of the OCV derates (runs/handoff_trial.rst). The integration notes ask for flat sign-off of the port paths.
- The issue rate for maximum-length packets is 0.805, because sequence numbers are allocated in packet order.
- `make proof-word-entry` proves by k-induction (SymbiYosys, depth 4) on the retire unit for all four ports, with `scan_en` at 0, that a word entry whose clock gate is open is not valid or is the entry whose word the output stage takes in that cycle, and checks that a copy whose gate also opens for the other entry's bypass load fails the proof. The clock gate cell passes the clock straight through in the proof. The proof runs outside `make ci`.
