..
   ----------------------------------------------------------------------------
   route.rst
   First global and detailed routing, fill and GDS of the block
   ----------------------------------------------------------------------------

==========================
First routing of the block
==========================

1. Macro pins off the M4 tracks
===============================

The first detailed route on the placement of the main flow stopped before
it began:

The router's log lines are kept in ``tools/logs/route_first.txt``.

Every macro pin is an M4 rectangle whose centre lies 0.060 um plus a
multiple of 0.288 um above the macro's lower edge. The floorplan places the
macros flush with the core at y = 1.350 um, which puts the pin centres at
1.410 um and up, 6 nm off the M4 tracks (offset 0.012 um, pitch 0.048 um).
For the runs below, a copy of the floorplan script lifted the macros to the
first height that puts their pins on the tracks, y = 1.392 um, and the main
flow was run from there to detailed placement. The floorplan check then
failed ``macro_flush_south`` by those 42 nm and passed its other 25 items.
The main floorplan now lifts the macro row in the same way, the check
allows a lift of less than one M4 pitch, and pairs stand back to back with
no gap, which removes the 20 nm M4 gaps of section 3.

2. Global routing
=================

Global routing ran on M2 to M7 with no capacity adjustment, the reserved
tracks as obstructions, trunk clock nets on M6 and M7 and leaf clock nets on
M2 to M5. It ended without overflow after ten rounds, and the incremental
route after repair left none either:

The router's log lines are kept in ``tools/logs/route_first.txt``.

The tightest areas lie in the channels between facing macros, near the
south edge, where both macros' pin columns meet.

3. Detailed routing
===================

The router's own count ends at 8 markers, each a
20 nm gap on M4 between two macros placed back to back:

The router's log lines are kept in ``tools/logs/route_first.txt``.

A full rule check of the routed database (``drt::check_drc``) reports
129,625 markers that the router does not count, all between the supply
via stacks and fixed shapes:

.. table:: Markers outside the router's count

   ======================  =====  ========================================
   Rule                    Layer  Count, between
   ======================  =====  ========================================
   Metal spacing           M6     53,052, supply stack and reserved track
   End-of-line keep-out    M6     47,048, supply stack and reserved track
   Corner spacing          M6     24,360, supply stack and reserved track
   Metal spacing           M4     3,068, macro supply stack and macro
   End-of-line keep-out    M7     1,215, supply stack and reserved track
   Corner spacing          M7     656, supply stack and reserved track
   End-of-line spacing     M7     218, supply stack and reserved track
   ======================  =====  ========================================

The reserved-track obstructions are cut around each supply stack by the
layer's spacing only, which the end-of-line and corner rules of M6 and M7
do not accept. check_wiring found no fault on the last run.

4. Hold on extracted wires
==========================

With a 10 ps hold margin at the clock tree and at global routing, the first
routed run missed hold at FF by 15.6 ps on extracted wires, at inputs such
as ``rob_squash_tag[6]`` whose registers sit 40 ps later in the tree than
the port reference. Hold is now repaired again after detailed routing, on
extracted wires, with the same margin:

The router's log lines are kept in ``tools/logs/route_first.txt``.

5. Results
==========

The stages were run by make on 2 threads, one after the other. Slack is in
ps, taken on placement estimates at the clock tree, on global routes at
global routing, and on extracted wires from detailed routing on. The SLVT
share counts every instance but fillers, tap cells included.

.. table:: Stage results

   ==============  ========  ==========  =======  =======  ========  =====  ========  ======
   Stage           Setup SS  TNS SS      Hold SS  Hold FF  Setup FF  SLVT   Run time  DRC
   ==============  ========  ==========  =======  =======  ========  =====  ========  ======
   Clock tree      -287.1    -1,928,965  23.4     10.0     5.9       14.7%  79 s      --
   Global route    -319.0    -2,128,153  29.0     10.1     -3.8      12.7%  43 s      --
   Detailed route  -308.6    -2,073,858  22.3     10.1     3.4       12.7%  333 s     8
   Final (filled)  -308.6    -2,076,714  24.0     10.1     1.6       12.7%  20 s      8
   GDS             --        --          --       --       --        --     70 s      --
   ==============  ========  ==========  =======  =======  ========  =====  ========  ======

Setup at SS misses by about 300 ps throughout, as at placement, because the
RTL is being reworked for timing. Global routing ended without overflow and
the cell area rose from 12,845 um2 after the tree to 13,018 um2, 65.8% of
the core with the macros. Detailed routing alone took 294 s on 2 threads.
The whole run from the clock tree to the GDS took 9 minutes, and it gave
the same figures as the run before it. The detailed routing stage again on
6 threads took 142 s (routing alone 126 s) and gave the same slack and
markers.

6. Rule report
==============

The rule report on the final database gives:

::

   FAIL   trunk_layers                 676 wires below M6 away from pins, on 37 of 122 trunk nets; 7559 um of trunk on M6/M7
   pass   leaf_layers                  0 wires above M5 on 0 of 788 leaf nets
   pass   reserved_M6                  0 of 333613 signal shapes within spacing of a reserved track, on 0 nets
   pass   reserved_M7                  0 of 161337 signal shapes within spacing of a reserved track, on 0 nets
   pass   padding                      0 of 50448 padded cells without a free site beside them

The wires below M6 are short dips, 38 nm long in the median and 3.5 um at
most, where an M6 trunk meets a supply via stack on its track and passes
under it on M4 and M5. The stacks stand on every M1 rail under every M9
strap, so about one M6 track in four meets one every 2.56 um, and a trunk
with twice the spacing cannot pass beside one on the next track.

In the first routed run the trunk lay on M2 to M5 for most of its length
(2,883 such wires on 69 nets, and only 2,953 um on M6 and M7), because the
detailed router kept the layer range of ``set_routing_layers -clock`` only
during global routing. The trunk and leaf nets now carry their layer range
on the nets themselves.

Two further runs were routed from the same global routes, to see whether
the dips could go within these stages. They are compared below.

.. table:: Trunk rule against the dips

   =========================  ===========  ==========  ==========  ============
   Run                        Dips         Skew SS     Mean SS     Skew FF
   =========================  ===========  ==========  ==========  ============
   Twice the spacing (flow)   676 on 37    52.8 ps     391.1 ps    45.5 ps
   Same, trunk routed first   676 on 37    52.8 ps     391.1 ps    45.5 ps
   No spacing rule            0            87.4 ps     422.3 ps    71.3 ps
   =========================  ===========  ==========  ==========  ============

Without the spacing rule the trunk passes the stacks on M6, but its
coupling to the signals beside it costs 31 ps of insertion and 35 ps of
skew, so the rule stays and the dips stand as a miss until the supply
stacks leave the trunk's tracks.

7. RTL reworked for timing
==========================

The netlist of the reworked RTL (fill buffer of 40 entries) was placed by
the main flow with the same lifted macros and run through the same stages
on 6 threads. Its figures are listed below.

.. table:: Reworked RTL

   ==============  ========  ========  =======  =======  =====  ==========
   Stage           Setup SS  TNS SS    Hold SS  Hold FF  SLVT   Run time
   ==============  ========  ========  =======  =======  =====  ==========
   Clock tree      -38.2     -878      15.0     10.0     13.8%  about 1 min
   Global route    -231.1    -45,319   19.2     1.2      8.3%   about 1 min
   ==============  ========  ========  =======  =======  =====  ==========

The tree took 1,564 buffers and 75,828 um of wire for clk_core, and one port
buffer brought its mean arrival from 361.5 to 375.2 ps. After global
routing, 6.2% of the die is above what detailed routing can fill, the
tightest area lies where the channel between ``u_bank0.u_way5`` and
``u_bank0.u_way6`` opens above the macros, and nets there reach 619 ps of
slew against the 320 ps limit. The worst setup path is the 600 ps bound
from ``rst_core_n`` into ``u_bank0.u_way5``, and clk_core misses by
223 ps. Hold repair added 5,760 buffers and left 1.2 ps at FF, under its
10 ps margin.

Detailed routing ran 1,049 s and left 13 markers (8 of them the macro
gaps), then a second call of 298 s left 12. The run was stopped in a
third call, 25 minutes in, because the count no longer fell. No final
database, check or GDS exists for this netlist.

8. Not checked
==============

The GDS was streamed but not run through the sign-off decks. The sign-off
routing check was not run, so whether it counts the 129,625 markers against
the reserved-track obstructions is not known. Setup was not repaired after
routing. Each stage ran once with the tools' default seeds.
