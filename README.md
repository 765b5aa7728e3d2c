# Opossum-L2TLB

Opossum-L2TLB is the second-level TLB of a secure client core. It answers an
instruction and a data lookup port from 4,096 entries in two banks of eight
ways, keeps speculative walker answers in a fill buffer until the ROB retires
them, and isolates four security domains by way masks and a keyed set hash.
It is implemented flat on ASAP7 at 1.15 GHz with 16 fakeram_256x128 and 2
fakeram_256x64 macros. The RTL is frozen at commit dfb5d8f, with a die of
470.88 x 117.72 um (55,432 um2). The whole sign-off of run h4 (flow of
commit e106aa7) ends in **SIGNOFF PASS**, with
setup met by 7.2 ps and hold by 1.2 ps, clk_core skew of 55.0 ps, a static
drop of 1.28% on each rail, and DRC, LVS, equivalence, the bench, coverage
and mutants passing. The rule report that goes with the hand-off is not
clean: 17 clock trunk wires lie below M6 on 3 of 469 trunk nets, an item
that three attempts have missed (signoff/pending). The block is therefore
not signed off in full: the requirements ask for both.

**Release 1.0** is the flow of commit e106aa7 with the records that follow
it, up to the commit whose README first names this release. `make signoff`
builds it and the views of section Use come from `make handoff`.

![Routed block of run h4: cells by unit (green bank 0, yellow bank 1, cyan fill buffer, magenta sweep engine, orange configuration and AXI4-Lite, blue ports and response), macros hatched, M9 straps grey, clock trunk red](runs/layout.png)

## Targets and results

Each figure names the commit and the run that produced it. Runs are recorded
in [runs/](runs/), with the table of runs in `runs/runs.csv`. Run h4 is the
flow of commit e106aa7, which is the flow at HEAD: the power grid of
runs/power_grid.rst, and the clock tree, trunk layers and ECO stage of
runs/clock_layers.rst. Its whole sign-off is recorded in
runs/signoff_h4.rst and runs/signoff.csv.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Setup, SS, 5% OCV, extracted | no negative slack at 869.565 ps | whole sign-off of h4: 7.2 ps in func mode at SS, met at every corner in both modes; flow 1.4 ps | e106aa7, h4 | met |
| Setup after detailed placement, SS, ideal clocks | within 5% of the period (-43 ps) | -39.1 ps, TNS -1.6 ns | e736a42, y8 | met |
| Hold, all corners | no negative slack | whole sign-off of h4: 1.2 ps at FF, 21.1 ps at SS; flow 21.1 ps SS, 10.1 ps FF | e106aa7, h4 | met |
| Instances | about 85,000 | 72,654 synthesized (sign-off of h4); 85,455 placed cells without taps; 105,294 after routing | e106aa7, h4 | met at placement |
| Starting utilization and outline | 62%, 4:1 | 62.0%, core 468.18 x 115.02 um, die 470.88 x 117.72 um, frozen | dfb5d8f, floorplan stage | met, frozen |
| Fill buffer center density | at most 70% padded | 0.666 in the worst 20 um bin | e736a42, y8 | met |
| SLVT share | at most 25% | 17.1% after routing | e106aa7, h4 | met |
| Lookups per 1000 cycles | at least 1980 | 2000 | dfb5d8f RTL, sign-off h4 | met |
| Hit latency | at most 6 cycles | 6 | dfb5d8f RTL, sign-off h4 | met |
| Sweep of 512 sets | at most 600 cycles | 522 | dfb5d8f RTL, sign-off h4 | met |
| Replacement records dropped | stated, no limit | 57.8%, lost updates (doc/spec.rst, section 15) | dfb5d8f RTL, sign-off h4 | recorded |
| Equivalence and RTL match of the final netlist | proved | equiv and rtl pass in the sign-off of h4; `make equivalence` passes on h4 | e106aa7, h4 | met |
| Bench coverage | 90% lines and branches | coverage passes | sign-off h4 | met |
| Mutants caught | 26 of 30, 14 of 20 in control | mutants pass; the survivors are listed in the sign-off log | sign-off h4 | met |
| Clock insertion and skew | 380 ps, 60 ps | clk_core 385.5 ps, skew 55.0 ps SS and 37.8 ps FF; clk_axi 379.5 ps, 5.2 ps SS | e106aa7, h4 | met |
| Clock slew and port skew | 60 ps at TT; port registers within 5% of the period | sign-off of h4: clock slew 34.8 ps at TT; port registers within 29.0 ps of the mean against 43.5 ps; latency 389.4 ps, skew 54.7 ps on its own measure | e106aa7, sign-off h4 | met |
| Detailed routing | no marker, no open | 0 markers, 0 unrouted nets, 0 wiring faults; sign-off routing passes | e106aa7, h4 | met |
| DRC, LVS, grid | clean, in one piece | all pass in the whole sign-off of h4 | e106aa7, h4 | met |
| Slew, capacitance, port buffers | Liberty's limits; a buffer at each switching port | electrical passes in the sign-off of h4; the repair stage stops the flow on a port without a buffer | e106aa7, h4 | met |
| Static IR drop | 2% per rail | VDD 1.28%, VSS 1.28% (8.1 and 8.0 mV, worst at (461.2, 43.3) um); drop map in runs/drop_map_h4.png | e106aa7, sign-off h4 | met |
| Rule report (clock trunk, leaf layers, reserved tracks, supply layers, padding) | clean | 17 trunk wires below M6 on 3 of 469 trunk nets (3,232 on 134 in g6); no leaf wire above M5; no signal or supply shape on a reserved M6 or M7 track; padding passes | e106aa7, h4 | trunk open |
| Scan shift | every chain flushes | 8 of 8 chains on the final netlist | e106aa7, h4 | met |
| Four-state check | no control output unknown after reset | passes on the RTL and on the final netlist of h4 | e106aa7, h4 | met |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS on h4: 28 checks passed, none failed; frozen, antenna, rebuilt, levels, faults and record not applicable (runs/signoff_h4.rst) | e106aa7, h4 | met |

Open items with their figures and attempts stand in `signoff/pending`.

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
| `runs/readback/readback.sh HANDOFF_DIR OUT_DIR` | the hand-off views read back in KLayout and OpenSTA, as figures (runs/handoff_readback.rst) |
| `make picture`, `make drop-map IR_DIR=...` | the layout picture and the drop map of a sign-off |

`build/` may be a link to a cache folder. Every stage reruns when the content of
its inputs changes.
