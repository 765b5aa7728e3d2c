# Opossum-L2TLB

Opossum-L2TLB is the second-level TLB of a secure client core. It answers an
instruction and a data lookup port from 4,096 entries in two banks of eight
ways, keeps speculative walker answers in a fill buffer until the ROB retires
them, and isolates four security domains by way masks and a keyed set hash. It
is implemented flat on ASAP7 at 1.15 GHz with 16 fakeram_256x128 and 2
fakeram_256x64 macros, on a die of 470.88 x 117.72 um (55,432 um2), the
outline fixed at RTL freeze.

**Release 1.4** is the current design. Its RTL mends four faults that
tests at the ports found in release 1.3: a page probe that met the start of
a mask sweep could leave a stale page after `inv_done`, several fill buffer
hits returned the OR of their answers, an invalidation poisoned the fill
buffer a cycle late, and an invalidation during its own domain's rekey
sweep ended up to 990 cycles after acceptance. The layout is one new run:
the flow from the RTL, which now holds the set hash of release 1.2, and then
the threshold and hold cell recovery of release 1.3 as a stage on the
flow's final database (runs/release_1_4.rst), on the outline fixed at RTL
freeze with port buffers kept in every stage (runs/outline.rst).

**Release 1.4 is signed off.** Run r18, `make signoff` in a clean clone
with the locked files beside it (commit 87b473b, fast-forwarded to e98d250
during the flow; the commits between change only the README, run records
and `tb/pending`, read after the fast-forward), ended in **SIGNOFF PASS** with
28 checks passed, and every project check passed (runs/signoff_r18.rst).
The recovery ends with a clock pin step that moves a register whose
clock pin slew at SS is over 50 ps beside its leaf buffer; the worst
register clock slew at TT is 44.4 ps against 60 ps. Setup is met by 7.6 ps and hold
by 10.4 ps, hold cells fell to 7,032, power is 132.706 mW and standard-cell
leakage at SS 1.495 mW, 31.2% under release 1.2's.

| Release | Commit | Build and sign-off | Run | Record |
|---|---|---|---|---|
| 1.4 | e98d250 (flow, recovery stage and its clock pin step from the RTL on the frozen outline; RTL as at 8a5d0c8) | `make signoff` | r18 (r17 at 3a8d519 failed on one clock pin's slew at TT; r16 on the derived outline stopped by the audits' time-out) | runs/signoff_r18.rst, runs/signoff_r17.rst, runs/signoff_r16.rst |
| 1.3 | 24d8b54 (recovery on 1.2's database) | `make signoff` at 87cbd7a | r14 | runs/signoff_r14.rst |
| 1.2 | 02e4dee (hash ECO on 1.1's database) | `make signoff-1.2` at 87cbd7a | r13 | runs/signoff_r13.rst |
| 1.1 | f7d99b7 (RTL frozen at dfb5d8f) | `make signoff-1.1` at 87cbd7a | r11 | runs/signoff_r11.rst |
| 1.0 | e106aa7 | flow of that commit | h4 | runs/signoff_h4.rst |

Releases 1.1 to 1.3 build at commit 87cbd7a, the last commit whose `rtl/`
holds the RTL of release 1.1. The hash ECO's patch, design list, cone
search and layout stage (`eco/hash.patch`, `eco/design.json`,
`eco/eco.mk`, `eco/cones.py`, `eco/hash_eco.tcl`) and the configurations
`signoff/l2tlb_eco.toml` and `signoff/l2tlb_rec.toml` stay in the tree
for them, outside the build and CI.

![Release 1.4 (run r18): cells moved to RVT in green, from SLVT to LVT in yellow, removed hold cells in red at their places in the flow's layout](runs/layout_1_4.png)

## Targets and results

Each figure names the commit and the run that produced it. Runs are recorded
in [runs/](runs/), with the table of runs in `runs/runs.csv`. Run r18 is
`make signoff THREADS=7 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record` in a clean
clone of commit e98d250 (made at 87b473b and fast-forwarded during the
flow), with build/ on an empty cache folder and the locked files beside
the clone (runs/signoff_r18.rst). It ran the project's
own checks (gate, views, clock, rules, scan shift, four-state, equivalence,
floorplan, route, collision) after the sign-off. Run r14 is release 1.3's
run of the same kind (runs/signoff_r14.rst).

| Target | Specification | Release 1.4 (e98d250, r18) | Release 1.3 (24d8b54, r14) | State |
|---|---|---|---|---|
| Setup, SS, 5% OCV, extracted | no negative slack at 869.565 ps | 7.6 ps in func mode at SS; r18's slack check passed at every corner in both modes (36 of 36 items) | 5.0 ps | met |
| Hold, all corners | no negative slack | 10.4 ps at FF (sign-off), 16.5 ps at SS (`make rec-gate`) | 10.3 ps at FF, 21.2 ps at SS | met |
| Instances | about 85,000 | 70,006 synthesized (sign-off's count); 94,629 placed cells | 72,172; 93,505 | met at placement |
| Fill buffer entries | 48 asked, 16 to 56 accepted | 40 built, the size nearest 85,000 instances that passes the center check (doc/spec.rst, section 13.2) | 40 | within the accepted range |
| Starting utilization and outline | 62%, 4:1, outline fixed at RTL freeze | the frozen outline, 470.88 x 117.72 um (55,432 um2), which release 1.4's netlist fills to 61.8% | 470.88 x 117.72 um, kept | met |
| SLVT share | at most 25% | 11.5% of standard cells after the recovery (18.0% in the flow's final) | 9.9% | met |
| Lookups per 1000 cycles, hit latency, sweep | at least 1980; at most 6 cycles; at most 600 cycles | 2000, 6, 522 (bench of r18, 16 of 16 items) | 2000, 6, 522 | met |
| Collision figures of the set hash | at most 5% after an upper-bit rekey, at most 50% for one key bit | 0.46% (worst pair 1.72%); 25.23%, worst bit 39 (`make collision` in r18) | 0.46% (worst pair 1.72%); 25.23% | met |
| Equivalence and RTL match of the final netlist | proved | equiv and rtl pass; `make equivalence` on the recovered netlist: EQUIVALENT | pass; EQUIVALENT | met |
| Bench on the netlist | passes | gatesim 24 of 24 items | gatesim 24 of 24 items | met |
| Bench coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 in control | 100% lines, 100% branches; 90.0% and 90.0% (survivors 13, 26, 28, 92, 103) | 100 / 99.75%; 90.0 / 85.0% | met |
| Clock insertion, skew and slew | 380 ps, 60 ps; sign-off's port register skew and clock slew limits | `make check-clock` on the recovered layout in r18: clk_core 376.3 ps at SS, skew 56.7 ps SS and 42.9 ps FF; clk_axi 373.4 ps, 5.5 ps. Sign-off's `clocks` check, 16 of 16 items: port registers within 25.4 ps at SS (limit 43.5 ps), worst register clock slew 44.4 ps at TT (limit 60 ps) | clk_core 391.9 ps at SS, skew 56.5 ps; port registers within 28.9 ps | met |
| Detailed routing | no marker, no open | 0 router markers, 0 wiring faults, 0 unrouted nets in the flow (`make check-route`); sign-off's routing passes | 0, 0 | met |
| DRC, LVS, grid | clean, in one piece | drc, lvs and grid pass | all pass | met |
| Slew, capacitance, port buffers | Liberty's limits; a buffer at each switching port | electrical passes (13 of 13 items) | passes | met |
| Static IR drop | 2% per rail | 1.28% on each rail (8.08 mV of 630 mV on VDD, 8.05 mV on VSS) | 1.28% | met |
| Rule report (clock trunk, leaf layers, reserved tracks, supply layers, padding) | clean | CHECK PASS: no trunk wire below M6 on 543 trunk nets, no leaf wire above M5, nothing on a reserved track, padding clean on 40,991 padded cells | CHECK PASS | met |
| Scan shift | every chain flushes | 8 of 8 chains on the recovered netlist (3,310 shifts) | 8 of 8 | met |
| Four-state check | no control output unknown after reset | passes on the RTL and on the recovered netlist | passes | met |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS in r18: 28 checks passed; frozen, antenna, rebuilt, levels, faults and record not applicable (runs/signoff_r18.rst) | SIGNOFF PASS on r14 | met |

Open: the recovery's power bar (below) and CI's time (below). The macros' timing and power are estimates, because their views are typical only.

## The fault repairs

The four repairs are in `rtl/l2tlb_sweep.sv` and `rtl/l2tlb_fill_buffer.sv`
(doc/spec.rst, sections 6 and 8; doc/interface.rst, sections 2.4, 5.3 and
8). Each has a bench program that fails on the RTL of release 1.3 and passes
on release 1.4's, and runs inside one of the twelve runs after a core reset
(doc/verification.rst).

| Fault | Repair | Program (run) |
|---|---|---|
| A probe, install or lookup in the cycle of a mask sweep's start left out a way that another domain had just taken | the sweep takes the new mask's ways in its start cycle | `mask_handover` (rekey) |
| Several hitting fill buffer entries returned the OR of their translations | a priority tree gives the lowest hitting entry's whole translation | `buffer_versions` (buffer_full) |
| The invalidation poison reached the fill buffer's searches two cycles after acceptance | the fill buffer registers the accepted request at the acceptance edge | `poison_timing` (invalidate) |
| An invalidation waited for its own domain's rekey sweep and ended up to 990 cycles after acceptance | the invalidation sweep joins the running pass; the probe's round-two key bits are registered beside round one | `rekey_invalidate` (rekey) |

The sweep's per-domain busy flags are registered from the sweep registers'
next state, with the same value in every cycle, so that the install pick
and the lookups start from a flop. The changes were reviewed once by a
reviewer who had no part in them; findings R1 to R3 (all minor) and their
cover are in doc/design_review.rst, section 6.

An ECO on release 1.3's database was not taken: the cone search stops on
the new registers, and the priority tree changes the select of every result
bit of both ports (runs/release_1_4.rst, section 1). The first runs of the
unchanged flow on the new RTL missed setup by 107.5 ps (run t0, hash only)
and 39.8 ps (run f1, with the repairs). With repair allowed to trade more
area for slack and timing-driven placement allowed to rebuild cones of
logic (`tools/hooks/session.tcl`), run f2b met setup from detailed routing
on, at 7 threads, which the flow now pins.

## The recovery stage

The recovery of release 1.3 runs unchanged as a stage on the flow's final
database (`eco/recover.mk`; plan, review and runs in runs/recovery_plan.rst,
doc/design_review.rst section 5, runs/recovery.rst and
runs/release_1_4.rst section 3).

- Timing. Every decision is timed on OpenROAD's extraction, which sign-off
  runs. The router's own extraction read hold up to 11.7 ps and setup up to
  38.4 ps apart from sign-off on 1.2's layout. The stage's figures come from
  OpenROAD's timer, one mode and corner a session, which read every
  endpoint of 1.2's and 1.3's layouts equal to sign-off
  (runs/correlation.rst).
- Margins. Hold and setup margins of 9 ps are the correlation bar's 3 ps
  plus 6 ps for hold inside the core (doc/spec.rst, section 12.4).
- Swaps. Data-path cells move from SLVT to LVT and from LVT to RVT in tiers
  by setup slack at SS. An endpoint under 25 ps may lose at most 0.3 ps,
  and cells without a timed path keep their threshold.
- Hold cells. A hold cell goes when every path through it and from its
  driver keeps the hold margin, less its own delay and a 3 ps guard, at FF
  and SS in both modes. A second round puts back what the new extraction
  finds under the margin.
- Clock pins. A register whose clock pin slew at SS is over 50 ps moves
  beside its leaf buffer, to the nearest free site with a straight run to
  the buffer that crosses no macro, and its nets are routed again
  (`make rec-clock`, doc/spec.rst section 12.1). The stage fails if any
  register clock pin is still over 50 ps after extraction;
  `make rec-clock-check-before` runs the same check on the hold rounds'
  layout.
- Gate. `make rec-gate` compares the final timing with the flow's on the
  same extraction, endpoint by endpoint.

The table below gives the recovery's own targets on release 1.4 against
release 1.3, from run r18 unless another run is named. The hold cell and
leakage bars are those set for release 1.3.

| Target | Bar | Release 1.4 | Release 1.3 (r14) | State |
|---|---|---|---|---|
| Hold cells | at least 2,000 fewer than the start | 7,032 left of 13,370, 6,338 fewer (1 put back); every endpoint keeps the 9 ps hold margin (10.4 ps at FF, 16.5 ps at SS) | 7,295 left of 13,872 | met |
| Standard-cell leakage at SS | at least 30% under release 1.2's 2.172 mW | 1.495 mW, 31.2% under (scripts/leakage.py on r18's power table, runs/recovery/leakage_r18.txt, equal to r17's) | 1.582 mW, 27.2% under | met |
| Total power (power_mw) | under release 1.3's 132.632 mW | 132.706 mW (r18); 132.12 mW on the derived outline (r16) | 132.632 mW | missed by 0.074 mW |
| Cell area (cell_area_um2) | under release 1.3's 11,660.5 um2 | 11,571.7 um2 (r18) | 11,660.5 um2 | met |
| Setup endpoints within 20 ps at SS | at most twice the start's count | 32 (start 32, `make rec-gate`) | 31 (start 21) | met |
| Stage timing against sign-off | 99th percentile 2 ps, worst 3 ps | 0.00 ps at every endpoint in both modes, 28,447 to 28,457 endpoints a check (`make rec-correlation` on r18's sign-off folder, runs/recovery/correlation_r18.txt) | 0.00 ps at every endpoint (run q4) | met |
| SLVT share | at most 25% | 11.5% of standard cells | 9.9% | met |
| Stage figures | recorded | 51,099 cells swapped, 44,995 resized in place, 6,338 removed, 0 added, 1 register moved by the clock pin step, 6,344 nets rerouted | 50,545 swapped, 6,577 removed | recorded |

## Weaknesses

Weaknesses of release 1.4, found by the review, the runs and the helpers'
probes:
- On the frozen outline release 1.4 has less timing room than the derived
  outline of run r16 gave: 32 setup endpoints within 20 ps at SS against
  4, twice the SLVT share (11.5% against 5.8%), and standard-cell leakage
  of 1.495 mW against 1.261 mW (runs/outline.rst). Its total power is
  0.074 mW over release 1.3's (r18), which the recovery's power bar asks
  to stay under.
- Timing closure rests on one placement. Run f2a, with only the area
  setting, overflowed global routing, runs t0 and f1, which differ only
  in the repaired logic, ended 67 ps apart, and on the frozen outline run
  out1 missed setup by 190 ps after detailed placement until port buffers
  were kept (out2). A later RTL change may need another closure round.
- The recovery's clock pin step was set from one case, r17's register: it
  checks slew at SS in func mode only, on OpenROAD's extraction, and fails
  rather than moves a register that has no free site within 80 um with a
  straight run to its leaf buffer. Placement itself still can put a
  register behind a macro from its leaf buffer.
- The new bench programs sweep narrow windows (probe offsets -3 to +4,
  install retires -1 to +6 around the mask sweep's start). `mask_handover`
  relies on the rule that an install takes the lowest invalid way, so a
  change of that rule would leave it without its target rather than fail.
  The bench runs at the built `FILL_ENTRIES` of 40; the programs were run at
  16 and 56 only in scratch copies, against trial repairs.
- Sign-off's `rtl` check rests 6 of its 41,565 compare points on 20,000
  random cycles (fill buffer free-entry flags) rather than a proof; the
  equivalence proof of `make equivalence` covers the netlist against the RTL.
- CI takes longer than its 30-minute aim. It checks the flow's own layout
  and leaves the recovery to `make signoff`. The CI service took 2,014 s
  for commit 8dabb40, the first landing on the frozen outline, and
  2,115 s for d55bbc7, the landing after release 1.4's sign-off
  (runs/ci_8db24fc.rst); a trial in a clean clone on that outline took
  2,043 s, of which the flow took 1,688 s. The recovery's scripts are
  therefore exercised only by `make signoff`.
- Sign-off's clock and SDC audits take close to three hours on release
  1.4's netlist (2 h 37 min and 2 h 54 min in r17; the four audit checks
  ended 10,795 s into r18's sign-off), against 61 minutes for
  release 1.3 in r14. With the same sign-off command, a scratch audit of
  release 1.3's rebuilt layout ended its first pass of func ports in 61
  minutes, against about 98 for release 1.4 (runs/signoff_r17.rst, section
  4), so the slowdown belongs to the netlist. Its cause within the netlist was not
  found, and a whole `make signoff` takes about four hours (244 minutes in
  r18).
- Mutants 13, 26, 28, 92 and 103 survive; doc/verification.rst, section 5,
  gives the reason for each.

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification (`spec.rst`), port and register behaviour (`interface.rst`), integration notes, review table, protocol models, verification plan |
| `rtl/` | SystemVerilog, one module per file; `design.json` lists the files |
| `model/` | reference model, SRAM models, Murphi models |
| `tb/` | self-checking testbench (twelve runs), the four-state and scan shift benches, and the open items (`tb/pending`) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/`, `scripts/` | the project's own layout stages and checks |
| `tools/` | the tool layer: commands, synthesis script, hooks, versions ([tools/README.rst](tools/README.rst)) |
| `eco/` | the recovery stage (`recover*`, extraction, timing and gate scripts), and the hash ECO of release 1.2, which builds at commit 87cbd7a |
| `signoff/` | the configuration of the block (`l2tlb.toml`), the locked limits, and the configurations of releases 1.2 and 1.3 |
| `runs/` | run records and the table of runs |
| `tests/cases/` | bad inputs that the project's own checks must reject |

## Use

The tools the project needs are the machine's `signoff` command, which is the
project's sign-off, and the tools listed in [tools/README.rst](tools/README.rst).

| Command | Result |
|---|---|
| `bash .ci/run` | the test command: installs what it uses and runs `make ci` |
| `make ci` | in two phases of two branches side by side (7 and 4 threads): the flow to the GDS beside the function checks of the sign-off, the collision figures, the four-state check on the RTL and the bad cases of the project's checks; then the equivalence proof, the view, clock and rule checks, early sign-off, the floorplan and route checks, scan shift and the four-state check on the flow's final layout |
| `make flow` | synthesis to the routed, filled database and the GDS under `build/l2tlb/` |
| `make rec` | the recovery on the flow's final database, to `build/rec/final/` |
| `make signoff` | the flow, the recovery, the whole sign-off of `signoff/l2tlb.toml`, the floorplan and route checks, `make rec-checks` (the gate and the project's checks on the recovered database) and the collision figures; `SIGNOFF_JOBS` sets the sign-off's jobs apart from the flow's `THREADS`, and `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make rec-timing`, `make rec-gate`, `make rec-correlation REC_SIGNOFF_OUT=DIR` | the stage's endpoint timing of the flow's and the recovered layouts, the gate, and the comparison with a sign-off folder |
| `make rec-clock`, `make rec-clock-check-before` | the recovery's clock pin step (registers with a slow clock pin moved beside their leaf buffers, then checked), and its check run on the layout before the step, where it fails if the step had a register to move |
| `make rec-port-slack` | the worst setup slack of each port group on the recovered layout (doc/spec.rst, section 13.4) |
| `make rec-handoff`, `make rec-picture` | the hand-off views under `build/rec/handoff/` (GDS, LEF abstract, Liberty at SS and FF, netlists, SPEF, SDC of each mode, rule report), and the layout picture |
| `python3 scripts/leakage.py TABLE [TABLE]` | standard-cell leakage by class from sign-off power tables |
| `make collision`, `make collision-bad` | the set collision figures of the reference model, and their failure on a copy with release 1.1's hash |
| `make model` | the Murphi protocol models (outside CI) |
| `runs/readback/readback.sh HANDOFF_DIR OUT_DIR` | the hand-off views read back in KLayout and OpenSTA, as figures (runs/handoff_readback.rst) |
| `make picture`, `make drop-map IR_DIR=...` | the flow's layout picture and the drop map of a sign-off |
| `make trunk-steps`, `make hold-endpoints` | the surroundings of any trunk wire below M6 in the rule report (runs/trunk_steps.rst), and every hold endpoint at FF for runs/hold_compare/compare.py |

`build/` may be a link to a cache folder. Every stage reruns when the content of
its inputs changes.
