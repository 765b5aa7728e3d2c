# Opossum-L2TLB

Opossum-L2TLB is the second-level TLB of a secure client core. It answers an
instruction and a data lookup port from 4,096 entries in two banks of eight
ways, keeps speculative walker answers in a fill buffer until the ROB retires
them, and isolates four security domains by way masks and a keyed set hash.
It is implemented flat on ASAP7 at 1.15 GHz with 16 fakeram_256x128 and 2
fakeram_256x64 macros. The RTL is frozen at commit dfb5d8f, with a die of
470.88 x 117.72 um (55,432 um2). The block is **not signed off**. On the
routed layout of commit aceca81 (run g6) the whole sign-off passes the
static drop (1.28% on each rail), DRC, LVS, the grid, routing, the port
buffers, equivalence, the bench, coverage and mutants. Open are setup in
func mode at SS (-19.6 ps on 83 endpoints), the clk_core skew (94.1 ps at
SS), clock trunk wires below M6 and five clock wiring loops. Run z, on the
grid before, met setup but dropped 3.3% on each rail.

![Routed block of run g6: cells by unit (green bank 0, yellow bank 1, cyan fill buffer, magenta sweep engine, orange configuration and AXI4-Lite, blue ports and response), macros hatched, M9 straps grey, clock trunk red](runs/layout.png)

## Targets and results

Each figure names the commit and the run that produced it. Runs are recorded
in [runs/](runs/), with the table of runs in `runs/runs.csv`. Run g6 is the
flow of commit aceca81, which is the flow at HEAD, with the power grid of
runs/power_grid.rst and the clock tree of runs/cts_skew.rst. Run z is the
flow of commit 9759373 on the grid before, and run y8 that of e736a42. The
whole sign-off of run g6 is recorded in runs/signoff.csv.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Setup, SS, 5% OCV, extracted | no negative slack at 869.565 ps | whole sign-off of g6: -19.6 ps in func mode at SS on 83 endpoints (0.45 ns), met at FF and in shift mode; flow -21.2 ps, TNS -1.0 ns; sign-off of z met in both modes | aceca81, g6; 9759373, z | open |
| Setup after detailed placement, SS, ideal clocks | within 5% of the period (-43 ps) | -39.1 ps, TNS -1.6 ns; -221.9 ps before the sweep region | e736a42, y8; dfc5e08, x | met |
| Hold, all corners | no negative slack | whole sign-off of g6: met in both modes; 20.9 ps SS, 10.0 ps FF in the flow | aceca81, g6 | met |
| Instances | about 85,000 | 72,672 synthesized; 103,614 after routing in g6 (85,483 placed without taps in z) | aceca81, g6; 9759373, z | met at placement |
| Starting utilization and outline | 62%, 4:1 | 62.0%, core 468.18 x 115.02 um, die 470.88 x 117.72 um, frozen | dfb5d8f, floorplan stage | met, frozen |
| Fill buffer center density | at most 70% padded | 0.666 in the worst 20 um bin | e736a42, y8 | met |
| SLVT share | at most 25% | 13.0% after routing | aceca81, g6 | met |
| Lookups per 1000 cycles | at least 1980 | 2000 | dfb5d8f RTL, sign-off y8 | met |
| Hit latency | at most 6 cycles | 6 | dfb5d8f RTL, sign-off y8 | met |
| Sweep of 512 sets | at most 600 cycles | 522 | dfb5d8f RTL, sign-off y8 | met |
| Replacement records dropped | stated, no limit | 57.8% | dfb5d8f RTL, sign-off y8 | recorded |
| Equivalence and RTL match of the final netlist | proved | equiv and rtl pass in the sign-off of g6; the CI proof passes on g6 | aceca81, g6 | met |
| Bench coverage | 90% lines and branches | coverage passes | sign-off g6 | met |
| Mutants caught | 26 of 30, 14 of 20 in control | mutants pass; four survivors listed (key bit 55 of domain 2, walk queue, sweep domain and pair registers) | sign-off g6 | met |
| Clock insertion and skew | 380 ps, 60 ps | clk_core 383.0 ps, skew 94.1 ps SS and 77.6 ps FF; clk_axi 388.0 ps, 5.4 ps; 57.6 ps SS and 45.9 ps FF in run ck on the grid before | aceca81, g6; f3eecec, ck | skew open |
| Clock slew and port skew | 60 ps at TT; port registers within 5% of the period | g6: the sign-off's clock check had not ended when this was written; z: 79.3 ps at TT on 53 of 12,948 pins, one port register 48.1 ps from the mean against 43.5 ps (57.6 ps skew and 39.2 ps TT slew in run ck, flow-side reading) | 9759373, sign-off z | open |
| Detailed routing | no marker, no open | 0 markers, 0 unrouted nets; 5 wiring loops on clock leaf nets after the repair stage; sign-off routing passes | aceca81, g6 | loops open |
| DRC, LVS, grid | clean, in one piece | all pass in the whole sign-off of g6 | aceca81, g6 | met |
| Slew, capacitance, port buffers | Liberty's limits; a buffer at each switching port | electrical passes in the sign-off of g6; the repair stage stops the flow on a port without a buffer (ptw_rsp_ppn[1] in run z) | aceca81, g6 | met |
| Static IR drop | 2% per rail | VDD 1.28%, VSS 1.28% (3.27% and 3.39% in z); drop map in runs/drop_map_g6.png | aceca81, sign-off g6 | met |
| Rule report (clock trunk, leaf layers, reserved tracks, supply layers, padding) | clean | trunk wires below M6 on 134 of 384 trunk nets; no leaf wire above M5; no signal or supply shape on a reserved M6 or M7 track (262 and 7 tracks cut in z); padding passes | aceca81, g6 | trunk open |
| Scan shift | every chain flushes | 8 of 8 chains on the final netlist | aceca81, g6 | met |
| Four-state check | no control output unknown after reset | passes on the final netlist of g6 | aceca81, g6 | met |
| Whole sign-off | SIGNOFF PASS | g6: 19 checks passed by the time of writing, among them drc, lvs, grid, routing, equiv, rtl, bench, coverage, mutants; ir and electrical met their limits and failed only on their pending rows, which are removed; slack failed (-19.6 ps, func SS); lock failed only because the locked limits gained the outline goal during the run, and passes alone; clocks, sdc, constrained and exceptions were still running | aceca81, g6 | open |

Open items with their figures stand in `signoff/pending`.

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification (`spec.rst`), port and register behaviour (`interface.rst`), review table, protocol models, verification plan |
| `rtl/` | SystemVerilog, one module per file; `design.json` lists the files |
| `model/` | reference model, SRAM models, Murphi models |
| `tb/` | self-checking testbench (twelve runs) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/`, `scripts/` | the project's own layout stages and checks |
| `tools/` | the tool layer: commands, synthesis script, versions ([tools/README.rst](tools/README.rst)) |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run records and the table of runs |
| `tests/cases/` | bad inputs that the project's own checks must reject |

## Use

The tools the project needs are the machine's `signoff` command, which is the
project's sign-off, and the tools listed in [tools/README.rst](tools/README.rst).

| Command | Result |
|---|---|
| `bash .ci/run` | the test command: installs what it uses and runs `make ci` |
| `make ci` | function checks of the sign-off, the flow to the GDS, early sign-off, equivalence, and the floorplan, clock, rule, route, scan shift and four-state checks with their bad cases |
| `make flow` | synthesis to the routed, filled database and the GDS under `build/l2tlb/` |
| `make model` | the Murphi protocol models (outside CI) |
| `signoff run signoff/l2tlb.toml` | the whole sign-off |
| `make signoff` | the flow, the whole sign-off and the project's own checks (clock, rules, route, floorplan, scan shift, four-state, equivalence) |
| `make handoff` | the hand-off views under `build/l2tlb/handoff/`: GDS, LEF abstract, Liberty at SS and FF, netlists, SPEF, SDC of each mode, rule report |
| `make picture`, `make drop-map IR_DIR=...` | the layout picture and the drop map of a sign-off |

`build/` may be a link to a cache folder. Every stage reruns when the content of
its inputs changes.
