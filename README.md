# Rance-EGR

Rance-EGR is the egress cell read and reorder engine of a 51.2 Tb/s shared-buffer switch. It takes packet descriptors for four 200G egress ports, walks each packet's cell list, issues one 128-byte cell read per cycle to eight buffer banks, puts the returning beats back in order in a reorder ring per port and sends each packet on a 256-bit port bus. The block is one flat level, `rance_egr`, in ASAP7 at 1.06 GHz, with 24 SRAM macros of the new memory release (sixteen 64x256, four two-port 64x64 and four two-port 32x46).

![Routed block](runs/routed.png)

The design is **not signed off**. The first whole sign-off run (`signoff run signoff/rance_egr.toml`, both modes, SS, TT and FF) ran on route 1 of the current RTL, pictured above, and gave SIGNOFF FAIL: 21 checks pass (among them bench, coverage, mutants, equivalence, crossings, gate-level simulation, constraints and exceptions), and routing, DRC, LVS, slack, clocks, electrical and IR fail. Route 1 is unfinished: global routing left 6 tracks of overflow and was routed on with it allowed, and detailed routing stopped after two iterations with 14,457 violations, so its routing, DRC and LVS failures are those of the unfinished route. The run is recorded in runs/route_1.rst. A second pass from the floorplan (route 2, runs/route_2.rst), with the return pins spread, the FIFO macros stacked at the middle of the west edge, a stronger grid and the port clock gates aimed, reached global routing without overflow. A third pass (route 3, runs/route_3.rst) moved the clock pin to the middle of the south edge, places every pin from the pin order file and balances every clock gate and port leaf against the register tree: after its tree, hold repair converges with 4,562 hold buffers (route 2: 9,737, stalled), and no port register is outside the sign-off window at FF. A second repair on route 3's final global routes took setup at SS from -138.9 to +40.0 ps on global-route parasitics with no slew violation left. Its detailed route was stopped after three iterations with 22,175 violations. Clock tree 6, route 3's placement with the `HB` delay cells free for hold repair, reached global routing with setup at -2.5 ps at SS (one clock-gate enable), hold at +10.0 ps and 3,736 hold buffers, and its detailed route was stopped after three iterations with 20,120 violations; the shorts that stayed on M3 lay at the grid's stitching via stacks. Route 4 (runs/route_4.rst) ran from the floorplan with those stacks two cuts wide and the ring macro offset at 20 ps at FF: its global route had no overflow, setup at +24.8 ps at SS and one descriptor input register 10.2 ps short of hold at FF, and its detailed route ended iteration 1 with 16,236 violations (clock tree 6: 22,364), M3 shorts down from 5,241 to 1,664. Run again with the jemalloc allocator, which cut what the router holds after an iteration from 40 GB to under 5 GB, the same route went on to 3,024 violations after iteration 3 and 150 after iteration 14, nearly all of them in the middle of the south band, where each iteration then took 13 to 15 minutes, and was stopped. Route 5 (runs/route_5.rst) holds the bands below and above the macro stack to 70% of their sites in global placement: it met setup after placement (+22.4 ps), its tree put every port register inside the sign-off window at SS and FF with 2,680 hold buffers, and its global route ended with setup at +40.0 ps and hold at +10.0 ps at FF, with 2,945 hold cells (route 4: 4,535). Its detailed route reached 63,339 violations after iteration 0 (route 4: 63,672) and was stopped there; the counts that tell the two apart come from iteration 3 on. So no route after route 1 is finished or has had a sign-off run. The RTL is frozen at `21d97cc` (see RTL freeze below).

## Targets and results

| target | limit | measured | run | state |
|---|---|---|---|---|
| sustained issue rate, uniform random bank workload | at least 0.9 cells per cycle | 0.979 | bench `test=workload` | met |
| return beat to port bus, next in order | at most 7 cycles | 6, the worst over the twelve runs (`bench_max_return_latency`) | whole sign-off run, bench | met |
| one port at 200G, packets of 129 to 192 bytes | line rate (0.791 words per cycle at 129 bytes) | 0.901 to 0.992 words per cycle | bench `test=port_rate` | met |
| issue rate, maximum-length packets | stated, no limit | 0.805 | bench `test=max_length` | recorded |
| synthesized cells | about 50,000 placed, ceiling 100,000 | 93,024 synthesized (16,980 flops) | synthesis of the current RTL, `PREFETCH_DEPTH` = 4 (clock tree 3) | over the plan, under the ceiling |
| core clock 1.06 GHz at SS with OCV | worst slack 0 | -240.6 ps (TNS -15.21 ns, 505 endpoints) at SS and -23.8 ps at TT, met at FF (+109.8 ps), extracted from the unfinished route; -6.3 ps after the clock tree on placement parasitics; +40.0 ps on route 3's global-route parasitics after its second repair; -2.5 ps on clock tree 6's (one clock-gate enable, TNS -2.5 ps); +24.8 ps on route 4's; +40.0 ps on route 5's, which met setup after placement (+22.4 ps) | whole sign-off run on route 1; clock tree 4; route 3, second repair; clock tree 6, routes 4 and 5, global route | open |
| fabric clock 250 MHz, scan shift 100 MHz | slack 0 | setup met in both (`hclk` +1.19 ns at SS); hold in the shift mode as in the functional one | whole sign-off run on route 1 | setup met, hold open |
| hold 8 ps uncertainty at SS and FF | slack 0 | -28.3 ps at SS (1,216 endpoints), -33.1 ps at TT, -43.5 ps at FF (951 endpoints), without the repair after global routing. Route 3 after its second global-route repair: +5.4 ps at FF on global-route parasitics, 5,876 hold buffers; clock tree 6: +10.0 ps at SS and FF, 3,736 hold buffers; route 4: +15.3 ps at SS, -10.2 ps at FF on one descriptor input register (RSZ-0064), 4,535 hold buffers; route 5: +18.5 ps at SS, +10.0 ps at FF, 2,945 hold buffers | whole sign-off run on route 1; route 3, second repair; clock tree 6, routes 4 and 5, global route | open |
| slew and capacitance | Liberty's and the SDC's limits | 935 pins over 320 ps of slew at SS, 2 over capacitance; none on route 3's global routes after the second repair | whole sign-off run on route 1; route 3, second repair | open |
| outline about 4:1 from 52% utilization | fixed at RTL freeze | core 580.392 x 130.140 um (75,532 um2), die 582.552 x 132.300 um (77,072 um2), 4.4:1 | floorplan of the frozen netlist | frozen |
| global route | no overflow | 0 after 14 extra iterations (route 5), 10 (route 4), 15 (clock tree 6), 17 (route 3); route 1 had 6 tracks in 6 gcells | route 5; route 4; clock tree 6; route 3 | met in routes 2 to 5 and clock trees 6 to 8 |
| detailed route | no violation | route 4: 150 violations after 15 iterations, stopped, nearly all in the middle of the south band (16,236 after two, 3,024 after four); route 5, with the bands held to 70% at placement, was stopped after iteration 0 (63,339, route 4: 63,672); clock tree 6: 20,120 after three (22,364 after two, 5,241 M3 shorts at the four-cut stitching stacks); route 1: 14,457 after two | route 4, detailed route with jemalloc; route 5; clock tree 6; route 1 | open |
| clock skew | | 101.8 ps at SS, 66.9 ps at FF (late arrivals); mean register clock 583.9 ps at SS, 338.2 ps at FF | route 3 after the tree, placement parasitics | recorded |
| port registers near the mean register clock | 5% of the period (47.15 ps) at every corner | 164 of 2,497 beyond it at SS, worst +57.4 ps (a return input register of channel 1); 17 at TT, 14 at FF. After the tree on placement parasitics: route 3 53 at SS, 0 at FF; clock tree 6 13 and 0; route 4 22 and 1; route 5 0 and 0 | whole sign-off run on route 1; route 3; clock tree 6; route 4; route 5 | open |
| static IR drop | 3% per rail | 6.04% on VDD and 5.86% on VSS at the workload's 214.3 mW, at the descriptor FIFO macros | whole sign-off run on route 1 | open |
| SLVT share | at most 28% of cells | 3.6% (3,983 of 112,047 logic cells) | `make slvt-share` on route 1 | met |
| signals M1 to M7, power M8 and M9 | | signals M2 to M7; grid straps on M8 and M9, with sparse M7 stitching straps as part of the rail connection (specification, Power) | flow settings, floorplan check | set |
| no withdrawn macro shape | | none in the netlist; the set-up rejects one | `tests/test_macro_kit.sh` | met |
| coverage | 90% of lines and branches | 100% and 100% | sign-off `coverage` | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off `mutants` | met |

Figures from the runs are recorded in [runs/](runs/README.md), with a record of each run. The bench figures come from the sign-off bench check of the twelve runs.

## RTL freeze

The RTL is frozen at commit `21d97cc`, the RTL of route 1 and of the first whole sign-off run. From here on an RTL change needs a reason from a sign-off report, a review or a failing test, and its commit names it. The outline that 52% starting utilization of that netlist gave is fixed with it:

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
- the unit testbenches (`make unit`) and the four-state check after reset (`make fourstate`)
- the flow through global placement (`make place`), the check of the netlist for withdrawn shapes, the placed-database checks (unconstrained endpoints, unmatched constraints, legal macros, supplies), the floorplan and scan target check, and the self-tests of those checks on bad inputs
- `signoff run --early` on the placed database

Other targets: `make synth`, `make floorplan`, `make place`, `make model` (Murphi models), `make unit`, `make power-sources` (bump feed points of the grid for the IR analysis).

## Back end

The back end takes the placed database through scan stitching, the clock tree, timing repair at SS and FF, routing and the final GDS. Its settings are in `flow/backend.mk`, ordered by stage, and its hooks are in `flow/`.

| target | what it builds |
|---|---|
| `make cts` | scan chains stitched by location, detailed placement, clock tree, scan chains ordered again by clock leaf, timing repair at both corners, `4_cts.odb` |
| `make route` | global route (stops on any overflow, M6 and M4 given more tracks) with a second repair on its final routes, detailed route to the router's end with the database saved after each iteration, the ECO stage on extracted parasitics (`flow/eco.tcl`), fill cells, `5_route.odb` |
| `make route-resume` | goes on with a detailed route that ended before the router did (a session's end), from the database that the router saved after its last iteration (`flow/route_detail_hook.tcl`, `flow/route_resume.tcl`); `make route` then finishes the step |
| `make final` (or `make gds`) | `6_final.odb`, `6_final.gds` and the final reports |
| `make handoff` | the hand-off set in `build/handoff/` from the existing `6_final.odb` and `6_final.gds`, without running the flow: GDS, LEF abstract, Liberty, SPEF and the SDC of both modes at SS and FF, netlist, pin order, set-up script, limits and a manifest (see the integration notes) |
| `make handoff-trial` | reads the hand-off set as the next level would, the abstract and timing models in a top of their own and the netlist flat, at SS and FF |
| `make pin-order` | writes `flow/pin_order.csv`, from which the floorplan places every pin, from a database named by `PIN_ORDER_ODB` |
| `make signoff` | everything from the sources to GDS, then the sign-off run and the project checks below |
| `make scan-sim` | the scan shift simulation of a netlist through all 16 chains |

The clock enters at the middle of the south edge. The tree is built for the registers alone, with each clock gate given an LVT `ICGx2`, a register that the tree builder left more than 40 um from its driver moves to the nearest leaf of its own tree, and the free leaves of the control column at the west end are then hung on a spine of their own in the column, at most 12 leaves to a spine buffer. Each macro then gets a clock buffer of its own, fed from the tree net that gives the mean register arrival (cell-table and FIFO macros) or arrives the specification's offset (20 ps at FF) ahead of it (ring macros). Every clock gate, every leaf buffer that clocks port registers, and the spine are then moved through a buffer of its own to the tree net that brings its registers nearest their aim: the mean register clock, 30 ps ahead of it for input port registers and 10 ps after it for output port registers, with the error taken as the mean of the errors at SS and at FF scaled to SS (`flow/clock_balance.tcl`). The scan chains are ordered again by clock leaf, keeping their flops and ends. From the tree on, the `HB` delay cells are free for repair, while synthesis and placement keep them barred. Timing is repaired with the constraints read again, with scan enable left free so that the flow buffers it and repairs hold on the shift paths. After global routing, setup is repaired with a margin of 40 ps, and once more on the final global routes (`flow/route_post_hook.tcl`), because the step routes the nets that its repair changed again afterwards and long ones can land on M2 and M3. The clock report (`scripts/clock_report.tcl`, written to `4_cts_clock.rpt`) gives the insertion, skew, clock pin slew, ring macro offset, port register spread and hold buffer count at SS and FF.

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

The misses of the last sign-off run (route 1) are listed in `signoff/pending` with their figures, keyed by the check and item that they cover. The causes and the work on them:

- Routing is unfinished. Route 1 of the frozen RTL was routed on from 6 tracks of global-route overflow, by a short script of the run rather than the committed flow, which stops there. Two detailed-routing iterations left 14,457 violations (46.0 GB peak at 12 threads), most of them in the south band under return channel pins packed 2 tracks apart. The sign-off routing, DRC (17 rules) and LVS (709 shorts) failures are those of this route. Route 3 (77,621, 24,855 and 22,175 violations after iterations 0 to 2) and clock tree 6 (73,488, 22,364 and 20,120, runs/route_3.rst) were both stopped unfinished; in both about 5,000 shorts on M3 stayed from one iteration to the next. Checked again in one strip of clock tree 6's route, every M3 violation between a signal and the grid lies within 0.15 um of an M7 stitching strap: the grid stitched each M2 rail to each strap with four cuts side by side, whose 0.27 um pads on M3 to M6 blocked about 8 M3 tracks under each strap. The floorplan now gives those stacks two cuts (`flow/pdn.tcl`), which raised OpenROAD's own IR figure on clock tree 6's placement from 1.14% to 1.34% (one cut: 1.72%) and has not yet been measured by sign-off. Route 4 (runs/route_4.rst), placed and routed with them, ended its detailed route's iteration 1 with 16,236 violations and 1,664 M3 shorts (clock tree 6: 22,364 and 5,241). Run again with the jemalloc allocator, route 4's detailed route came down to 3,024 violations after iteration 3 and 150 after iteration 14, and what was left gathered in the south band at x = 260 to 280 um, among port 0's arrival bits and the buffer trees of the tag decode, the densest bin of its placement (66%). Iterations there took 13 to 18 minutes on about one thread, and the route was stopped unfinished. Route 5 holds both bands to 70% of their sites in global placement, which brought that bin to 34%, and is the database to route next: its global route has no overflow and meets setup and hold with their margins. The router saves its database after each iteration, and `make route-resume` goes on from the last one, but two trials of it (clock tree 6, and route 4's iteration 12 at 3 threads, ended by the kernel for memory) did not show whether the router keeps the saved routes, so a route still has to run within one session. `make route` runs the router with the jemalloc allocator, with which it held under 5 GB between iterations in place of 40 GB, while its workers still peak at about 40 GB (40.7 GB at 10 threads for route 4, 40.1 GB at 8 for route 5), so nothing large can run beside it.
- Setup at SS is -240.6 ps in route 1 on the broadcast from the return input registers to the farthest ring macros: 957 ps of data path on small buffers that no repair saw on global-route parasitics (-148.9 ps there). The flow now repairs after global routing with a margin of 40 ps. In route 3 (its first tree) that repair reached its margin, but the hold buffers added after it brought the same path back to -80.1 ps on global-route parasitics, through a `BUFx2` of 355 ps that placement left on the long branch, while the read side of the same macros keeps 584.5 ps. The broadcast needs planned repeaters. On clock tree 6's global routes (placement estimates, `scripts/ring_slack_report.tcl`) the ring macros' read side keeps at least 429.2 ps at SS and the write side at least 52.4 ps, so the ring macro offset comes down from 35 ps at FF to 20 ps, as far as write hold at FF (37.0 ps at 35 ps) allows without hold buffers on the ring inputs.
- Hold misses by up to -43.5 ps at FF in route 1, and 935 pins are over the slew limit, without the repair after global routing. In route 3 the hold repair after the tree converges (+4.8 ps at FF, 4,562 hold buffers); after global routing it converged too (+2.7 ps at FF on global-route parasitics, 5,855 hold buffers in all). Setup after the stock global-route step was -138.9 ps at SS on the committed tree, on a path between two branches whose clocks lie 115 ps apart, through a placement buffer on a long net that the step had routed again on M2 and M3; the second repair on the final routes brought it to +40.0 ps (runs/route_3.rst). How much of that survives extraction is not known until a route finishes. About two thirds of the hold buffers sit on input ports, whose budget counts from a reference register that shares no clock path with them. With the `HB` delay cells free, route 3's tree needs 2,709 hold cells in place of 4,562, and half as many in the lowest 10 um of the core (clock tree 6); that tree has not been routed.
- Port registers: 164 of 2,497 lie beyond 47.15 ps of their mean at SS in route 1. After route 3's tree, 53 at SS and none at FF, and 13 at SS (return input registers of channel 3) with the `HB` delay cells free (see runs/route_3.rst). Route 4's tree, on a new placement, left 22 at SS and 1 at FF, a skew of 127.2 ps at SS and two registers 97 um from their clock drivers (clock pin slew up to 97.8 ps at SS). The post-tree hook now moves such registers to the nearest leaf of their own tree, the control column's spine has at most 12 leaves to a buffer, and the branch balance takes the mean of the SS and FF errors. With them, route 5's tree left no port register outside the window at SS or FF, with a worst clock pin slew of 36.7 ps at SS and 2,680 hold buffers (runs/route_5.rst). The skew stays at 127 to 139 ps at SS, set by level-6 buffers of the register tree that stand in a channel 70 um from their leaves in the south band; they clock no port register, so the balance leaves them.
- The static IR drop at the workload's power is 6.04% on VDD and 5.86% on VSS in route 1, at the descriptor FIFO macros. The grid of routes 2 and 3 gave 2.86% in OpenROAD's own analysis on route 1's placement, close to the limit, and sign-off has not measured it.
- The ring macro clocks lay 38.6 to 85.2 ps ahead of the register mean at SS after route 3's tree (21.4 to 46.3 ps at FF). With the offset at 20 ps, route 4's lie 13.7 to 69.4 ps ahead at SS and 7.6 to 36.5 ps at FF, within the allowed 0 to 80 ps at SS.
- The ECO stage (`flow/eco.tcl`, run by the fill step before fill cells) extracts the routed database, gives a clock gate whose enable misses setup its SLVT cell (the repair may not change clock gates), repairs slew, capacitance, setup and hold with margins of 10 ps, legalizes only the changed cells, routes their nets again and extracts once more; cells that only change threshold voltage keep their place and wires. The one setup miss of clock tree 6's global routes, -2.5 ps at return channel 3's gate enable, is such a case (runs/route_3.rst). It has run only on route 1's database, up to its incremental global route, which did not end on route 1's overflowed guides (runs/route_3.rst). It has not yet completed on any database. While repair runs, the nets that it changes carry no extracted parasitics (EST-0027), so its own end figures are optimistic until the second extraction.
- The only hand-off set built so far comes from route 1's final database, whose pins predate the pin order file, because no later route has finished. The design is not signed off, and release 1.0 waits for a whole `make signoff` run.
- The timing models of the hand-off set are up to 53 ps optimistic against flat timing, because a model keeps one table per arc and can't hold the early and late clocks of the OCV derates (runs/handoff_trial.rst). The integration notes ask for flat sign-off of the port paths.
- The issue rate for maximum-length packets is 0.805, because sequence numbers are allocated in packet order.
- With weights of 255, 255, 1 and 1, the two weight-1 ports can wait about 300 cycles between reads (seen in a cycle model of the arbiter, not in the bench).
- One mutant survives, an inverted clock on one word entry, which loads the entry's word half a cycle early. A word entry is loaded only while it is not valid (a bypass load needs the other entry occupied and room, and a ring read is never a bypass in the same cycle), so the output stage never selects an entry in the cycle it is loaded. `make proof-word-entry` proves this by k-induction (SymbiYosys, depth 4) on the unchanged retire unit for all four ports with `scan_en` at 0: an entry whose clock gate is open is never valid, and the output stage takes no word from it in that cycle. The target then checks that a copy whose gate also opens for the other entry's bypass load fails the proof. The clock gate cell passes the clock straight through in the proof, since only the word data hangs on it. The proof runs outside `make ci`. The twelve bench runs gave the same port outputs in every cycle with the mutant applied, but that trace comparison is not part of the repository. Scan shift with the mutant was not simulated.
