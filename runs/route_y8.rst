..
   ----------------------------------------------------------------------------
   route_y8.rst
   Routed runs with the sweep region and the repair stage
   ----------------------------------------------------------------------------

==============================================
Routed runs with the sweep region and repair
==============================================

1. Runs
=======

Run y8 is the flow of commit e736a42 at eight threads: the sweep region
(runs/sweep_region.rst), the insertion aim of each clock, and the shift
mode timed beside the functional one. Run z continues from its detailed
route with the repair stage of commit 9759373. Both ran from the committed
stages, and every CI step passed on the layout of run z.

.. table:: Stage results (SS setup, FF hold, ps)

   ==================  ========  ==========  =======  =======  ====================
   Stage               Setup SS  TNS SS      Hold SS  Hold FF  Note
   ==================  ========  ==========  =======  =======  ====================
   Detailed placement  -39.1     -1,586      not run  not run  ideal clocks
   Clock tree          -54.8     -4,331      12.8     10.0     1 delay buffer
   Global route        2.7       0           26.9     10.0     after repair
   Detailed route, y8  -6.9      -43         16.1     10.1     0 markers, 491 s
   Final, y8           -4.4      -25         13.4     9.9      extracted wires
   Repair stage, z     -3.9      -17         13.4     10.1     0 markers, 0 faults
   Final, z            -3.0      -12         14.0     10.1     extracted wires
   ==================  ========  ==========  =======  =======  ====================

Against run p (the CI layout of dfc5e08, -102.4 ps), the sweep region
took 99 ps off the final miss. The whole flow took 19 minutes to the GDS,
against 49 for run p, since detailed routing converged in 491 s.

2. Whole sign-off of run y8
===========================

``signoff run signoff/l2tlb.toml`` on the layout of run y8 took 73
minutes and ended SIGNOFF FAIL on record, with ir, slack, clocks and
electrical open. DRC, LVS, grid, routing, equivalence, the RTL match,
gate simulation, coverage and mutants passed.

::

   OPEN  slack       fail setup/func/SS: -0.000667 ns, ptw_rsp_id[4] to
                     u_fill_buffer.entry_state[32][0]$_SDFFE_PP0P_/D; 2 of 28137 endpoints miss
   OPEN  electrical  fail slew/func/SS: 219 pins over; worst u_bank0.g_pair[3].global_q$_SDFF_PP0_/SE 0.6901 ns
   OPEN  clocks      fail port_skew/func/SS/clk_core: 0.048063 ns (at most 0.043478), u_config.walk_event_q
                     fail slew/func/TT: 79.279 ps (at most 60), u_bank0.u_way1.hit$_SDFF_PP0_/CLK; 53 of 12948 pins over
   OPEN  ir          fail drop/VDD: 3.2695 % (at most 2), 20.6 mV at clkbuf_leaf_6_clk_core (118.395, 85.86)
                     fail drop/VSS: 3.3906 % (at most 2), 21.4 mV at rebuffer13728 (188.514, 83.97)
   FAIL  record      fail setup_slack_ns: -0.000667, recorded as -0.066816 (within 0.0174)

Shift-mode hold from rst_axi_n, 40.7 ps short in run p, now passes. The
record failed because setup, hold and wire length improved past the
record of run final_72cf6bc.

3. Repair stage
===============

Sign-off's slew misses lie on the scan enable tree, whose nets the case
analysis of both modes holds constant, so the flow's timing gave them no
slew and its repairs passed them by. The repair stage lifts that case
analysis on ``scan_en`` for one repair on extracted wires and sets it again.
On run y8 it found 32 slew violations, inserted 15 buffers and resized 28
cells, and two rounds took setup from -4.4 to -3.9 ps before fill. The 11
wiring loops that run y8 left on M1 of clk_core leaf nets were routed
again without them. A scratch run of the same repair at four threads
closed setup (+0.03 ps); the eight-thread stage of run z did not, and the
miss stays listed.

4. Sign-off of run z
====================

``signoff run signoff/l2tlb.toml --record`` ran on the layout of run z.
Its slack item met setup and hold in both modes at every corner, and
failed only on the pending row for setup, which it asked to be removed.
Slew, capacitance and fanout passed, and one port lost its buffer:

::

   FAIL  slack       fail pending/*: nothing fails under the pending row l2tlb:slack:*: remove the row
   OPEN  electrical  fail port_buffers: 1 ports meet logic with no buffer or pad between: ptw_rsp_ppn[1]
   OPEN  ir          fail drop/VDD: 3.2689 % (at most 2), 20.6 mV at clkbuf_leaf_6_clk_core (118.395, 85.86)
                     fail drop/VSS: 3.3924 % (at most 2), 21.4 mV at rebuffer13728 (188.514, 83.97)

DRC, LVS, grid, routing, equivalence, the RTL match, gate simulation,
coverage, mutants and sdc passed, and the clock items stayed as in run y8
(TT slew 79.3 ps on 53 pins, u_config.walk_event_q 48.0 ps from the mean).
The run took 70 minutes and wrote runs/signoff.csv. The row for setup is
removed. The port
buffer was taken out by the repair stage's rounds, and is listed.
