..
   ----------------------------------------------------------------------------
   ci_3fcdade.rst
   CI run from a clean clone at commit 3fcdade
   ----------------------------------------------------------------------------

==========================
CI run at commit 3fcdade
==========================

1. Run
======

``bash .ci/run`` ran in a fresh clone of commit 3fcdade with an empty
``HOME``, at eight threads. Every step passed:

::

   pass   ci-function                30 s
   pass   flow                       41 s
   pass   ci-early                  102 s
   pass   equivalence                23 s
   pass   check-floorplan             2 s
   pass   check-floorplan-bad         0 s
   6 passed, 0 failed

The function checks passed lock, design (14 of 14) and bench (16 of 16).
The early sign-off on the placed DEF passed its five checks. The mutants
and coverage checks are not in this run.

2. Placement
============

``make report-place`` on the same build gave the figures below, at SS with
ideal clocks, 5% derates and 10% on the macros.

==========================  ===================
Figure                      Value
==========================  ===================
Synthesized cells           71,936
Placed instances            84,978
Worst slack                 -6.5 ps
Total negative slack        -78.9 ps
Failing endpoints           25
SLVT share                  15.3%
Center worst bin            0.659 with padding
Core                        466.78 x 114.48 um
==========================  ===================

The 25 failing endpoints are in the fill buffer (23, worst -6.5 ps) and the
two lookup ports' ready flops (-3.3 ps). A build of nearly the same RTL
(run fill_entries_40, which differed at most in the arbiter's credit check
and in comments) placed at +42.8 ps, so slack of this size moves with
placement and is left to the repair after the clock tree.
