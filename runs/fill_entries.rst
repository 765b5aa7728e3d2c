..
   ----------------------------------------------------------------------------
   fill_entries.rst
   Fill buffer size chosen from four full placements
   ----------------------------------------------------------------------------

==========================
Fill buffer size
==========================

1. Cause
========

The RTL reworked for timing (commit 8c0ef74) placed with a worst slack of
+16 ps at 48 fill buffer entries, but the floorplan check failed on the
center. With the outline sized at 62% from the smaller netlist, the center
shrank to 80.3 um, and its worst 20 um bin reached 1.020 with padding
against the limit of 0.70:

::

   FAIL   center_density   worst 20 um bin 1.020 with padding (limit 0.70), center 80.3 um wide

The block also had 93,972 placed instances, 9,000 over the specification's
estimate of 85,000.

2. Runs
=======

The same RTL was synthesized and placed with ``FILL_ENTRIES`` at 28, 32, 40
and 48, each with its own outline, at 4 or 6 threads. The table gives the
results.

==============  ============  ============  ============  ===========  ========
Entries         Synthesized   Placed        Center        Worst        SLVT
                cells         instances     worst bin     slack
==============  ============  ============  ============  ===========  ========
28              56,876        65,819        0.667         +33.2 ps     13.7%
32              61,186        71,548        0.650         +30.1 ps     13.4%
40              71,303        82,590        0.661         +42.8 ps     14.3%
48              81,294        93,972        1.020         +16.0 ps     13.2%
==============  ============  ============  ============  ===========  ========

3. Fix
======

``FILL_ENTRIES`` is set to 40, the size nearest 85,000 placed instances
that passes the center check. The core is 466.07 x 114.48 um and the die
468.77 x 117.18 um. The slacks are at detailed placement with ideal clocks,
and they move by tens of picoseconds between placements of similar
netlists, so they rank nothing. The clock tree and hold repair will add a
few thousand instances that these counts leave out.
