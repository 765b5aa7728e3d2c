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

::

   [ERROR DRT-0073] No access point for u_bank0.u_way3.u_ram.u_macro/wd_in[112] (fakeram_256x128).
   4238 pins have none ... 4238 pins of blocks lie on no track of their layer

Every macro pin is an M4 rectangle whose centre lies 0.060 um plus a
multiple of 0.288 um above the macro's lower edge. The floorplan places the
macros flush with the core at y = 1.350 um, which puts the pin centres at
1.410 um and up, 6 nm off the M4 tracks (offset 0.012 um, pitch 0.048 um).
For the runs below, a copy of the floorplan script lifted the macros to the
first height that puts their pins on the tracks, y = 1.392 um, and the main
flow was run from there to detailed placement. The floorplan check then
fails ``macro_flush_south`` by those 42 nm and passes its other 25 items.

2. Global routing
=================

Global routing ran on M2 to M7 with no capacity adjustment, the reserved
tracks as obstructions, trunk clock nets on M6 and M7 and leaf clock nets on
M2 to M5. It ended without overflow after ten rounds, and the incremental
route after repair left none either:

::

   [INFO GRT-9038] Overflow of the first routes: 36815 tracks on 23012 gcell edges
   [INFO GRT-9038] Overflow: 3 tracks on 3 gcell edges, 3 edges short of tracks.
   [INFO GRT-9011] Tightest area (75.2, 8.0) (77.5, 10.3) um: 118% of what detailed routing can fill; 5.1% of the die is above 100%.

The tightest areas lie in the channels between facing macros, near the
south edge, where both macros' pin columns meet.

3. Detailed routing
===================

Detailed routing took 299 s on 2 threads (the stage, with hold repair on
extracted wires, 328 s). The router's own count ends at 8 markers, each a
20 nm gap on M4 between two macros placed back to back:

::

   Metal Spacing  srcs: inst:u_bank0.u_way1.u_ram.u_macro inst:u_bank0.u_way2.u_ram.u_macro
   bbox = (56.8000, 1.3920) - (56.8200, 85.3920) on Layer M4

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

::

   [INFO RCX-0910] Routed: setup slack -308.544, total -2074029.085, hold slack 5.074, pins at or over limits 0.
   [INFO RSZ-0032] Inserted 44 hold buffers.
   [INFO RCX-0911] Round 2 kept: setup slack -308.543, total -2074030.375, hold slack 10.061, pins at or over limits 0.

5. Results
==========

The stages are listed below. Slack is in ps, taken on placement estimates
at the clock tree, on global routes at global routing, and on extracted
wires after fill.

.. table:: Stage results

   ==============  ==========  ==========  ==========  ==========  =====  ==========  ======
   Stage           Setup SS    TNS SS      Hold SS     Hold FF     SLVT   Run time    DRC
   ==============  ==========  ==========  ==========  ==========  =====  ==========  ======
   Clock tree      -287.1      -1,928,965  23.4        10.0        14.7%  71 to 98 s  ..
   Global route    -319.0      -2,128,153  29.0        10.1        12.7%  53 s        ..
   Detailed route  -308.5      -2,074,030  ..          10.1        ..     328 s       8
   Final (filled)  -308.6      -2,076,714  24.0        10.1        12.7%  20 s        8
   ==============  ==========  ==========  ==========  ==========  =====  ==========  ======

Setup at SS misses by about 300 ps throughout, as at placement, because the
RTL is being reworked for timing. Setup at FF is met by 1.6 ps. The SLVT
share counts every instance but fillers, tap cells included.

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
strap, so about one M6 track in four meets one every 2.56 um.

In the first routed run the trunk lay on M2 to M5 for most of its length
(2,883 such wires on 69 nets, and only 2,953 um on M6 and M7), because the
detailed router kept the layer range of ``set_routing_layers -clock`` only
during global routing. The trunk and leaf nets now carry their layer range
on the nets themselves.

7. Not checked
==============

The GDS was streamed but not run through the sign-off decks. The sign-off
routing check was not run, so whether it counts the 129,625 markers against
the reserved-track obstructions is not known. Setup was not repaired after
routing. Each stage ran once with the tools' default seeds.
