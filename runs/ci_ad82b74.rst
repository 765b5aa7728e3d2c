..
   ----------------------------------------------------------------------------
   ci_ad82b74.rst
   CI run from a clean clone at commit ad82b74
   ----------------------------------------------------------------------------

==========================
CI run at commit ad82b74
==========================

``bash .ci/run`` ran in a fresh clone of commit ad82b74 with an empty
``HOME``, at eight threads, now with coverage and mutants in the function
step. Every step passed, the mutants as an open item:

::

   pass   ci-function               331 s
   pass   flow                       63 s
   pass   ci-early                  147 s
   pass   equivalence                65 s
   pass   check-floorplan             2 s
   pass   check-floorplan-bad         0 s
   6 passed, 0 failed

   OPEN  mutants      1 of 2 items passed, 328 s
           fail all: 80 % (at least 85), 24 of 30 caught

``make report-place`` on the same build gave the figures below, at SS with
ideal clocks, 5% derates and 10% on the macros.

==========================  ===================
Figure                      Value
==========================  ===================
Synthesized cells           70,553
Placed instances            85,303
Worst slack                 -7.3 ps
Total negative slack        -13.0 ps
SLVT share                  13.9%
Center worst bin            0.695 with padding
Core                        465.64 x 114.48 um
==========================  ===================

Against run ci_3fcdade, the RTL differs in the metadata field write, the
stale-entry rule of the fill buffer and the lifted macro row. The center's
worst bin rose from 0.659 to 0.695, close to its limit of 0.70, which the
next floorplan change must watch.
