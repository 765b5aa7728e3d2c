..
   ----------------------------------------------------------------------------
   clock_layers.rst
   Clock skew and trunk layers, runs h0 to h2
   ----------------------------------------------------------------------------

=================================
Clock skew and trunk layers
=================================

1. Failure
==========

Run h0 is the flow of commit aceca81 rebuilt from an empty build folder on
a new machine. It gave run g6's layout figure for figure (setup -21.4 ps at
SS after the repair stage, 5 wiring loops) and its faults: clk_core skew of
94.1 ps at SS and 77.6 ps at FF against 60 ps, 3,235 clock trunk wires
below M6 on 135 of 384 trunk nets, and setup missed on the lookup ports'
ready registers.

2. Cause
========

The arrival of every register and macro clock pin was read at the clock
tree stage (placement estimates) and at global routing (the router's
estimate). The tree was balanced to 51.9 ps at the clock tree stage. At
global routing the sinks west of x = 160 um came 31.7 ps later on average
than those east of it, and the latest were 125 ps later than estimated.

.. table:: clk_core arrivals of run h0 at SS (ps)

   ========================  ===========  ===========
   Figure                    Clock tree   Global route
   ========================  ===========  ===========
   Mean, x < 160 um          369.6        420.7
   Mean, x >= 160 um         366.9        389.0
   Latest sink               397.6        494.4
   Skew                      51.9         128.9
   ========================  ===========  ===========

The path to ``u_bank0.u_way0.owner_q`` shows where the time went. Up to the
leaf buffer ``clkbuf_leaf_1_clk_core`` the two estimates agree within
3 ps. The next three nets drive only clock buffers and clock gates, so the
flow counted them as leaf nets and held them to M2 to M5. The stage each
of them ends (its driver and its wire, midway between early and late) took
34 to 46 ps more at global routing than at the tree stage.

.. table:: Nets into bank 0's way gates in run h0

   ===========================  ======  =============  ============  ==============
   Net                          Span    Routed length  Stage delay   Routed layers
                                (um)    (um)           added (ps)    (um)
   ===========================  ======  =============  ============  ==============
   ``clknet_leaf_1_clk_core``   204.7   297.7          33.8          M4 163, M5 133
   ``clknet_leaf_7_clk_core``   31.6    104.5          33.7          M4 21, M5 75
   ``clknet_leaf_21_clk_core``  75.5    168.9          45.5          M4 32, M5 137
   ===========================  ======  =============  ============  ==============

These nets run between the macros of bank 0, which block M1 to M4, and
around the way channels. The trunk levels above them were routed on M6 and
M7 within 10% of their span.

The trunk wires below M6 were almost all short steps. Of the 3,235, 3,193
were under 1 um and the whole came to 466 um against 27,186 um of trunk on
M6 and M7. A typical one, on ``clknet_0_u_fill_buffer__01177_``, leaves
its M6 track through M5, runs 0.1 um on M4 and comes back up two tracks
further on. The trunks carried twice the layers' spacing on M6 and M7,
which they could not keep beside the supply stacks' pads on their track,
while M4 and M5 had no such rule.

3. Fixes
========

Each fix was judged on a probe before it went into a whole run.

- Nets into clock gates now count as trunk nets (``clock_net_levels`` in
  ``flow/corners.tcl``, and the rule report). They lie above the final
  buffer level, so M6 and M7 carry them and global routing prices them
  there. Run h1 is h0 with this change alone. At global routing its skew
  read 59.0 ps at SS and 50.9 ps at FF, the west and east means were
  377.6 and 382.5 ps, and setup read -4.7 ps against -39.3 ps.
- The trunks keep twice the spacing through global routing and lose it
  before detailed routing (``flow/route_detail.tcl``). Probe t1 routed h1's
  global routes without the rule and without repair: 5 trunk wires below
  M6 on 2 nets, against 3,235 on 135. Run h2 dropped the rule already
  before global routing. It also left few wires below M6 (17 on 4 nets),
  but clk_core came out 13 ps later on average and its skew read 67.5 ps,
  so the rule stays for global routing.
- The macro clock pins were the latest sinks of t1, 8 to 23 ps after the
  registers of the leaf buffer whose twin clocks them, at the tree stage
  and routed alike. ``flow/cts.tcl`` now chooses that leaf 20 ps ahead of
  the register mean. In h2 the macros sat -20 to +15 ps from the register
  mean, against +4 to +29 ps in t1.
- The insertion allowances follow t1's routed means: clk_core came out
  10.8 ps and clk_axi 17.4 ps later than at the tree stage.
- The repair rounds after detailed routing had only the hold cells (no
  SLVT at all). With the SLVT repeaters and two-input gates, h0's repair
  stage read -17.7 ps against -21.4 ps (probe e3). h2 still missed by
  11.6 ps on the lookup ports' ready registers, whose paths kept LVT
  complex gates. With every SLVT logic cell (flops, latches, clock gates
  and delay cells barred) the repair stage of h2 met setup by 0.7 ps at
  13.4% SLVT (probe e4).
- The repair rounds left five rings of wire on clock leaf nets at M1.
  ``finish_route`` in the ECO stage's check opens them; on h0's repaired
  layout it left no ring and no marker, in 7 s.
- After these, run h3 met setup in the flow (1.4 ps at SS) and its whole
  sign-off met slack (7.9 ps in func mode at SS, 5.3 ps of hold at FF),
  but clk_core's skew read 67.0 ps at SS. Its earliest registers, behind a
  few leaf buffers and clock gates of bank 0's log and the configuration
  column, came 33 to 41 ps before the mean, and the latest, behind fill
  buffer entry gates, 26 ps after it. The ECO stage (``flow/eco.tcl``) now
  gives each leaf driver whose earliest register comes more than 30 ps
  before the mean a BUFx2 at its clock input, and the repair rounds route
  the changed nets. A first probe (e5) delayed 20 groups, but rerouting
  their feed nets hastened two others, and skew read 65.6 ps. A second
  pass after the first repair, with one more repair behind it, delayed
  those 4 groups too (probe e6; run h4 at 8 threads gave the same layout).
- The tree builder's skew bound (``-max_skew``) was tried at 30 ps against
  40 ps. The builder keeps 40 ps back for legalizing and routing whatever
  the bound, and built the same tree (probe p1, stopped at the tree
  stage). The router's own tree repair on the routed layout (probe c1)
  changed no cell while the tree cells were FIRM, and its round was taken
  back once they were not, at an unchanged skew on its own measure.

4. Results
==========

The figures below are from the project's clock, rule and route checks on
each run's final layout, with the flow's own extracted timing.

.. table:: Final layouts, runs h0 to h4

   ==========================  ===========  ===========  ===========  ===========
   Figure                      h0           h2           h3           h4
   ==========================  ===========  ===========  ===========  ===========
   clk_core skew, SS           94.1 ps      67.5 ps      67.0 ps      55.0 ps
   clk_core skew, FF           77.6 ps      46.7 ps      42.2 ps      37.8 ps
   clk_core mean, SS           383.0 ps     390.4 ps     385.1 ps     385.5 ps
   clk_axi mean, SS            388.0 ps     380.9 ps     379.5 ps     379.5 ps
   Trunk wires below M6        3,232 on     17 on 4      17 on 3      17 on 3
                               134 nets     nets         nets         nets
   Setup WNS, SS (flow)        -21.2 ps     -11.6 ps     1.4 ps       1.4 ps
   Hold WNS, SS / FF (flow)    20.9 / 10.0  17.6 / 10.0  15.9 / 10.1  21.1 / 10.1
   Wiring faults               5            0            0            0
   Router markers              0            0            0            0
   SLVT share                  13.0%        13.4%        17.1%        17.1%
   ==========================  ===========  ===========  ===========  ===========

The h0 column gives the final figures of run g6. Run h0 reproduced g6's
timing and wiring figures exactly, and its clock and rule checks were run
on its detailed route only (3,235 trunk wires below M6 on 135 nets there).
The whole sign-off of run h4 is recorded in ``runs/signoff_h4.rst``.

5. Open
=======

- 17 trunk wires below M6 remain on 3 nets, steps of 0.2 um or less. Each
  lies 1 to 4 um from a buffer pin of its net in the north strip at
  x = 289 to 367 um, on the way between the pin and M6, beyond the rule's 0.5 um reach
  around a pin. They stay in ``signoff/pending`` with the three attempts.
- The early groups are found on the flow's own extraction. The latest
  registers, behind fill buffer entry gates that stand up to 57 um from
  their registers, were not moved, so the skew margin is 5.0 ps at SS.
- The macro lead of 20 ps is one figure for every macro. One macro clock
  pin of h3 came 19 ps before the register mean.
