..
   ----------------------------------------------------------------------------
   power_grid.rst
   Power grid rebuild, runs g2 to g6
   ----------------------------------------------------------------------------

==================================
Power grid and reserved tracks
==================================

1. Failure
==========

The whole sign-off of run z read a static drop of 3.27% on VDD and 3.39% on
VSS against 2%, and the floorplan cut 262 of the 459 reserved M6 tracks and
7 of the 1,839 reserved M7 tracks where supply stacks stood on them.

::

   Worstcase IR drop: 2.06e-02 V
   Percentage drop  : 3.27 %

The worst points were the ends of channel rail pieces and the lowest rails
of the north strip, under clock buffers: (118.2, 85.9) um on VDD and
(188.4, 84.0) um on VSS.

2. Cause
========

The drop was read again with the flow's own drop analysis on run z's
placement, with the sign-off's instance powers and resistances. It gave
3.27% and 3.35%, so the estimate matches the sign-off to 0.04 points. An M1
rail of 0.018 um is 70.4 ohm/um, and a channel rail piece of 7.83 um held a
single stack of one net up to 3.9 um from its ends. The rail ends beside
clock buffers were the largest term (doc/floorplan.rst, section 5.1). The
reserved-track cuts came from stacks at rail heights, which repeat every
0.27 um against the tracks' 0.256 um.

3. Fix
======

The grid moved to ``flow/power_grid.tcl``: M2 followpins over the M1 rails,
stacks from M2, a stack and a short M8 strap at each rail end more than
2.0 um from its last stack, every second supply stripe of the metadata
macros stacked, and stacks jogged on M5 (and, for 196 macro stacks, on M6)
to landings clear of the reserved tracks. Each variant was judged first by
the drop estimate on run z's placement.

.. table:: Drop estimates on run z's placement (sign-off powers, SS)

   ==========================================================  =======  =======
   Grid                                                         VDD      VSS
   ==========================================================  =======  =======
   Run z's grid, rebuilt                                        3.27%    3.35%
   M1 rails only, every stack kept, rail-end stacks             2.74%    1.58%
   M1 and M2 rails, rail-end stacks                             1.68%    1.73%
   As above, metadata macros stacked on every second stripe     1.68%    1.30%
   ==========================================================  =======  =======

The last line is the grid of the flow. Its worst points are the centre's
west rows beside bank 0's metadata macro and the north strip's lowest rail,
between two stacks under clock buffers.

4. Layout runs
==============

The grid costs routing resources, and the runs below were made to find the
form that keeps timing. Runs g3, g5 and g6 have the clock tree of run ck
(runs/cts_skew.rst), runs g2 and g4 the tree of run z.

.. table:: Runs with the new grid (setup WNS and TNS at SS, ps and ns)

   =====  ======================================  ================  ================  ================  ==================
   Run    Grid                                    Clock tree stage  Global route      Detailed route    Result
   =====  ======================================  ================  ================  ================  ==================
   g2     first form, M5 jogs narrower than pads  -46.4 / -2.0      -44.2 / -2.1      -45.7 / -1.4      12,437 markers
   g3     jogs as wide as the via pads            -99.1 / -12.2     -92.3 / -15.4     stopped           skew 134 ps at GR
   g4     as g3, tree of run z                    -157.2 / -71.6    -101.0 / -13.3    stopped
   g5     narrow vias, jogs of the cut width      -38.5 / -0.5      -114.7 / -23.4    -28.6 / -2.4      5,926 markers
   g6     g5 with jogs of least area              -38.5 / -0.4      -39.3 / -2.7      -29.0 / -2.6      0 markers
   =====  ======================================  ================  ================  ================  ==================

Run g2 routed with 12,381 rect-only markers on M5 and M6, where a jog
narrower than the via pad made an L-shaped supply shape, and 56 min-step
markers on M9, where macro stacks moved along M6 took their top via past
the strap's edge. Its repair stage closed to -21.5 ps, and its clock skew
read 108.4 ps at SS. Widening the jogs to the pad (runs g3 and g4) cleared
those shapes but took two M5 tracks at each of about 14,000 stacks, 3,308
of them at rail ends in the channels, and the placement lost over 50 ps
after the tree. In run g3 the tree's western sinks (the configuration
registers and bank 0's pair registers west of way 0) came out 80 ps later
at global route than on run ck's old grid.

Run g5 narrowed the moved via's M5 to its cut and the jog with it. It placed
and built the tree as well as run ck, routed with 5,926 min-area markers on
the shortest jogs, and its repair stage stopped on two inputs whose port
buffers the repair on global routes had taken out. Run g6 lengthens those
jogs to the least area and keeps port buffers in every repair.

Two probes on the tree of run ck judged the parts of the grid at global
route: without rail-end stacks (run e1) -46.6 ps, and without the M5 jogs
(run e2) -70.2 ps, against -31.1 ps on the old grid. They were stopped at
global route.

5. Result
=========

Run g6 routed with no marker and no unrouted net, and its repair stage
kept every port buffer. Its whole sign-off (commit aceca81) reads the drop
below, and passes DRC, LVS, the grid, routing, electrical, equivalence and
the bench. Setup misses in func mode at SS, where the lookup and walker
answer inputs reach registers clocked 42 to 49 ps before the reference
register of their port budget.

.. table:: Run z against run g6

   ==================================  ==================  ==================
   Item                                Run z               Run g6
   ==================================  ==================  ==================
   Static drop, VDD / VSS (sign-off)   3.27% / 3.39%       1.28% / 1.28%
   Reserved tracks cut, M6 / M7        262 / 7             0 / 0
   Supply shapes on reserved tracks    on 269 tracks       none
   Setup at SS, sign-off               met                 -19.6 ps, 83 ends
   Setup at SS, flow                   -3.0 ps             -21.2 ps
   clk_core skew, SS / FF              97.4 / 82.8 ps      94.1 / 77.6 ps
   Leaf clock wires above M5           12                  0
   Trunk wires below M6                3,080 on 151 nets   3,232 on 134 nets
   Router markers after repair         0                   0
   Wiring loops after repair           0                   5
   ==================================  ==================  ==================

::

   PASS  ir           (1.28%, 8.09 mV on VDD; 1.28%, 8.05 mV on VSS)
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.019586 ns (at least 0), dlk_req_vpn[6] to
         u_instruction_port.req_ready$_SDFF_PP0_/D; 83 of 28137 endpoints miss

The drop map of that sign-off is runs/drop_map_g6.png, worst at bank 1's
outer way macro, and runs/drop_map_z.png shows run z's.

6. Not checked
==============

The drop estimates rest on run z's placement and its sign-off powers. The
global route figures of runs g3 to g5 are the flow's estimates on global
routing wires, which read the clock tree far later than the extracted
layout did in run g5 (-114.7 against -28.6 ps).
