..
   ----------------------------------------------------------------------------
   cts_d0ae7f0.rst
   Clock tree and global route of the placed block at d0ae7f0
   ----------------------------------------------------------------------------

=====================================
Clock tree and global route, d0ae7f0
=====================================

1. Run
======

``make cts groute`` ran on 6 threads on the main build of commit d0ae7f0
(FILL_ENTRIES = 40, macro row lifted onto the M4 grid, placed worst slack
+15.8 ps with ideal clocks). The stage reports give the figures below.

=================  ============  ============  ============  ==============
Stage              Setup SS      TNS SS        Hold SS, FF   Overflow
=================  ============  ============  ============  ==============
Clock tree         -14.7 ps      -79 ps        17.5, 10.0    --
Global route       -232.9 ps     -75,516 ps    18.1, 10.1    2 tracks
=================  ============  ============  ============  ==============

The tree brought the mean arrival of clk_core from 355.0 to 381.9 ps with 2
port buffers, and that of clk_axi from 93.1 to 383.7 ps with 20, at SS on
placement estimates. It has 478 trunk nets.

2. Diagnosis
============

Setup holds within 15 ps after the tree and then loses over 200 ps at
global routing, while the overflow stays at two tracks. The router reports
5.0% of the die above what detailed routing can fill, with the tightest
area at (184.7, 84.4) um, where the channel of bank 0's inner way pair
opens above the macros, next to the metadata macro and the center. The
bank buses and the fill buffer's wires meet there, and the nets that cross
it are long and slow. An earlier run of the same stages on a placement of
this RTL (route.rst, section 7) found the same mouth congestion, nets with
619 ps of slew, and detailed routing that stalled at 12 markers.

3. Next step
============

Relieve the channel mouths before detailed routing: keep standard cells out
of the top of each channel with soft blockages, spread the inner-end logic
along the north strip, and route the bank buses in the strip on M4 and M6
as the floorplan intends. Detailed routing, the whole sign-off and the
clock measurement on extracted wires were not run on this netlist.
