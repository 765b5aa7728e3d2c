..
   ----------------------------------------------------------------------------
   ci_193b5bc.rst
   CI run at commit 193b5bc: its time against the aim
   ----------------------------------------------------------------------------

========================
CI run at commit 193b5bc
========================

``bash .ci/run`` passed on commit 193b5bc in 2,697 s (45 minutes), as the
CI service reported it. The service keeps the output of a run only when it
fails, so the step times of this run are not on record; ``make ci`` prints
them into ``build/ci/summary.txt`` on a local run.

This is the first CI run with the function checks (lock, design, bench,
coverage and mutants) beside the flow, at 4 threads, while the flow and
the layout checks take 8. Against earlier runs:

==============  ===========  ==========================================
Commit          CI time      Arrangement
==============  ===========  ==========================================
dfc5e08         3,582 s      function checks ahead of the flow; flow 2,940 s
193b5bc         2,697 s      function checks beside the flow (4 threads)
==============  ===========  ==========================================

The aim of 30 minutes (1,800 s) is missed by 897 s. The flow to the GDS is
most of the run (2,940 s at dfc5e08, at 8 threads), and no step was
dropped to shorten it.
