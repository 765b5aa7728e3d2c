..
   ----------------------------------------------------------------------------
   place_density.rst
   Placer target density against the center's padded density
   ----------------------------------------------------------------------------

=============================
Place density of the center
=============================

1. Cause
========

The first placement used a target density of 0.70, the ceiling that the fill
buffer may reach with its padding. The floorplan check measured the center in
20 um bins, padding included, and found 0.747 in the worst bin, so it failed:

::

   FAIL   center_density   worst 20 um bin 0.747 with padding (limit 0.70), center 86.3 um wide

The placer reaches its target with an overflow of about 0.1, and timing repair
and legalization then add cells where the paths are, so the target is not a
ceiling for the placed bins.

2. Runs
=======

The target was lowered step by step, with everything else unchanged, on the
RTL of that time. The results are listed below.

.. table:: Target density, worst bin and placed slack

   ======  ==========  ===========  ===========  ======
   Target  Worst bin   WNS (ps)     TNS (ps)     SLVT
   ======  ==========  ===========  ===========  ======
   0.70    0.747       -254.7       -1,603,371   22.2%
   0.67    0.716       -267.5       -1,764,224   22.0%
   0.65    0.711       -273.3       -1,749,345   24.2%
   0.63    0.670       -304.6       -2,022,874   22.4%
   0.60    0.626       -308.0       -2,071,115   22.6%
   ======  ==========  ===========  ===========  ======

3. Fix
======

The flow uses 0.63, the highest target whose worst bin stayed under 70%. It
costs about 50 ps of setup slack against 0.70 on this RTL, where the misses
come from logic depth in the fill buffer and the retire tracking (see
first_placement.rst). The slack figures of these runs were taken with SLVT
allowed everywhere and are not comparable with later runs.

4. Not checked
==============

Each target was placed once, with the placer's default seed, so the slack
differences of 10 to 20 ps between neighbouring targets are within the
spread of a seed and were not measured against it.
