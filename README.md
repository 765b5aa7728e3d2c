# Opossum-L2TLB

Opossum-L2TLB is the second-level TLB of a secure client core. It answers an
instruction and a data lookup port from 4,096 entries in two banks of eight
ways, keeps speculative walker answers in a fill buffer until the ROB retires
them, and isolates four security domains by way masks and a keyed set hash.
It is implemented flat on ASAP7 at 1.15 GHz with 16 fakeram_256x128 and 2
fakeram_256x64 macros. The RTL is frozen at commit dfb5d8f, with a die of
470.88 x 117.72 um (55,432 um2). The block is **not signed off**: it is
routed to a GDS with no router marker, and DRC passes, but setup at SS, the
clock skew, the drop on VDD and several electrical items are open. The
two latest recorded layouts left rows of one way channel cut off from the
supply grid; the flow now thins rail stacks in the north strip only, and
its floorplan passes the grid check (see the table).

![Placed block of run final_72cf6bc, way channels fenced](runs/layout.png)

## Targets and results

Each figure names the commit and the run that produced it. Runs are recorded
in [runs/](runs/), with the table of runs in `runs/runs.csv`. Run
final_72cf6bc is the flow of commit 72cf6bc, and run ci_e894745 the flow of
CI at e894745, which adds the scan output buffers and slew repair on the
scan enable. Later commits change no layout step.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Setup, SS, 5% OCV, extracted | no negative slack at 869.565 ps | -85.4 ps, TNS -28.1 ns (flow's own timing); -77.6 ps in final_72cf6bc; the whole sign-off of run route_h read -145.0 ps | e894745, ci_e894745; 72cf6bc, final_72cf6bc; route_h | open |
| Setup after detailed placement, SS, ideal clocks | within 5% of the period (-43 ps) | -113.3 ps, TNS -32.7 ns; -7.3 ps at ad82b74 | 72cf6bc, final_72cf6bc | open |
| Hold, all corners | no negative slack | 14.3 ps SS, 4.4 ps FF in the flow; sign-off of route_h found -10.4 ps at FF and -42.7 ps in shift mode | e894745, ci_e894745; route_h | open |
| Instances | about 85,000 | 72,672 synthesized, 85,999 placed without taps, 105,124 after routing with taps | 72cf6bc, final_72cf6bc | met at placement |
| Starting utilization and outline | 62%, 4:1 | 62.0%, core 468.18 x 115.02 um, die 470.88 x 117.72 um, frozen | dfb5d8f, floorplan stage | met, frozen |
| Fill buffer center density | at most 70% padded | 0.649 in the worst 20 um bin | e894745, ci_e894745 | met |
| SLVT share | at most 25% | 14.8% after routing | e894745, ci_e894745 | met |
| Lookups per 1000 cycles | at least 1980 | 2000 | dfb5d8f RTL, sign-off route_h | met |
| Hit latency | at most 6 cycles | 6 | dfb5d8f RTL, sign-off route_h | met |
| Sweep of 512 sets | at most 600 cycles | 522 | dfb5d8f RTL, sign-off route_h | met |
| Replacement records dropped | stated, no limit | 57.8% | dfb5d8f RTL, sign-off route_h | recorded |
| Equivalence and RTL match of the final netlist | proved | equiv and rtl pass | route_h | met |
| Bench coverage | 90% lines and branches | coverage passes | route_h | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 in control | abcdd2d, run signoff mut (bench with the duplicate-install case) | met |
| Clock insertion and skew | 380 ps, 60 ps | clk_core 399.0 ps, skew 120.1 ps SS and 95.0 ps FF; clk_axi 388.1 ps, 4.3 ps | e894745, ci_e894745 | skew open |
| Clock slew | 60 ps at sign-off | 123.4 ps at TT on 29 of 12,947 pins | route_h | open |
| Detailed routing | no marker, no open | 0 markers, 0 unrouted nets, 0 wiring faults; sign-off routing passes | e894745, ci_e894745; route_h | met |
| DRC, LVS, grid | clean, in one piece | route_h: all pass; final_72cf6bc: DRC passes, grid and LVS fail on 1,172 cut-off supply pins per net from thinned rail stacks; with every rail stack kept (run m) the route ended at 344 markers; the current flow's floorplan passes the grid check, its routed layout not checked | route_h; 72cf6bc, final_72cf6bc; 7888432, m | open |
| Static IR drop | 2% per rail | VDD 2.34%, VSS within | route_h | open |
| Rule report (clock trunk, reserved tracks, padding) | clean | trunk wires below M6 on 193 of 634 trunk nets; leaf layers, reserved tracks and padding pass | e894745, ci_e894745 | open |
| Scan shift | every chain flushes | 8 of 8 chains on the final netlist | e894745, ci_e894745 | met |
| Four-state check | no control output unknown after reset | passes on the RTL and the final netlist | e894745, ci_e894745 | met |
| Whole sign-off | SIGNOFF PASS | route_h: SIGNOFF FAIL (slack, clocks, electrical, ir, structure, record); final_72cf6bc: SIGNOFF FAIL (grid, ir, lvs, slack, clocks, electrical; setup -66.8 ps at SS), recorded in runs/signoff.csv | route_h; 72cf6bc, final_72cf6bc | open |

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

`build/` may be a link to a cache folder. Every stage reruns when the content of
its inputs changes.
