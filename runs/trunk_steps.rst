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

The first runs of the section (on run h4's routed database, four threads,
then eight) gave these counts. Step shapes count the via metal as well as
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

4. Not checked
==============

- Run e8 had no whole sign-off; it was followed by the change of the hold
  repair target (runs/hold_margin.rst), and the release run carries both.
- The reroute's 1 um clearance was not varied.
