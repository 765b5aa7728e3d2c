# Opossum-L2TLB

Opossum-L2TLB is the second-level TLB of a secure client core. It answers an
instruction and a data lookup port from 4,096 entries in two banks of eight
ways, keeps speculative walker answers in a fill buffer until the ROB retires
them, and isolates four security domains by way masks and a keyed set hash.
It is implemented flat on ASAP7 at 1.15 GHz with 16 fakeram_256x128 and 2
fakeram_256x64 macros. The RTL is frozen at commit dfb5d8f, with a die of
470.88 x 117.72 um (55,432 um2). The block is **not signed off**. On the routed layout of commit 9759373
(run z) the whole sign-off meets setup and hold in both modes at every
corner, and DRC, LVS, the grid, routing, equivalence and the bench pass.
Open are the drop on both rails, the clock skew and clock slew, one input
port without a buffer, and the flow's own timing, which reads 3.0 ps short
at SS.

![Placed block of run y8, way channels fenced and the sweep region north of bank 0](runs/layout.png)

## Targets and results

Each figure names the commit and the run that produced it. Runs are recorded
in [runs/](runs/), with the table of runs in `runs/runs.csv`. Run y8 is the
flow of commit e736a42, and run z the same layout through the repair stage
of commit 9759373, which is the flow at HEAD. Run p is the CI layout of
commit dfc5e08, before the sweep region.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Setup, SS, 5% OCV, extracted | no negative slack at 869.565 ps | whole sign-off of z: met in both modes at every corner; flow's own timing -3.0 ps, TNS -11.6 ps; sign-off of y8 -0.7 ps; -102.4 ps in run p | 9759373, z; e736a42, y8; dfc5e08, p | met at sign-off |
| Setup after detailed placement, SS, ideal clocks | within 5% of the period (-43 ps) | -39.1 ps, TNS -1.6 ns; -221.9 ps before the sweep region | e736a42, y8; dfc5e08, x | met |
| Hold, all corners | no negative slack | whole sign-off of z: met in both modes; 14.0 ps SS, 10.1 ps FF in the flow | 9759373, z | met |
| Instances | about 85,000 | 72,672 synthesized, 85,483 placed without taps, 108,049 after routing with taps | 9759373, z | met at placement |
| Starting utilization and outline | 62%, 4:1 | 62.0%, core 468.18 x 115.02 um, die 470.88 x 117.72 um, frozen | dfb5d8f, floorplan stage | met, frozen |
| Fill buffer center density | at most 70% padded | 0.666 in the worst 20 um bin | e736a42, y8 | met |
| SLVT share | at most 25% | 15.8% after routing | 9759373, z | met |
| Lookups per 1000 cycles | at least 1980 | 2000 | dfb5d8f RTL, sign-off y8 | met |
| Hit latency | at most 6 cycles | 6 | dfb5d8f RTL, sign-off y8 | met |
| Sweep of 512 sets | at most 600 cycles | 522 | dfb5d8f RTL, sign-off y8 | met |
| Replacement records dropped | stated, no limit | 57.8% | dfb5d8f RTL, sign-off y8 | recorded |
| Equivalence and RTL match of the final netlist | proved | equiv and rtl pass in sign-off; the CI proof passes on run z | e736a42, y8; 9759373, z | met |
| Bench coverage | 90% lines and branches | coverage passes | sign-off y8 | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 in control | abcdd2d, run signoff mut (bench with the duplicate-install case) | met |
| Clock insertion and skew | 380 ps, 60 ps | clk_core 372.1 ps, skew 97.4 ps SS and 82.8 ps FF; clk_axi 388.8 ps, 5.5 ps | 9759373, z | skew open |
| Clock slew and port skew | 60 ps at TT; port registers within 5% of the period | 79.3 ps at TT on 53 of 12,948 pins; one port register 48.1 ps from the mean against 43.5 ps | 9759373, sign-off z | open |
| Detailed routing | no marker, no open | 0 markers, 0 unrouted nets, 0 wiring faults after the repair stage; sign-off routing passes on y8 | 9759373, z; e736a42, y8 | met |
| DRC, LVS, grid | clean, in one piece | all pass in the whole sign-offs of y8 and p; final_72cf6bc, with rail stacks thinned all over, failed grid and LVS | e736a42, y8; dfc5e08, p | met |
| Slew, capacitance, port buffers | Liberty's limits; a buffer at each switching port | z: slew, capacitance and fanout pass, ptw_rsp_ppn[1] has no buffer; y8: 219 pins over the slew limit at SS, on the scan enable tree | 9759373, z; e736a42, y8 | open |
| Static IR drop | 2% per rail | VDD 3.27%, VSS 3.39% (4.39% and 2.94% in p; VDD 2.34% in route_h, which kept every rail stack) | e736a42, sign-off y8 | open |
| Rule report (clock trunk, leaf layers, reserved tracks, padding) | clean | trunk wires below M6 on 151 of 534 trunk nets; 12 leaf wires on M6 on 8 leaf nets; reserved tracks and padding pass | 9759373, z | open |
| Scan shift | every chain flushes | 8 of 8 chains on the final netlist | 9759373, z | met |
| Four-state check | no control output unknown after reset | passes on the RTL and the final netlist | 9759373, z | met |
| Whole sign-off | SIGNOFF PASS | z: SIGNOFF FAIL only on the stale pending row for slack (removed since); slack met in both modes; open ir, clocks (TT slew, one port register's skew), electrical (one port buffer); recorded in runs/signoff.csv | 9759373, z | open |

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
