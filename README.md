# Opossum-L2TLB

Opossum-L2TLB is the second-level TLB of a secure client core. It answers an
instruction and a data lookup port from 4,096 entries in two banks of eight
ways, keeps speculative walker answers in a fill buffer until the ROB retires
them, and isolates four security domains by way masks and a keyed set hash. It
is implemented flat on ASAP7 at 1.15 GHz with 16 fakeram_256x128 and 2
fakeram_256x64 macros, on a die of 470.88 x 117.72 um (55,432 um2).

**Release 1.2** is the released design. It is release 1.1's layout with the
set hash changed by a functional ECO, so that every bit of a domain's key
changes which pages share a set (doc/spec.rst, section 5.3). `make signoff`
in a clean clone of commit 02e4dee (run r13) rebuilds 1.1's database,
applies the ECO and ends in **SIGNOFF PASS**, with the [frozen] table
passing, setup met by 7.3 ps and hold by 8.5 ps, clk_core skew of 53.5 ps,
a static drop of 1.28% on each rail, and DRC, LVS, equivalence, the bench,
coverage and mutants passing. Every project check passes, the rule report
is clean and the collision figures meet their bars. Nothing is open.

| Release | Commit | Build and sign-off | Run | Record |
|---|---|---|---|---|
| 1.2 | 02e4dee (ECO in `eco/`, on the flow of f7d99b7) | `make signoff` | r13 | runs/signoff_r13.rst |
| 1.1 | f7d99b7 (RTL frozen at dfb5d8f) | `make signoff-1.1` | r11 | runs/signoff_r11.rst |
| 1.0 | e106aa7 | flow of that commit | h4 | runs/signoff_h4.rst |

The RTL, bench, constraints and flow scripts of 1.1 are unchanged in 1.2,
so `make flow` still builds 1.1's database and `make signoff-1.1` signs it
off. Release 1.0 left 17 clock trunk wires below M6 and met hold at FF by
1.2 ps.

![Release 1.2 (run e13, equal to r13): cells that the ECO copied in green, its repair and hold buffers in yellow, on 1.1's layout](runs/layout_1_2.png)

## Targets and results

Each figure names the commit and the run that produced it. Runs are recorded
in [runs/](runs/), with the table of runs in `runs/runs.csv`. Run r13 is
`make signoff THREADS=8 SIGNOFF_JOBS=10` in a clean clone of commit
02e4dee. Run r12, the same command with `--record` at commit fea0599,
built the same layout and wrote runs/signoff.csv's rows for release 1.2
(runs/signoff_r13.rst). Run r11 is release 1.1's `make signoff` in a clean
clone of commit f7d99b7 (runs/signoff_r11.rst).

| Target | Specification | Release 1.2 (02e4dee, r13) | Release 1.1 (f7d99b7, r11) | State |
|---|---|---|---|---|
| Setup, SS, 5% OCV, extracted | no negative slack at 869.565 ps | 7.3 ps in func mode at SS, met at every corner in both modes; flow 0.4 ps | 6.1 ps; flow 1.4 ps | met |
| Setup after detailed placement, SS, ideal clocks | within 5% of the period (-43 ps) | unchanged by the ECO | -39.1 ps, TNS -1.6 ns (e736a42, y8) | met |
| Hold, all corners | no negative slack | 8.5 ps at FF, 28.8 ps at SS; flow 27.5 ps SS, 16.5 ps FF | 12.7 ps at FF, 26.8 ps at SS | met |
| Instances | about 85,000 | 72,172 synthesized; 100,082 placed cells at sign-off | 72,654 synthesized; 99,640 at sign-off; 85,455 placed cells without taps | met at placement |
| Starting utilization and outline | 62%, 4:1 | kept ([frozen] outline, pins and placement pass) | 62.0%, core 468.18 x 115.02 um, die 470.88 x 117.72 um (dfb5d8f) | met, frozen |
| Fill buffer center density | at most 70% padded | not measured again; 904 cells added, none moved | 0.666 in the worst 20 um bin (e736a42, y8) | met in 1.1 |
| SLVT share | at most 25% | 14.8% | 14.4% | met |
| Lookups per 1000 cycles | at least 1980 | 2000 | 2000 | met |
| Hit latency | at most 6 cycles | 6 | 6 | met |
| Sweep of 512 sets | at most 600 cycles | 522 | 522 | met |
| Replacement records dropped | stated, no limit | 59.3% (other sets under the new hash) | 57.8%, lost updates (doc/spec.rst, section 15) | recorded |
| Collision figures (issue 16) | at most 5% after an upper-bit rekey, at most 50% for one key bit | 0.46% (worst pair 1.72%); 25.23%, worst bit 39 (run c2, `make collision` in r13) | 100%, 100% | met |
| Equivalence and RTL match of the final netlist | proved | equiv and rtl pass; `make equivalence` on the ECO netlist: EQUIVALENT | pass | met |
| Bench coverage | 90% lines and branches | 100% lines, 99.75% branches | 100%, 99.75% | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 90.0% and 85.0%, the bit-55 key mutant caught | 86.7% and 85.0% | met |
| Clock insertion and skew | 380 ps, 60 ps | clk_core 383.6 ps, skew 53.5 ps SS and 39.3 ps FF; clk_axi 380.8 ps, 5.3 ps SS; tree frozen | 380.2 ps, 54.6 and 40.0 ps; clk_axi 380.8 ps, 5.3 ps | met |
| Clock slew and port skew | 60 ps at TT; port registers within 5% of the period | 32.8 ps; port registers within 28.9 ps of the mean against 43.5 ps | 32.8 ps; 29.2 ps | met |
| Detailed routing | no marker, no open | 0 router violations, 0 open nets; routing passes | 0, 0 | met |
| DRC, LVS, grid | clean, in one piece | all pass | all pass | met |
| Slew, capacitance, port buffers | Liberty's limits; a buffer at each switching port | electrical passes | passes | met |
| Static IR drop | 2% per rail | VDD 1.28%, VSS 1.28% (8.09 and 8.05 mV) | 1.28%, 1.28% (runs/drop_map_r11.png) | met |
| Rule report (clock trunk, leaf layers, reserved tracks, supply layers, padding) | clean | CHECK PASS: no trunk wire below M6 on 469 trunk nets, nothing on a reserved track, padding passes | CHECK PASS | met |
| Scan shift | every chain flushes | 8 of 8 chains on the ECO netlist | 8 of 8 | met |
| Four-state check | no control output unknown after reset | passes on the patched RTL and on the ECO netlist | passes | met |
| Frozen layout (ECO) | ports, pins, pin order, outline, clock tree and placement kept | [frozen] passes: 904 cells added, 462 removed (excepted), 0 resized, 0 moved, 6,315 nets rerouted | | met |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS on r13: 29 checks passed and none failed, [frozen] and record included; lock, antenna, rebuilt, levels and faults not applicable (runs/signoff_r13.rst) | SIGNOFF PASS on r11: 28 checks passed | met |

Nothing is open and `signoff/pending` is empty. The macros' timing and
power are estimates, because their views are typical only. The
project's `check-floorplan` and `check-route` do not run on the ECO
database (runs/signoff_r13.rst, section 6). runs/signoff.csv holds run
r12's figures for release 1.2 and run h4's for the 1.1 configuration.

## The set hash ECO

Release 1.2 adds a second nonlinear step to round two of the set hash. It
is done on the final database of release 1.1. `eco/hash.patch` changes the
RTL, the reference model and the bench as one diff, and `make eco` applies
it to a copy under `build/eco/src`, synthesizes that copy with the flow's
own script, copies the 152 changed endpoints' cones into the database,
removes the 462 dead cells, places the new cells with every start cell
locked, reroutes, repairs by sizing and buffering only, and fills. In r13
`make eco` took 304 s, of which the layout stage took 190 s, against
1,065 s for synthesis and flow of 1.1 to its final database.

The plan, the runs that decided the ECO and the collision runs are
runs/eco_hash/plan.rst, runs/eco_hash/eco.rst and
runs/eco_hash/collision.rst. The design review of the change (findings H1
to H8) is in doc/design_review.rst, section 4. The hand-off views of 1.2
come from `make eco-handoff` and were read back
(runs/handoff_readback.rst, section 10). Software must write all 64 bits of
KEY_NEXT with fresh values before each rekey (doc/interface.rst, section
6.3).

CI runs the bench of the patched copy, the collision figures, the ECO and
its checks. The CI service took 1,956 s on commit fea0599, over the aim of
30 minutes. CI now runs in two phases of two branches side by side, and a
local `bash .ci/run` from an empty folder at commit 2b96653 passed 22 of 22
steps in 1,630 s (runs/ci_fea0599.rst). The service's time for this
landing is not known yet.

Weaknesses of release 1.2, found by the review and the runs:
- With every key at zero, 512 contiguous pages leave 31 pages beyond two
  ways in their bank and set (1.1: 4). With random keys the new hash does
  better (23.3 against 28.3, runs/eco_hash/collision.rst).
- Hold at FF is 8.5 ps, against 12.7 ps in release 1.1. The path
  (AXI read address register to the configuration read data) is logic
  that the ECO did not change.
- eco/cones.py matches the routed and new netlists by simulated patterns.
  The equivalence proofs of the sign-off and of `make equivalence` settle
  the result's correctness.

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
| `eco/` | the set hash ECO of release 1.2: the patch against 1.1, its design list, the cone search, the layout stage and its make include |
| `signoff/` | sign-off configurations of 1.1 (`l2tlb.toml`) and of the 1.2 ECO (`l2tlb_eco.toml`), locked limits, pending items |
| `runs/` | run records and the table of runs |
| `tests/cases/` | bad inputs that the project's own checks must reject |

## Use

The tools the project needs are the machine's `signoff` command, which is the
project's sign-off, and the tools listed in [tools/README.rst](tools/README.rst).

| Command | Result |
|---|---|
| `bash .ci/run` | the test command: installs what it uses and runs `make ci` |
| `make ci` | in two phases of two branches side by side (8 and 4 threads): the flow to the GDS beside the function checks of the sign-off (and the bench of the 1.2 copy), the collision figures and the ECO's synthesis; then the ECO with its checks beside early sign-off, equivalence, and the floorplan, clock, rule, route, scan shift and four-state checks with their bad cases (runs/ci_fea0599.rst) |
| `make flow` | synthesis to the routed, filled database and the GDS under `build/l2tlb/` |
| `make model` | the Murphi protocol models (outside CI) |
| `signoff run signoff/l2tlb.toml` | the whole sign-off of release 1.1 |
| `make signoff-1.1` | release 1.1: the flow, its whole sign-off and the project's own checks (clock, rules, route, floorplan, scan shift, four-state, equivalence); `SIGNOFF_JOBS` sets the sign-off's jobs apart from the flow's `THREADS` |
| `make eco` | release 1.2: the patched copy (`eco/hash.patch`) under `build/eco/src`, its synthesis, the changed cones (`eco/cones.py`) and the ECO stage (`eco/hash_eco.tcl`) on the final database of 1.1, to `build/eco/final/` |
| `make signoff` | release 1.2: `make eco`, the whole sign-off of `signoff/l2tlb_eco.toml`, the project's checks on the ECO database (`make eco-checks`) and the collision figures (`make collision`); `SIGNOFF_ARGS=--record` renews runs/signoff.csv; `make eco-picture` draws the ECO's cells |
| `make collision`, `make collision-bad` | the set collision figures of the 1.2 reference model, and their failure on the 1.1 model |
| `make eco-handoff` | the hand-off views of release 1.2 under `build/eco/handoff/`: GDS, LEF abstract, Liberty at SS and FF, netlists, SPEF, SDC of each mode, rule report |
| `make handoff` | the same views of release 1.1 under `build/l2tlb/handoff/` |
| `runs/readback/readback.sh HANDOFF_DIR OUT_DIR` | the hand-off views read back in KLayout and OpenSTA, as figures (runs/handoff_readback.rst) |
| `make picture`, `make drop-map IR_DIR=...` | the layout picture and the drop map of a sign-off |
| `make trunk-steps`, `make hold-endpoints` | the surroundings of any trunk wire below M6 in the rule report (runs/trunk_steps.rst), and every hold endpoint at FF for runs/hold_compare/compare.py |

`build/` may be a link to a cache folder. Every stage reruns when the content of
its inputs changes.
