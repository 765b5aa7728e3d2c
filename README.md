# Opossum-L2TLB

Opossum-L2TLB is the second-level TLB of a secure client core. It answers an
instruction and a data lookup port from 4,096 entries in two banks of eight
ways, keeps speculative walker answers in a fill buffer until the ROB retires
them, and isolates four security domains by way masks and a keyed set hash.
It is implemented flat on ASAP7 at 1.15 GHz with 16 fakeram_256x128 and 2
fakeram_256x64 macros. The block is **not signed off**: it is placed with
slack near zero and its clock tree is built, but detailed routing of the
current RTL, the whole sign-off run and the RTL freeze are still open (see
the table).

![Placed block, FILL_ENTRIES = 40](runs/layout.png)

## Targets and results

Each figure names the commit and the run that produced it. Runs are recorded
in [runs/](runs/), with the table of runs in `runs/runs.csv`.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Core clock, SS, 5% OCV | 869.565 ps | worst slack -7.3 ps, TNS -13 ps, ideal clocks, after detailed placement (target for placement: -43 ps) | ad82b74, ci_ad82b74 | near, not routed |
| Instances | about 85,000 | 70,553 synthesized, 85,303 placed (FILL_ENTRIES = 40) | ad82b74, ci_ad82b74 | met |
| Starting utilization | 62% | 62.0%, core 465.64 x 114.48 um, die 468.34 x 117.18 um | ad82b74, ci_ad82b74 | met, outline not frozen |
| Fill buffer center density | at most 70% padded | 0.695 in the worst 20 um bin | ad82b74, ci_ad82b74 | met, with 0.5% to spare |
| SLVT share | at most 25% | 13.9% at placement | ad82b74, ci_ad82b74 | met before the clock tree |
| Lookups per 1000 cycles | at least 1980 | 2000 | 3fcdade, bench `+test=workload` | met |
| Hit latency | at most 6 cycles | 6 | 3fcdade, bench `+test=workload` | met |
| Sweep of 512 sets | at most 600 cycles | 522 | 3fcdade, bench `+test=workload` | met |
| Replacement records dropped | stated, no limit | 57.8% | 3fcdade, bench `+test=workload` | recorded |
| Equivalence, placed netlist to RTL | proved | proved | ad82b74, ci_ad82b74 | met |
| Bench coverage | 90% lines and branches | passed (100% lines, 99.5% branches at 75b6fb5) | ad82b74, ci_ad82b74 | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 24 of 30, control bar passed | ad82b74, ci_ad82b74 | open (all modules) |
| Clock insertion and skew | 380 ps, 60 ps | 391.1 ps, 52.8 ps at SS on extracted wires, first netlist only; 381.9 ps mean at SS on estimates for the current RTL | d0ae7f0, route and cts_d0ae7f0 | open on the current RTL |
| Setup after the clock tree, SS | no negative slack | -14.7 ps; hold 17.5 ps SS, 10.0 ps FF | d0ae7f0, cts_d0ae7f0 | open |
| Setup after global routing, SS | no negative slack | -232.9 ps, overflow 2 tracks, 5% of the die over capacity | d0ae7f0, groute_d0ae7f0 | open |
| Detailed routing | no overflow, no DRC | stalled at 12 markers on a placement of the reworked RTL; 8 on the first netlist | d0ae7f0, route (section 7) | open |
| Static IR drop | 2% per rail | not measured | | open |
| DRC, LVS | clean | not run | | open |
| Rule report (clock trunk, reserved tracks, padding) | clean | first netlist: trunk dips below M6 fail, reserved tracks and padding pass | d0ae7f0, route | open |
| Whole sign-off | SIGNOFF PASS | not run | | open |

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
| `make ci` | function checks of the sign-off, flow, early sign-off, equivalence and floorplan checks |
| `make flow` | synthesis to detailed placement under `build/l2tlb/` |
| `make model` | the Murphi protocol models (outside CI) |
| `signoff run signoff/l2tlb.toml` | the whole sign-off |

`build/` may be a link to a cache folder. Every stage reruns when the content of
its inputs changes.
