# Opossum-L2TLB

Opossum-L2TLB is the second-level TLB of a secure client core. It answers an
instruction and a data lookup port from 4,096 entries in two banks of eight
ways, keeps speculative walker answers in a fill buffer until the ROB retires
them, and isolates four security domains by way masks and a keyed set hash. It
is implemented flat on ASAP7 at 1.15 GHz with 16 fakeram_256x128 and 2
fakeram_256x64 macros. The RTL is frozen at commit dfb5d8f, with a die of
470.88 x 117.72 um (55,432 um2). `make signoff` of **release 1.1** in a clean
clone of commit f7d99b7 (run r11) ends in **SIGNOFF PASS**, with setup met by
6.1 ps and hold by 12.7 ps, clk_core skew of 54.6 ps, a static drop of 1.28%
on each rail, and DRC, LVS, equivalence, the bench, coverage and mutants
passing. Every project check passes and the rule report that goes with the
hand-off is clean. Release 1.1 is signed off in full.

Release 1.1 is the flow of commit f7d99b7 with the records that follow
it, up to the commit whose README first names this release. `make signoff-1.1`
builds and signs it off, and the views of section Use come from
`make handoff`. Release 1.0 (flow of commit e106aa7, run h4) left 17 clock
trunk wires below M6 and met hold at FF by 1.2 ps.

**Release 1.2 is in progress and not signed off.** It changes the keyed set
hash by a functional ECO on the routed database of release 1.1, so that
every key bit changes which pages share a set (doc/spec.rst, section 5.3).
See section Release 1.2 below: release 1.1 stays the released design until
a clean `make signoff` of 1.2 passes.

![Routed block of run r11: cells by unit (green bank 0, yellow bank 1, cyan fill buffer, magenta sweep engine, orange configuration and AXI4-Lite, blue ports and response), macros hatched, M9 straps grey, clock trunk red](runs/layout.png)

## Targets and results

Each figure names the commit and the run that produced it. Runs are recorded
in [runs/](runs/), with the table of runs in `runs/runs.csv`. Run r11 is
`make signoff THREADS=8 SIGNOFF_JOBS=10` in a clean clone of commit
f7d99b7, whose layout equals run h8's. Its flow adds the ECO stage's
reroute of clock trunks that step below M6 (runs/trunk_steps.rst) and a
hold repair margin of 20 ps (runs/hold_margin.rst) to the flow of release
1.0. Its whole sign-off and project checks are recorded in
runs/signoff_r11.rst. runs/signoff.csv holds the figures of run h4.

| Target | Specification | Measured | Commit, run | State |
|---|---|---|---|---|
| Setup, SS, 5% OCV, extracted | no negative slack at 869.565 ps | whole sign-off of r11: 6.1 ps in func mode at SS (7.2 ps in release 1.0), met at every corner in both modes; flow 1.4 ps | f7d99b7, r11 | met |
| Setup after detailed placement, SS, ideal clocks | within 5% of the period (-43 ps) | -39.1 ps, TNS -1.6 ns | e736a42, y8 | met |
| Hold, all corners | no negative slack | whole sign-off of r11: 12.7 ps at FF, 26.8 ps at SS (1.2 ps at FF in release 1.0); flow 29.4 ps SS, 20.0 ps FF | f7d99b7, r11 | met |
| Instances | about 85,000 | 72,654 synthesized (sign-off of r11); 85,455 placed cells without taps; 107,643 after routing | f7d99b7, r11 | met at placement |
| Starting utilization and outline | 62%, 4:1 | 62.0%, core 468.18 x 115.02 um, die 470.88 x 117.72 um, frozen | dfb5d8f, floorplan stage | met, frozen |
| Fill buffer center density | at most 70% padded | 0.666 in the worst 20 um bin | e736a42, y8 | met |
| SLVT share | at most 25% | 14.4% after routing | f7d99b7, r11 | met |
| Lookups per 1000 cycles | at least 1980 | 2000 | dfb5d8f RTL, sign-off r11 | met |
| Hit latency | at most 6 cycles | 6 | dfb5d8f RTL, sign-off r11 | met |
| Sweep of 512 sets | at most 600 cycles | 522 | dfb5d8f RTL, sign-off r11 | met |
| Replacement records dropped | stated, no limit | 57.8%, lost updates (doc/spec.rst, section 15) | dfb5d8f RTL, sign-off r11 | recorded |
| Equivalence and RTL match of the final netlist | proved | equiv and rtl pass in the sign-off of r11; `make equivalence` passes on r11 | f7d99b7, r11 | met |
| Bench coverage | 90% lines and branches | 100% lines, 99.8% branches; coverage passes | sign-off r11 | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 86.7% and 85.0%; mutants pass, the survivors are listed in the sign-off log | sign-off r11 | met |
| Clock insertion and skew | 380 ps, 60 ps | clk_core 380.2 ps, skew 54.6 ps SS and 40.0 ps FF (55.0 and 37.8 in release 1.0); clk_axi 380.8 ps, 5.3 ps SS | f7d99b7, r11 | met |
| Clock slew and port skew | 60 ps at TT; port registers within 5% of the period | sign-off of r11: clock slew 32.8 ps at TT; port registers within 29.2 ps of the mean against 43.5 ps (29.0 in release 1.0); latency 386.2 ps, skew 58.2 ps on its own measure (54.7 in release 1.0) | f7d99b7, sign-off r11 | met |
| Detailed routing | no marker, no open | 0 markers, 0 unrouted nets, 0 wiring faults; sign-off routing passes | f7d99b7, r11 | met |
| DRC, LVS, grid | clean, in one piece | all pass in the whole sign-off of r11 | f7d99b7, r11 | met |
| Slew, capacitance, port buffers | Liberty's limits; a buffer at each switching port | electrical passes in the sign-off of r11; the repair stage stops the flow on a port without a buffer | f7d99b7, r11 | met |
| Static IR drop | 2% per rail | VDD 1.28%, VSS 1.28% (8.09 and 8.05 mV, worst at (461.2, 43.3) um; 8.08 and 8.04 mV in release 1.0); drop map in runs/drop_map_r11.png | f7d99b7, sign-off r11 | met |
| Rule report (clock trunk, leaf layers, reserved tracks, supply layers, padding) | clean | CHECK PASS: no trunk wire below M6 on 469 trunk nets (17 on 3 in release 1.0); no leaf wire above M5; no signal or supply shape on a reserved M6 or M7 track; padding passes | f7d99b7, r11 | met |
| Scan shift | every chain flushes | 8 of 8 chains on the final netlist | f7d99b7, r11 | met |
| Four-state check | no control output unknown after reset | passes on the RTL and on the final netlist of r11 | f7d99b7, r11 | met |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS on r11: 28 checks passed, none failed; lock (no locked limits beside the clean clone), frozen, antenna, rebuilt, levels and faults not applicable (runs/signoff_r11.rst) | f7d99b7, r11 | met |

No item of release 1.1 is open. `signoff/pending` lists one item of release 1.2 (section Release 1.2). Figures that release 1.1 reads worse than release 1.0, all within their limits, are listed in runs/signoff_r11.rst.

## Release 1.2 (set hash ECO)

Release 1.2 adds a second nonlinear step to round two of the set hash
(doc/spec.rst, section 5.3). It is done as an ECO on the final database of
release 1.1. The RTL, bench, constraints and flow of 1.1 are unchanged.
`eco/hash.patch` changes the RTL, the reference model and the bench, and
`make eco` applies it to a copy, synthesizes that copy with the flow's own
script, copies the 152 changed endpoints' cones into the database, repairs
by sizing and buffering only, and fills. The set index now depends on every
key bit: a rekey of bits 63:36 keeps 0.46% of colliding pairs (1.1: 100%),
and the worst single key bit keeps 25.2% (run c2, runs/eco_hash/collision.rst).

Run e12 (`make eco` at commit 5e0960d) was signed off in the checkout with
`signoff run signoff/l2tlb_eco.toml -j 10` (runs/eco_hash/signoff_e12.rst).
Every check of the design passed, [frozen] included, and the run ended in
SIGNOFF FAIL on `record` alone, because runs/signoff.csv has no row for the
new configuration until a run with `--record` writes it. That item stands
in `signoff/pending`. Its figures stand beside release 1.1's below. Two things keep 1.2 from being released. Commit 2f746df
then limited the ECO's hold repair to the ends under its margin (run x3:
6 hold buffers in place of e12's 2,604). That ECO (run e13 in a local
`make ci` at commit 749c57d: setup 0.4 ps and hold 16.5 ps in the flow's
timing, project checks passing, 21 of 21 CI steps in 773 s with the flow
already built) has not had a whole sign-off. A `make signoff` of 1.2 from a clean checkout with `--record` has not
been run, so runs/signoff.csv still holds run h4's figures.

| Target | Specification | 1.2, run e12 | 1.1, run r11 | State |
|---|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | 29 checks passed; FAIL on `record` only (no row for the new configuration), listed in `signoff/pending` | SIGNOFF PASS | open |
| Setup, SS, 5% OCV, extracted | no negative slack | 3.1 ps (flow 0.0 ps) | 6.1 ps | met |
| Hold, FF | no negative slack | 8.5 ps, at a way macro's address pin from the sweep's set register (flow 16.3 ps) | 12.7 ps | met |
| Frozen layout | ports, pins, pin order, outline, clock tree, placement kept | [frozen] passes: 0 start cells moved or resized, 462 removed (excepted), 3,503 added, 11,991 nets rerouted | | met |
| ECO stage time | | 228 s for the layout stage, 297 s for `make eco`, against 933 s for the flow of 1.1 | | recorded |
| Clock skew and insertion, clk_core | 60 ps, 380 ps | 53.5 ps SS, 39.3 ps FF, 383.6 ps (project check); sign-off clocks pass, latency 391.9 ps | 54.6, 40.0, 380.2 ps | met |
| Static IR drop, DRC, LVS | 2% per rail, clean | 1.28% (8.09 mV); DRC and LVS pass | 1.28%, pass | met |
| SLVT share | at most 25% | 14.4% | 14.4% | met |
| Rule report | clean | CHECK PASS, 0 trunk wires below M6 on 469 trunk nets, padding passes | clean | met |
| Equivalence of the ECO netlist with the patched RTL | proved | the project's proof: EQUIVALENT; sign-off equiv and rtl pass | proved | met |
| Scan shift, four-state check | pass | 8 of 8 chains; RTL and netlist pass | pass | met |
| Bench, coverage, mutants, gate simulation (patched copy) | pass | 16 of 16; lines 100%, branches 99.75%; 90.0% and 85.0% caught, the bit-55 key mutant among them; gatesim 24 of 24 | 86.7%, 85.0% | met |
| Lookups per 1000 cycles, hit latency, sweep | 1980, 6, 600 | 2000, 6, 522 | 2000, 6, 522 | met |
| Collision figures | at most 5% (upper-bit rekey), at most 50% (one bit) | 1.72% worst pair, 25.23% worst bit (39) | 100%, 100% | met |
| Clean `make signoff` of 1.2 with `--record` | SIGNOFF PASS | not run | r11 | open |

The ECO's run records are runs/eco_hash/plan.rst, runs/eco_hash/eco.rst
and runs/eco_hash/collision.rst. The design review of the change (findings
H1 to H8) is in doc/design_review.rst, section 4. The hand-off views of 1.2
have not been built or read back.

![Release 1.2, run e12: cells that the ECO copied in green, its repair and hold buffers in yellow](runs/layout_1_2.png)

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
| `make ci` | function checks of the sign-off (and the bench of the 1.2 copy), the flow to the GDS, early sign-off, equivalence, the floorplan, clock, rule, route, scan shift and four-state checks with their bad cases, the collision figures, and the ECO with its checks |
| `make flow` | synthesis to the routed, filled database and the GDS under `build/l2tlb/` |
| `make model` | the Murphi protocol models (outside CI) |
| `signoff run signoff/l2tlb.toml` | the whole sign-off of release 1.1 |
| `make signoff-1.1` | release 1.1: the flow, its whole sign-off and the project's own checks (clock, rules, route, floorplan, scan shift, four-state, equivalence); `SIGNOFF_JOBS` sets the sign-off's jobs apart from the flow's `THREADS` |
| `make eco` | release 1.2: the patched copy (`eco/hash.patch`) under `build/eco/src`, its synthesis, the changed cones (`eco/cones.py`) and the ECO stage (`eco/hash_eco.tcl`) on the final database of 1.1, to `build/eco/final/` |
| `make signoff` | release 1.2: `make eco`, the whole sign-off of `signoff/l2tlb_eco.toml`, the project's checks on the ECO database (`make eco-checks`) and the collision figures (`make collision`); `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make collision`, `make collision-bad` | the set collision figures of the 1.2 reference model, and their failure on the 1.1 model |
| `make handoff` | the hand-off views under `build/l2tlb/handoff/`: GDS, LEF abstract, Liberty at SS and FF, netlists, SPEF, SDC of each mode, rule report |
| `runs/readback/readback.sh HANDOFF_DIR OUT_DIR` | the hand-off views read back in KLayout and OpenSTA, as figures (runs/handoff_readback.rst) |
| `make picture`, `make drop-map IR_DIR=...` | the layout picture and the drop map of a sign-off |
| `make trunk-steps`, `make hold-endpoints` | the surroundings of any trunk wire below M6 in the rule report (runs/trunk_steps.rst), and every hold endpoint at FF for runs/hold_compare/compare.py |

`build/` may be a link to a cache folder. Every stage reruns when the content of
its inputs changes.
