..
   ----------------------------------------------------------------------------
   sweep_region.rst
   Placement region for the sweep engine
   ----------------------------------------------------------------------------

=====================================
Placement region for the sweep engine
=====================================

1. Cause
========

After detailed placement of the flow of commit dfc5e08, setup at SS with
ideal clocks was -221.9 ps, TNS -86.2 ns (run x, eight threads), where run
final_72cf6bc had read -113.3 ps. The sweep engine led with 48 failing
ends. Repair in the placement stage goes by the worst end. It stood at
-429.5 ps on ``u_sweep.owned_q[2]``, its further steps gained less than
they cost, and it inserted no buffer, so the rest of the block was left
unrepaired too.

The sweep engine was spread over the die. Its way ownership registers
(``owned_q``, ``mask_ways_q``) sat at the west edge, x 5 to 10 um, its
rekey state (``pair_q``, ``set_q``, ``join_q``) near bank 0's inner ways,
x 60 to 110 um, and its invalidation state near the south pins of the
center, x 205 to 230 um. On global-route estimates the worst path ran from
``u_config.core_ready`` at (59, 90) to a gate at the west edge, east to the
center at (206, 15), back to the rekey logic at (119, 88), and west again to
``owned_q[0]`` at (8, 22): 778 um of wire for 120 um between its ends, and
433 ps in buffers.

2. Fix
======

The floorplan holds every cell of ``u_sweep`` to an inclusive placement
region in the north strip over bank 0's inner ways, 80 um wide and ending
10 um west of the center, which is where the plan puts the sweep logic
(the inner end of the bank). Other cells may stand in the region. A first
region over the center itself raised the fill buffer's worst 20 um density
bin to 0.747, over the 0.70 limit, and was moved west.

.. table:: Detailed placement, SS, ideal clocks

   ======================  ===========  ==========  ==========  =============
   Run                     WNS (ps)     TNS (ns)    Worst bin   Sweep ends
   ======================  ===========  ==========  ==========  =============
   x, no region            -221.9       -86.2       0.639       48, -221.9 ps
   y1, region over center  -199.2       -60.3       0.747       5, -37.4 ps
   y8, region west of it   -39.1        -1.6        0.666       none
   ======================  ===========  ==========  ==========  =============

Run y1 ran at four threads and runs x and y8 at eight. Run y8 is the flow
of the commit that adds the region, and a four-thread run of the same
files gave the same figures. With the sweep engine in its region, repair
reached the ports and the fill buffer as well, and detailed placement
meets the 5% bound (-43 ps). The worst ends are now the fill buffer's
install selection (-39.1 ps) and the response's hit events (-33.5 ps).
