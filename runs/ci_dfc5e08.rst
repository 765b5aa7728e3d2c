..
   ----------------------------------------------------------------------------
   ci_dfc5e08.rst
   CI run at commit dfc5e08 and the sign-off of its layout
   ----------------------------------------------------------------------------

==========================================
CI run at commit dfc5e08 and its sign-off
==========================================

1. CI
=====

CI ran ``bash .ci/run`` on commit dfc5e08 in 3,582 s. The flow passed in
2,940 s, and 15 of 17 steps passed:

::

   FAIL   check-clock                 8 s
          OPEN   skew_clk_core_slow           81.1 ps (limit 60), 370.3 to 451.3 ps
          FAIL   insertion_clk_core           mean 402.2 ps at slow (target 380 +- 20)
          OPEN   skew_clk_core_fast           64.8 ps (limit 60), 251.7 to 316.5 ps
   FAIL   check-rules                 9 s
          OPEN   trunk_layers                 3633 wires below M6 away from pins, on 202 of 602 trunk nets
          FAIL   leaf_layers                  1 wires above M5 on 1 of 1242 leaf nets

The same commit's flow was run here at eight threads (run p) and gave the
same layout: the clock and rule checks printed the lines above figure for
figure, and the route check read -102.4 ps of setup at SS.

The clock tree had been brought to 377.2 ps of mean insertion on placement
estimates, with one delay buffer at the port, and routing added 25 ps. The
leaf wire is a 0.1 um M6 jog between two M5 wires of
``clknet_leaf_10_u_bank0_u_way4__0124_``, which runs over a macro from a
leaf buffer at the south edge to one register 82 um north.

Both checks were right to fail. The clock tree stage now aims each clock's
placement estimate below the target by what routing added (20 ps for
clk_core, 5 ps for clk_axi), and adds a delay buffer only where it brings
the mean nearer the aim. The leaf jog is listed in signoff/pending, since
the router leaves a net's layer range where no other way joins its wires.

2. Whole sign-off of run p
==========================

``signoff run signoff/l2tlb.toml`` ran on the layout of run p in 103
minutes, beside other layout runs, and ended SIGNOFF OPEN: 24 items
passed, and ir, slack, clocks and electrical stayed open. Grid and LVS
passed, which the last whole run (final_72cf6bc, rail stacks thinned all
over) had failed on cut-off channel rows.

::

   OPEN  slack    fail setup/func/SS: -0.084062 ns, u_config.waymask[10]$_DFF_P_/QN to
                  u_fill_buffer.g_install[0].entry_q[90]$_DFF_P_/D; 618 of 28136 endpoints miss
                  fail hold/shift/SS: -0.040749 ns, rst_axi_n to u_axi_reset.first_stage$_DFF_P_/D
   OPEN  ir       fail drop/VDD: 4.3883 % (at most 2), 27.6 mV at clkbuf_leaf_4_clk_core (139.158, 86.4)
                  fail drop/VSS: 2.9414 % (at most 2), 18.5 mV at clkbuf_3_0_0_u_bank0_u_way5__0124_ (117.801, 86.67)
   OPEN  clocks   fail slew/func/TT: 92.464 ps (at most 60), u_bank0.u_way6.hit$_SDFF_PP0_/CLK; 26 of 12947 pins over
   OPEN  electrical
                  fail slew/func/SS: 128 pins over; worst rebuffer575/A 0.4789 ns (at most 0.32)
                  fail slew/func/FF: 3 pins over; worst u_fill_buffer.g_entry[27].request_q[25]$_DFF_P_/SE 0.3209 ns

The drop is worst in the north strip, where each rail keeps a via stack
under every second strap of its net. Run route_h, with a stack under every
strap, read 2.34% on VDD, and run m, with the same, did not route. Half
the slew misses are scan enable pins and the nets behind them, which the
flow's timing holds constant in the functional mode.

The shift-mode hold miss comes from the reset port, which shift mode clocks
at an input delay of 0 and functional mode leaves without a hold check.
The flow now times the shift mode beside the functional one at both
corners (two more timing scenes from the clock tree on), so that hold
repair sees it.

3. Clock skew
=============

The latest registers of clk_core in run p are bank 0 way 6's translation
registers, 54 ps after the mean on the timer's late arrivals. Their clock
gate stands at the macro's pin edge, 55 um south of them, and its subtree
root net runs 141 um on M7 and 48 um on M6 for sinks within 60 um. On
placement estimates the same registers were only 10 ps late. The tree
builder's own tree repair, tried on the routed design in a scratch run,
brought clk_core from 97.7 to 85.4 ps by its measure, but broke hold by
8.3 ps and left 24 pins over a limit, so it undid the round. The same
repair on global-route estimates changed nothing. Neither went into the
flow.
