# Rance-EGR

Rance-EGR is the egress cell read and reorder engine of a 51.2 Tb/s shared-buffer switch. It takes packet descriptors for four 200G egress ports, walks each packet's cell list, issues one 128-byte cell read per cycle to eight buffer banks, puts the returning beats back in order in a reorder ring per port and sends each packet on a 256-bit port bus. The block is one flat level, `rance_egr`, in ASAP7 at 1.06 GHz, with 24 SRAM macros of the new memory release (sixteen 64x256, four two-port 64x64 and four two-port 32x46).

![Placed block](runs/placed.png)

The design is **not signed off**. It has been taken through global placement on its designed floorplan, and the function checks of the sign-off command pass. Routing, the clock tree, scan stitching and the full sign-off run are the next work.

## Targets and results

| target | limit | measured | run | state |
|---|---|---|---|---|
| sustained issue rate, uniform random bank workload | at least 0.9 cells per cycle | 0.984 | bench `test=workload` | met |
| return beat to port bus, next in order | at most 7 cycles | 6 (3 for a single beat) | worst over all ten bench runs | met |
| issue rate, maximum-length packets | stated, no limit | 0.805 | bench `test=max_length` | recorded |
| synthesized cells | about 50,000 placed, ceiling 100,000 | 72,044 synthesized (14,074 flops) | first synthesis, `PREFETCH_DEPTH` = 4 | over the plan, under the ceiling |
| core clock 1.06 GHz at SS with OCV | worst slack 0 | -68.8 ps after placement resizing, TNS -10.4 ns | placement 3 | open |
| fabric clock 250 MHz, scan shift 100 MHz | slack 0 | not run | | open |
| hold 8 ps uncertainty at SS and FF | slack 0 | not run | | open |
| outline about 4:1 from 52% utilization | fixed at RTL freeze | core 537.4 x 130.1 um (69,937 um2), die 539.6 x 132.3 um, 4.1:1 | floorplan from the first synthesis | set, not frozen |
| static IR drop | 3% per rail | not run | | open |
| SLVT share | at most 28% of cells | 3.7% of logic cells | first synthesis | met so far |
| signals M1 to M7, power M8 and M9 | | M2 to M7 set, grid on M8 and M9 | flow settings | set |
| no withdrawn macro shape | | none in the netlist; the set-up rejects one | `tests/test_macro_kit.sh` | met |
| mutants | 26 of 30, 14 of 20 | bar passed, 3 survivors that no legal input reaches | sign-off `mutants` | met |

Figures from the runs are recorded in [runs/](runs/README.md), with a record of each run. The bench figures come from the sign-off bench check of the ten runs.

## Building and testing

The tools needed are the installed sign-off command `signoff` (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13 and Python 3. Murphi models need `rumur` (Debian package) and run outside the test command.

The test command is `make ci` (`.ci/run` calls it). It runs:

- `signoff run signoff/rance_egr.toml --only lock,design,bench,mutants`
- the unit testbenches (`make unit`) and the four-state check after reset (`make fourstate`)
- the flow through global placement (`make place`), the check of the netlist for withdrawn shapes, the placed-database checks (unconstrained endpoints, unmatched constraints, legal macros, supplies), the floorplan and scan target check, and the self-tests of those checks on bad inputs
- `signoff run --early` on the placed database

Other targets: `make synth`, `make floorplan`, `make place`, `make model` (Murphi models), `make unit`.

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

The open items are listed in `signoff/pending` with their figures:

- Setup slack after placement is -68.8 ps at the slow corner. The slot free in the retire unit is the worst path.
- Global routing on the 537 um core is congested over the middle ring stacks (18,759 horizontal overflows after three congestion iterations), where return data crosses the macros on M6.
- The power grid keeps M8, and M5 to reach it, in the macro grids only, because the grid generator stops with M8 in the core grid. No IR analysis has been run.
- The clock tree, scan stitching, routing, GDS and the whole sign-off run have not been done, so there is no `make signoff` target yet.
- The weighted round-robin does not hold a port whose weight is larger than the other three together to half of the reads (weights 1,7,1,1 left port 3 with no reads).
- Single-word cells that have to come back from the ring leave at one per three cycles.
- The issue rate for maximum-length packets is 0.805, because sequence numbers are allocated in packet order.
