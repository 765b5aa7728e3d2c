..
   ----------------------------------------------------------------------------
   hold_margin.rst
   Hold at FF, flow against sign-off, and the repair margin
   ----------------------------------------------------------------------------

==========================================
Hold at FF: flow against sign-off
==========================================

1. Failure
==========

On the layout of run h4 (release 1.0) the whole sign-off read hold at FF
as 1.19 ps, while the flow's final timing of the same layout read 10.1 ps.
The flow repaired hold to a margin of 10 ps in every stage from the clock
tree on.

2. Cause
========

The worst path of the sign-off, u_axi_slave.read_address[4] (clk_axi) to
u_config.read_data[8] (clk_core), was timed with one input of the
sign-off's set at a time in place of the flow's (sessions of the router
and of OpenROAD with two threads, in a scratch folder). Only the parasitics moved
it. The sign-off extracts the DEF with OpenROAD's extractor, the flow with
the router's own, with the same rules file and cut resistances. The two
networks differ in shape: the router cuts a long wire into segments of
about 49 ohm with the capacitance spread along them, where the sign-off's
extraction keeps a long run as one resistor with the coupling capacitance
on one node. Over 99,560 nets the sign-off's extraction holds 7.7% less
capacitance (219.4 against 237.7 pF), and on the long clk_core trunk nets
it gives more wire delay.

.. table:: Worst hold path of run h4 at FF, one input swapped at a time (ps)

   ==================================================================  =====  =====  ======
   Swap                                                                From   To     Change
   ==================================================================  =====  =====  ======
   Parasitics, flow to sign-off (flow libraries and database)          10.34  1.24   -9.10
   Libraries, LVT and SLVT to the sign-off's RVT, LVT and SLVT set     10.30  10.30  0.00
   Timer and database, flow to sign-off (flow parasitics)              10.34  10.30  -0.04
   Two corners and two modes to one FF corner                          10.34  10.34  0.00
   ==================================================================  =====  =====  ======

Derates and hold uncertainty (8 ps) come from the same SDC in both, and
the path crosses from clk_axi to clk_core, so it has no reconvergence
credit. On the path, the capture clock arrives 5.84 ps later at sign-off
(6.39 ps more wire delay on the clk_core trunk, 3.87 ps of it on
clknet_1_0_0_clk_core), and the launch clock and the data arrive 1.71 and
1.56 ps earlier through lighter loads.

The path is in the flow's own timing at 10.34 ps, 14th of 28,370
endpoints. The flow's report shows five paths a group, so it did not list
it.

3. Before
=========

The table below sets the sign-off's ten worst hold endpoints of run h4 at
func FF beside the flow's slack of the same endpoints
(runs/hold_compare/compare.py on the flow's endpoint report and the
sign-off's timing folder).

.. table:: Run h4, worst sign-off hold endpoints at FF (ps)

   ================================================  ========  =====  ==========
   Endpoint                                          Sign-off  Flow   Difference
   ================================================  ========  =====  ==========
   u_config.read_data[8] D (from clk_axi)            1.19      10.34  -9.15
   u_config.read_data[7] D (from clk_axi)            3.21      12.84  -9.63
   u_fill_buffer.g_install[0].set_q[1] SI            5.26      12.98  -7.73
   u_config.g_key_next[2].key_half[11] D (clk_axi)   5.98      15.59  -9.62
   u_bank0.g_pair[0].vpn_q[29] SI                    6.40      10.39  -3.99
   u_bank0.u_way2.u_ram.u_macro addr_in[3]           6.45      11.84  -5.39
   u_fill_buffer.g_install[0].set_q[5] SI            6.63      14.07  -7.44
   u_bank1.l1_key_q[6] SI                            6.77      10.32  -3.56
   u_config.g_key[2].key_register[14] D              6.95      10.39  -3.44
   u_bank0.u_way2.xlate[45] SI                       6.97      10.85  -3.88
   ================================================  ========  =====  ==========

Over the 5,351 endpoints under 20 ps in the flow, the sign-off reads up to
9.63 ps less, 4.02 ps at the first percentile and 0.53 ps at the median.

4. Fix
======

The hold margin of the repairs is 20 ps in every stage (flow/cts.tcl,
where the reason is written, route_global.tcl, route_detail.tcl and
eco.tcl). Half of it is the earlier margin, for the wires to come and the
loss when the block is timed flat in the core. The other half covers the
largest difference between the two extractions, 9.63 ps.

5. After
========

Run h5 is the flow of this change from the clock tree stage on, with the
trunk reroute of runs/trunk_steps.rst, at eight threads. The flow's final
timing read hold 26.0 ps at SS and 20.0 ps at FF, and setup 0.8 ps at SS
(1.4 ps in run h4). ``signoff run --only slack,electrical`` on its layout
read hold 12.5 ps and setup 8.8 ps (7.2 ps in run h4).

Run r11 is ``make signoff`` of commit f7d99b7 in a clean clone, whose
layout equals run h8's (runs/signoff_r11.rst). Its flow reads hold 29.4 ps
at SS and 20.0 ps at FF and setup 1.4 ps at SS. The table below sets the
sign-off's ten worst hold endpoints at func FF beside the flow
(``make hold-endpoints`` and runs/hold_compare/compare.py).

.. table:: Run r11, worst sign-off hold endpoints at FF (ps)

   =======================================  ========  =====  ==========
   Endpoint                                 Sign-off  Flow   Difference
   =======================================  ========  =====  ==========
   u_bank0.u_meta.u_macro addr_in[3]        12.74     20.51  -7.77
   u_bank0.u_meta.u_macro addr_in[6]        13.65     21.99  -8.34
   u_config.read_data[7] D (from clk_axi)   14.51     23.46  -8.95
   u_bank0.u_way6.u_ram.u_macro addr_in[3]  14.91     21.74  -6.84
   u_bank0.g_pair[3].vpn_q[4] SI            15.25     21.04  -5.78
   u_response.g_port[1].l2_lookup[54] D     15.54     22.96  -7.42
   u_bank0.u_way6.u_ram.u_macro ce_in       15.57     21.13  -5.56
   u_fill_buffer.ptw_req_vpn[21] SI         15.81     21.38  -5.57
   u_bank0.u_way2.xlate[34] SI              15.91     22.31  -6.40
   u_bank0.u_meta.u_macro addr_in[1]        15.94     24.40  -8.45
   =======================================  ========  =====  ==========

The worst hold at sign-off is now 12.74 ps against 1.19 ps in release
1.0. Over the 8,132 endpoints under 30 ps in the flow the sign-off reads
up to 9.49 ps less, 5.12 ps at the first percentile and 0.62 ps at the
median, so the gap itself is unchanged and the margin covers it. The worst
endpoints are now macro address and enable pins.

The margin costs cells. Run r11 has 107,643 cells after routing against
105,294 in run h4 (2.2% more), and its SLVT share is 14.4% against
17.1%, since the hold cells are LVT.

6. Not checked
==============

- The difference was measured on run h4 only, at func FF. The SS and TT
  corners and the shift mode were not compared.
- The flow does not run the sign-off's extractor, so the gap is covered by
  margin and not removed.
