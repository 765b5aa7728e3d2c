..
   ----------------------------------------------------------------------------
   release_1_4.rst
   Release 1.4: fault repairs in one new run
   ----------------------------------------------------------------------------

=========================================
Release 1.4: fault repairs in one new run
=========================================

1. Change
=========

Release 1.4 mends four faults of release 1.3 in the RTL of
``l2tlb_sweep.sv`` and ``l2tlb_fill_buffer.sv``:

- a mask sweep takes its new ways in its start cycle, so a way that changed
  hands is not left out of lookups, installs and probes for that cycle;
- one hitting fill buffer entry gives the whole translation (a priority
  tree, lowest index first), where the translations of all hitting
  entries were ORed;
- an invalidation poisons the fill buffer from the cycle after its
  acceptance, one cycle earlier than before;
- an invalidation sweep joins a running rekey pass of its own domain
  instead of waiting for its end, and the probe's round-two key bits are
  registered beside round one, so that a rekey edge between them cannot
  mix two keys.

The sweep's per-domain busy flags are also registered from the next state
of the sweep registers, which keeps their values and starts the install
pick and the lookups' way selection from a flop. Four bench programs
(``mask_handover``, ``buffer_versions``, ``poison_timing``,
``rekey_invalidate``) fail on the RTL of release 1.3 and pass on the
mended RTL (doc/verification.rst). The set hash patch of release 1.2 is
folded into the RTL, model and bench.

An ECO on release 1.3's database was not taken. ``eco/cones.py`` stops on
registers that the routed netlist lacks (44 endpoints, among them the
probe's key register and the renamed mask ways), and the priority tree
changes the select of every result bit of both ports over 40 entries, so
the result logic would have been copied whole into a layout with 5 ps of
setup slack. The layout is one new run of the flow from the RTL, followed
by the recovery of release 1.3 as a stage on the flow's final database.

2. Runs
=======

Runs t0 and f1 used the flow of release 1.1 unchanged at 8 threads. The
figures are the flow's own reports at SS (setup) and FF (hold).

.. table:: Layout runs of release 1.4

   ====  ===================================  ========  ========  ========  ========  ==========
   Run   RTL and settings                     Tree      Global    Detailed  Final     Final hold
                                              (ps)      route     route     setup     SS / FF
   ====  ===================================  ========  ========  ========  ========  ==========
   t0    hash folded in, no repairs           -157.5    -167.1    -98.6     -107.5    33.1 / 17.0
   f1    the four repairs                     -63.9     -160.1    -38.9     -39.8     31.0 / 20.0
   f2a   f1, busy flags registered, area      -208.7    failed    -         -         -
         per period 20, 7 threads
   f2b   f2a with cone rebuilding in timed    -5.6      -1.6      7.0       7.3       30.5 / 20.0
         placement, 7 threads
   f2c   f2b at 8 threads                     stopped   -         -         -         -
   ====  ===================================  ========  ========  ========  ========  ==========

Run t0 ended with 400 endpoints under zero at SS. All of the worst started
at ports: the lookup VPN to both ports' ready registers through the bank
parity (-109.3 ps on the final extraction), the squash tag to the response
registers (-97.8 ps), the walker answer to the fill buffer's entry state.
Port delays count from the register nearest the tree's mean arrival, at
the late derate, and the capture runs at the early derate, so a port path
loses about 40 ps of OCV that a register path of the same registers
recovers as reconvergence pessimism. The capturing registers sat within
13 ps of the mean in the flow's timing, so the loss is the derate, as in
release 1.1, and not a skew fault. The logic of these paths is that of
release 1.1, which met them. Run f1 met the same paths better but failed at
global routing on the sweep's domain register to the fill buffer's install
registers (-160.1 ps), a path through the per-domain busy flags, the
install pick and the entry data select.

In both runs the repair rounds stopped with laypnr's note that a further
step gained less than it cost: 1% of the period was worth 1.2% (t0) and
2.3% (f1) of the cell area, while the core's free area was larger than
the cells' area. Run f2a let repair trade area for slack more freely and
registered the busy flags. Its placement overflowed global routing at the
west end, over bank 0's ways (GRT-0116). Run f2b also let timing-driven
placement rebuild cones of logic. It met setup from detailed routing on.
Its settings are in the flow (``tools/hooks/session.tcl``) and the flow
pins 7 threads.

Each setting was tried once, and the layout moves far with any change of
the netlist: t0 and f1 differ only in the repaired logic and moved by
67 ps at the final stage. Run f2b's result is therefore one placement that
met, not a measured gain of each setting. Run f2c, f2b's settings at 8
threads, was stopped at the clock tree stage to free the cores.

3. Recovery on the new layout
=============================

``make rec`` ran the recovery unchanged on run f2b's final database
(run q5, 7 threads). The table sets it beside run q4, the same stage on
release 1.2's database.

.. table:: Recovery stage

   ==============================  ==========  ==========
   Figure                          q5 (1.4)    q4 (1.3)
   ==============================  ==========  ==========
   Cells swapped                   53,399      50,545
   Hold cells before               11,892      13,872
   Hold cells removed              5,608       6,577
   Hold cells put back             1           0
   Hold cells after                6,284       7,295
   Cells resized in place          47,952      44,220
   SLVT share after                5.8%        9.9%
   Setup after swaps (router)      6.9 ps      7.0 ps
   ==============================  ==========  ==========

The gate (``make rec-gate``) timed both layouts on OpenROAD's extraction
with OpenROAD's timer, one mode and corner a session:

::

   check               start worst  final worst  misses
   func SS setup              9.02         7.88       0
     note u_instruction_port.req_ready$_SDFF_PP0_/D 7.88 ps (start 9.02 ps)
   func SS hold              29.93        21.21       0
   func FF hold              16.52        10.51       0
   shift SS setup          4543.77      4493.31       0
   shift SS hold             29.93        21.21       0
   shift FF hold             16.52        10.51       0
   setup endpoints within 20 ps at SS: start 4, final 4
   GATE PASS

``signoff run signoff/l2tlb.toml --only slack,electrical -j 4`` on the same
layout (run g5) passed 36 of 36 slack items and 13 of 13 electrical items,
with ``setup_slack_ns=0.007882`` and ``hold_slack_ns=0.010511``, equal to
the gate's figures.

4. Release run
==============

Run r15, ``make signoff`` of commit 8a5d0c8 in a clean clone, rebuilt
run f2b's final DEF and run q5's recovered DEF byte for byte
(runs/signoff_r15.rst). Its sign-off passed every check that ended, but
the clock and SDC audits had not ended at landing, so the release has no
verdict yet. The project's own checks ran in the checkout on q5's layout
and passed:

::

   VIEWS PASS (and the bad case fails on liberty_ff, as it must)
   pass   skew_clk_core_slow           53.5 ps (limit 60), 365.1 to 418.6 ps
   pass   insertion_clk_core           mean 385.9 ps at slow (target 380 +- 20)
   CHECK PASS                           (clock, and rules: 0 trunk wires below M6)
   scan shift: all 8 chains passed after 3310 shifts
   XCHECK PASS                          (RTL and recovered netlist)
   Verdict: EQUIVALENT (exit 0)
   pass   start_utilization            0.620 (target 0.62)
   pass   center_density               worst 20 um bin 0.662 with padding (limit 0.70)
   route_markers 0, route_wiring 0, route_unrouted 0, setup 7.3 ps, hold 20.0 ps (flow)

CI's early sign-off (``make ci-early``) on the flow's detailed placement of
the same run passed its five checks, ``sdc`` among them with 21 of 21 items
in 327 s, and the bad cases of the floorplan, clock, rule and route checks
failed as they must (``make check-floorplan-bad check-clock-bad
check-rules-bad check-route-bad``).
