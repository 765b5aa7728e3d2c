# Opossum-L2TLB

Opossum-L2TLB is the second-level TLB of a secure client core. It answers an
instruction and a data lookup port from 4,096 entries in two banks of eight
ways, keeps speculative walker answers in a fill buffer until the ROB retires
them, and isolates four security domains by way masks and a keyed set hash. It
is implemented flat on ASAP7 at 1.15 GHz with 16 fakeram_256x128 and 2
fakeram_256x64 macros, on a die of 470.88 x 117.72 um (55,432 um2).

**Release 1.3** is the released design. It is release 1.2's layout with
power and area recovered by an ECO that changes no function: data-path cells
move to a higher threshold where their setup slack allows, and hold cells
that the routed wires and the slower cells made redundant are removed
(runs/recovery.rst). `make signoff` in a clean clone of commit 24d8b54
(run r14), with the locked files beside it, rebuilds 1.1's database and 1.2's
ECO, runs the recovery and ends in **SIGNOFF PASS**. The [frozen] table and the lock pass, setup is met by 5.0 ps and hold by
10.3 ps, and DRC, LVS, equivalence, the bench on the netlist, coverage and
mutants pass. Hold cells fell from 13,872 to 7,295, total power from 133.84
to 132.63 mW and cell area from 12,054.9 to 11,660.5 um2. Standard-cell
leakage at SS fell 27.2%, short of the 30% asked for, which stays open in
`signoff/pending`. The run wrote release 1.3's rows into runs/signoff.csv,
so its `record` check compared nothing (not applicable).

| Release | Commit | Build and sign-off | Run | Record |
|---|---|---|---|---|
| 1.3 | 24d8b54 (recovery in `eco/recover*`, on 1.2's database) | `make signoff` | r14 | runs/signoff_r14.rst |
| 1.2 | 02e4dee (ECO in `eco/`, on the flow of f7d99b7) | `make signoff-1.2` | r13 | runs/signoff_r13.rst |
| 1.1 | f7d99b7 (RTL frozen at dfb5d8f) | `make signoff-1.1` | r11 | runs/signoff_r11.rst |
| 1.0 | e106aa7 | flow of that commit | h4 | runs/signoff_h4.rst |

The RTL, bench, constraints and flow scripts of 1.1 and the hash ECO of 1.2
are unchanged in 1.3, so `make flow` and `make eco` still build 1.1's and
1.2's databases, and `make signoff-1.1` and `make signoff-1.2` sign them off.
In run r14 both final DEFs came out byte-equal to run r13's. Release 1.0 left
17 clock trunk wires below M6 and met hold at FF by 1.2 ps.

![Release 1.3 (run q4, equal to r14): cells moved to RVT in green, from SLVT to LVT in yellow, removed hold cells in red at their 1.2 places](runs/layout_1_3.png)

## Targets and results

Each figure names the commit and the run that produced it. Runs are recorded
in [runs/](runs/), with the table of runs in `runs/runs.csv`. Run r14 is
`make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record` in a clean
clone of commit 24d8b54, with build/ on an empty cache folder and the locked
files beside the clone (runs/signoff_r14.rst). Run r13 is release 1.2's
`make signoff` in a clean clone of commit 02e4dee (runs/signoff_r13.rst).

| Target | Specification | Release 1.3 (24d8b54, r14) | Release 1.2 (02e4dee, r13) | State |
|---|---|---|---|---|
| Setup, SS, 5% OCV, extracted | no negative slack at 869.565 ps | 5.0 ps in func mode at SS, met at every corner in both modes | 7.3 ps | met |
| Hold, all corners | no negative slack | 10.3 ps at FF, 21.2 ps at SS | 8.5 ps at FF, 28.8 ps at SS | met |
| Instances | about 85,000 | 72,172 synthesized (1.2's netlist); 93,505 placed cells at sign-off | 72,172; 100,082 | met at placement |
| Fill buffer entries | 48 asked, 16 to 56 accepted | 40 built, the size nearest 85,000 instances that passes the center check (doc/spec.rst, section 13.2) | 40 | within the accepted range |
| Starting utilization and outline | 62%, 4:1 | kept ([frozen] outline, pins and placement pass) | kept | met, frozen |
| SLVT share | at most 25% | 9.9% of standard cells (9,274 of 93,505) | 14.8% | met |
| Lookups per 1000 cycles, hit latency, sweep | at least 1980; at most 6 cycles; at most 600 cycles | 2000, 6, 522 (RTL of 1.2) | 2000, 6, 522 | met |
| Collision figures (issue 16) | at most 5% after an upper-bit rekey, at most 50% for one key bit | 0.46% (worst pair 1.72%); 25.23%, worst bit 39 (`make collision` in r14) | 0.46% (worst pair 1.72%); 25.23% | met |
| Equivalence and RTL match of the final netlist | proved | equiv and rtl pass; `make equivalence` on the recovered netlist: EQUIVALENT | pass; EQUIVALENT | met |
| Bench on the netlist | passes | gatesim 24 of 24 items | passes | met |
| Bench coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 in control | 100% lines, 99.75% branches; 90.0% and 85.0% | 100 / 99.75%; 90.0 / 85.0% | met |
| Clock insertion and skew | 380 ps, 60 ps | clk_core 391.9 ps at SS by sign-off, skew 56.5 ps; tree frozen (check-clock on the final SPEF: clk_core 392.0 ps, skew 56.6 ps SS and 37.6 ps FF; clk_axi 376.5 ps, 4.9 ps); port registers within 28.9 ps of the mean, clock slew 32.8 ps at TT | clk_core 383.6 ps, skew 53.5 ps SS and 39.3 ps FF | met |
| Detailed routing | no marker, no open | 0 router violations, 0 open nets; routing passes | 0, 0 | met |
| DRC, LVS, grid | clean, in one piece | drc, lvs and grid pass | all pass | met |
| Slew, capacitance, port buffers | Liberty's limits; a buffer at each switching port | electrical passes (13 of 13 items) | passes | met |
| Static IR drop | 2% per rail | 1.28% (8.09 mV), unchanged | VDD 1.28%, VSS 1.28% | met |
| Rule report (clock trunk, leaf layers, reserved tracks, supply layers, padding) | clean | CHECK PASS: no trunk wire below M6 on 469 trunk nets, nothing on a reserved track, padding passes | CHECK PASS | met |
| Scan shift | every chain flushes | 8 of 8 chains on the recovered netlist | 8 of 8 | met |
| Four-state check | no control output unknown after reset | passes on the patched RTL and on the recovered netlist | passes | met |
| Frozen layout (ECO) | ports, pins, pin order, outline, clock tree, placement and logic kept | [frozen] passes, 8 of 8 items: 0 cells added, 6,577 removed (excepted), 44,220 resized in place, 0 moved, 6,577 nets rerouted | passes | met |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS on r14: 29 checks passed and none failed, lock and [frozen] included; antenna, rebuilt, levels, faults and record not applicable (runs/signoff_r14.rst) | SIGNOFF PASS on r13 | met |

Open: the leakage target of release 1.3 (27.2% against 30%, `signoff/pending`)
and CI's time (below). `record` was not applicable in r14, since that run
wrote 1.3's first rows; the next release run compares against them. The
macros' timing and power are estimates, because their views are typical
only. The project's `check-floorplan` and `check-route` do not run on the
ECO databases (runs/signoff_r13.rst, section 6). runs/signoff.csv holds run
r14's figures for release 1.3, run r12's for release 1.2 and run h4's for
the 1.1 configuration.

## The power and area recovery

Release 1.3 gives back power and area on release 1.2's routed database by an
ECO that changes no function, constraint or clock tree cell
(`eco/recover.mk`; plan, review and runs in runs/recovery_plan.rst,
doc/design_review.rst section 5 and runs/recovery.rst).

- Timing. Every decision is timed on OpenROAD's extraction, which sign-off
  runs. The router's own extraction read hold up to 11.7 ps and setup up to
  38.4 ps apart from sign-off on 1.2's layout, and did not meet the bar with
  any setting tried. The ECO's figures come from OpenROAD's timer, one mode
  and corner a session, which read every endpoint of both modes equal to
  sign-off on 1.2's layout and on the recovered one (runs/correlation.rst).
- Margins. Hold and setup margins of 9 ps are the correlation bar's 3 ps plus
  6 ps for hold inside the core (doc/spec.rst, section 12.4).
- Swaps. Data-path cells move from SLVT to LVT and from LVT to RVT in tiers
  by setup slack at SS. An endpoint under 25 ps may lose at most 0.3 ps, and
  cells without a timed path keep their threshold.
- Hold cells. A hold cell goes when every path through it and from its driver
  keeps the hold margin, less its own delay and a 3 ps guard, at FF and SS in
  both modes. The loads move to the driver, the driver's net is rerouted, and
  a second round would put back what the new extraction found under the
  margin.
- Gate. `make rec-gate` compares the final timing with 1.2's on the same
  extraction, endpoint by endpoint.

The table below gives the release's own targets (issue 20) against release
1.2, from run r14 unless another run is named.

| Target | Bar | Release 1.3 | Release 1.2 (r13) | State |
|---|---|---|---|---|
| Hold cells | at least 2,000 fewer than 13,872 | 7,295 left, 6,577 fewer; every endpoint keeps the 9 ps hold margin (hold 10.3 ps at FF, 21.2 ps at SS) | 13,872 | met |
| Standard-cell leakage at SS | at least 30% under 2.17 mW | 1.582 mW, 27.2% under (scripts/leakage.py on the sign-off's power table of r14) | 2.172 mW | missed, in signoff/pending |
| Total power (power_mw) | under 133.84 mW | 132.63 mW | 133.84 mW | met |
| Cell area (cell_area_um2) | under 12,054.9 um2 | 11,660.5 um2 | 12,054.9 um2 | met |
| Setup endpoints within 20 ps at SS | at most twice 1.2's count | 31 (`make rec-gate` in r14) | 21 | met |
| ECO timing against sign-off | 99th percentile 2 ps, worst 3 ps, at SS and FF in both modes | 0.00 and 0.00 ps at every endpoint, all judged (run q4, runs/correlation.rst) | router's own timing: 6.10 and 11.65 ps at FF hold | met |
| SLVT share | at most 25% | 9.9% of standard cells | 14.8% | met |
| ECO figures | recorded | 0 added, 6,577 removed (excepted), 44,220 resized in place, 0 moved; 6,577 nets rerouted by the stage, 15,282 nets with changed routes at sign-off; stage about 10 min in r14 | 904, 462, 0, 0, 6,315 | recorded |
| Review of the plan | one reviewer, findings with a test or run | P1 to P9 (doc/design_review.rst, section 5) | | met |
| CI time | 30-minute aim | not measured; about 41 minutes from r14's step times | 1,505 s (runs/ci_1b078ff.rst) | open |

CI now runs the recovery and its checks in a third phase: `rec` beside
1.1's layout checks, then `rec-gate` beside `rec-layout-checks` and
`eco-checks`. From the step times of run r14 (1.1's flow 16.7 min, the ECO
3 min, the recovery 10 min, its gate and checks about 10 min) a CI run
takes about 41 minutes, over the 30-minute aim. The steps depend on each
other's databases, so the phases cannot overlap further. CI's time for this
landing has not been measured yet.

Weaknesses of release 1.3, found by the review and the runs:
- Leakage fell 27.2%, not 30%. A 20 ps swap band (run q1) gave more but put
  53 setup endpoints within 20 ps. Registers, 0.34 mW at LVT, were not
  swapped; that needs a hold check of their scan inputs in shift mode.
- The worst setup path lost 2.3 ps (7.3 to 5.0 ps). 1.45 ps of it is the
  SDC's reference register for port delays, which the rerouting changed,
  and about 1 ps is coupling of rerouted wires.
- The recovery decides in the router's timer, which reads port paths up to
  17.5 ps pessimistic and register paths up to 0.71 ps optimistic; the
  decision timer's residual was not measured again on the recovered layout.
- In r14 `make rec-gate` ran two sub-makes side by side that both reached
  1.2's cone search on the same file; they wrote equal results. Commit
  078c0ae builds the database before the sub-make, which now stops there.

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
its checks. The CI service took 1,956 s on commit fea0599 and 1,505 s on
commit 1b078ff, release 1.2's landing, after CI moved to two phases of two
branches side by side (runs/ci_fea0599.rst, runs/ci_1b078ff.rst).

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
| `eco/` | the set hash ECO of release 1.2 (patch, design list, cone search, layout stage, make include) and the power recovery of release 1.3 (`recover*`, extraction, timing and gate scripts) |
| `signoff/` | sign-off configurations of 1.1 (`l2tlb.toml`), the 1.2 ECO (`l2tlb_eco.toml`) and the 1.3 recovery (`l2tlb_rec.toml`), locked limits, pending items |
| `runs/` | run records and the table of runs |
| `tests/cases/` | bad inputs that the project's own checks must reject |

## Use

The tools the project needs are the machine's `signoff` command, which is the
project's sign-off, and the tools listed in [tools/README.rst](tools/README.rst).

| Command | Result |
|---|---|
| `bash .ci/run` | the test command: installs what it uses and runs `make ci` |
| `make ci` | in three phases of two branches side by side (8 and 4 threads): the flow to the GDS beside the function checks of the sign-off (and the bench of the 1.2 copy), the collision figures and the ECO's synthesis; then the ECO and the recovery beside early sign-off, equivalence, and the floorplan, clock, rule, route, scan shift and four-state checks with their bad cases; then the recovery's gate beside its checks and the ECO's |
| `make flow` | synthesis to the routed, filled database and the GDS under `build/l2tlb/` |
| `make model` | the Murphi protocol models (outside CI) |
| `signoff run signoff/l2tlb.toml` | the whole sign-off of release 1.1 |
| `make signoff-1.1` | release 1.1: the flow, its whole sign-off and the project's own checks (clock, rules, route, floorplan, scan shift, four-state, equivalence); `SIGNOFF_JOBS` sets the sign-off's jobs apart from the flow's `THREADS` |
| `make eco` | release 1.2: the patched copy (`eco/hash.patch`) under `build/eco/src`, its synthesis, the changed cones (`eco/cones.py`) and the ECO stage (`eco/hash_eco.tcl`) on the final database of 1.1, to `build/eco/final/` |
| `make signoff-1.2` | release 1.2: `make eco`, the whole sign-off of `signoff/l2tlb_eco.toml`, the project's checks on the ECO database (`make eco-checks`) and the collision figures (`make collision`); `make eco-picture` draws the ECO's cells |
| `make rec` | release 1.3: the recovery on 1.2's final database (`eco/recover.mk`), to `build/rec/final/` |
| `make signoff` | release 1.3: `make rec`, the whole sign-off of `signoff/l2tlb_rec.toml`, `make rec-checks` (the gate against 1.2's timing, the view check and the project's checks on the recovered database) and the collision figures; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make rec-timing`, `make rec-gate`, `make rec-correlation REC_SIGNOFF_OUT=DIR` | the ECO's endpoint timing of 1.2 and 1.3, the gate, and the comparison with a sign-off folder |
| `make rec-handoff`, `make rec-picture` | the hand-off views of 1.3 under `build/rec/handoff/`, and its layout picture |
| `python3 scripts/leakage.py BEFORE AFTER` | standard-cell leakage by class from two sign-off power tables |
| `make collision`, `make collision-bad` | the set collision figures of the 1.2 reference model, and their failure on the 1.1 model |
| `make eco-handoff` | the hand-off views of release 1.2 under `build/eco/handoff/`: GDS, LEF abstract, Liberty at SS and FF, netlists, SPEF, SDC of each mode, rule report |
| `make handoff` | the same views of release 1.1 under `build/l2tlb/handoff/` |
| `runs/readback/readback.sh HANDOFF_DIR OUT_DIR` | the hand-off views read back in KLayout and OpenSTA, as figures (runs/handoff_readback.rst) |
| `make picture`, `make drop-map IR_DIR=...` | the layout picture and the drop map of a sign-off |
| `make trunk-steps`, `make hold-endpoints` | the surroundings of any trunk wire below M6 in the rule report (runs/trunk_steps.rst), and every hold endpoint at FF for runs/hold_compare/compare.py |

`build/` may be a link to a cache folder. Every stage reruns when the content of
its inputs changes.
