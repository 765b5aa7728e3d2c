..
   ----------------------------------------------------------------------------
   trunk_steps.rst
   Clock trunk wires below M6, diagnosis and repair
   ----------------------------------------------------------------------------

==========================================
Clock trunk wires below M6
==========================================

1. Failure
==========

The rule report of run h4 (release 1.0) listed 17 clock trunk wires below
M6 on 3 of 469 trunk nets, each 1 to 4 um from a buffer pin of its net, in
the north strip at y = 102.1 to 102.6 um. The three earlier attempts acted
on the routing of the trunks as a whole (signoff/pending).

2. Diagnosis
============

runs/trunk_steps/diagnose.tcl reads the final DEF and the rule report, and
prints for each wire the nearest pin of its net, the M6 and M7 wires of the
net that it joins, and every supply shape and other net's wire on M5 to M7
within 0.3 um (``make trunk-steps``). On run h4 it found three steps. None
is a climb from a pin to the first M6 track. Each is a change between two
M6 tracks of the trunk, and in each the M7 column that such a jog takes
was held by a long vertical signal wire on M7, so the router stepped down
through M5 (and M4, M3) instead.

The table below lists the 17 wires by step.

.. table:: Trunk wires below M6 in run h4

   ====  ==============================  =====  =======================================  ==============================  ======================  ===============================================================================
   Step  Net                             Wires  Place (um)                               Nearest pin                     M6 tracks joined        In the M7 column of the jog
   ====  ==============================  =====  =======================================  ==============================  ======================  ===============================================================================
   1     clknet_0_u_fill_buffer__01198_  1-3    M5, x 367.25-367.27, y 102.26-102.44     clkbuf_leaf_3 input A, 2.14 um  1600 (y 102.416), 1598  signal net20820 on M7 at x 367.23-367.26, y 100.16-103.46
   2     clknet_0_u_bank1__1098_         4-11   M3-M5, x 289.25-289.41, y 102.43-102.60  clkbuf_0 output Y, 3.31 um      1601 (y 102.480), 1602  signal u_fill_buffer._07298_ on M7 at x 289.28-289.31, y 99.39-104.03
   3     clknet_0_u_fill_buffer__01207_  12-17  M4-M5, x 334.27-334.49, y 102.13-102.27  clkbuf_0 output Y, 1.22 um      1597 (y 102.224), 1596  VSS stack pads on M5 to M7 at x 334.42, signal net7948 on M7 at x 334.46-334.50
   ====  ==============================  =====  =======================================  ==============================  ======================  ===============================================================================

The neighbouring M6 tracks were held by the fill buffer's other trunks
(clknet_0_u_fill_buffer__01168_, 01183, 01188, 01207 at step 1), and M6
track 1599 is reserved. No wire stands near a macro (none within 5 um), a
pin off the M3 or M5 grid or a padded cell. Across the north strip, M6 at
x = 300, 334 and 367 um carries 167 to 179 wires on the 199 unreserved
tracks between y = 95 and 112 um, 46 to 52 of them clock nets.

runs/trunk_step_h4.png shows step 1 (x = 365.0 to 369.5 um, y = 101.2 to
103.6 um, M5 to M7 only). The trunk is drawn in the first highlight colour,
net20820 in the second. The trunk arrives on M6 track 1600 from the west,
drops through M5 at net20820's column, and climbs by M7 to track 1602
0.6 um further east.

3. Fix
======

The ECO stage (flow/eco.tcl, section Trunk steps) finds the trunk nets by
query, finds their metal below M6 beyond 0.5 um of their pins as the rule
does, and reroutes each such trunk together with every signal net that has
metal on M5 to M7 within 1 um of the step. The trunks keep their M6 to M7
layer range (tools/hooks/eco_trunk.tcl). Passes repeat while steps are
left, up to four. A step can move to another place on the same net, so
more than one pass may be needed.

The first runs of the section (on run h4's routed database, eight threads)
gave these counts. Step shapes count the via metal as well as
the wires, so they exceed the rule report's 17 wires.

.. table:: Trunk reroute on run h4's database

   =====================  =============  =================  ================  ===============  ===========  =========
   Run                    Shapes before  Pass 1             Pass 2            Pass 3           Rule report  Router
   =====================  =============  =================  ================  ===============  ===========  =========
   try (scratch script)   35             144 nets, 36 left  84 nets, 11 left  62 nets, 0 left  0 wires      0 markers
   e7 (after repair)      35             144 nets, 5 left   37 nets, 0 left   \-               0 wires      0 markers
   e8 (repair behind it)  35             144 nets, 23 left  97 nets, 0 left   \-               0 wires      0 markers
   =====================  =============  =================  ================  ===============  ===========  =========

In run e7 the reroute came after the repair rounds, and hold at FF in the
flow's timing fell from 10.1 to 5.5 ps: fill buffer entry to entry paths,
whose clocks run on the rerouted trunks, moved by up to 4.6 ps. In run e8
the reroute is followed by a repair round and a second reroute, which
found no step. Run e8's final summary equals run h4's (setup 1.4 ps at
SS, hold 21.1 ps at SS and 10.1 ps at FF), the rule report passes, and
the clock check reads clk_core skew 55.6 ps at SS and 37.7 ps at FF
against h4's 55.0 and 37.8.

4. Runs with the hold margin
============================

Runs h5 to h8 carry the hold margin of 20 ps (runs/hold_margin.rst) from
the clock tree stage on, so their detailed routes differ from run h4's and
have steps of their own (4 step shapes after the repair, on one net). Runs
h6 to h8 rerun only the ECO stage on run h5's detailed route. The table
below gives the reroute's passes, the flow's final timing in ps, and the
clock check. The left column counts step shapes after the reroute; the
rule report of each run with none left passed.

.. table:: Trunk reroute and the ECO stage, runs h5 to h8

   ===  ==================================  ======================  =========  ========  ============  =====================
   Run  Change                              Passes (signal nets)    Left       Setup SS  Hold SS / FF  clk_core skew SS / FF
   ===  ==================================  ======================  =========  ========  ============  =====================
   h4   none (release 1.0)                  \-                      17 wires   1.4       21.1 / 10.1   55.0 / 37.8
   h5   hold margin 20 ps, 1 um clearance   4 (52, 105, 75, 48)     0          0.8       26.0 / 20.0   55.9 / 40.3
   h6   as h5, lead 27 ps                   4 and 4, not converged  46 shapes  -12.5     29.8 / 14.9   56.3 / 36.5
   h7   as h5, clearance grows 1 um a pass  2 (52, 223)             0          0.8       25.9 / 20.0   55.7 / 40.4
   h8   as h7, lead 29 ps                   4 (52, 321, 318, 238)   0          1.4       29.4 / 20.0   54.6 / 40.0
   ===  ==================================  ======================  =========  ========  ============  =====================

In run h6 the lower lead delayed 21 groups instead of 12, and the reroute
did not converge: each pass moved the steps to new places on the fill
buffer's trunks. Growing the clearance by 1 um a pass (run h7) took the
same start to no step in two passes. Run h8 needed all four passes, each
clearing more signal nets, so the reroute converges with little to
spare. Run h8 is the flow of release 1.1.

runs/trunk_step_r11.png shows the same area of release 1.1 (run r11,
whose layout equals run h8's). The trunk there keeps to M6 and jogs on M7,
and net20820 runs elsewhere.

5. Not checked
==============

- Runs e7, e8 and h5 to h8 had no whole sign-off. The release run of
  runs/signoff_r11.rst carries the flow of run h8.
- The reroute has no proof of convergence. Where four passes leave a step,
  the stage says so in reports/10_eco_trunk_1.txt and the rule report
  fails.
- The clearance step of 1 um was not varied.
