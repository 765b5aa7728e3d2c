..
   ----------------------------------------------------------------------------
   ci_fea0599.rst
   CI run at commit fea0599: the hash ECO's landing
   ----------------------------------------------------------------------------

========================
CI run at commit fea0599
========================

``bash .ci/run`` passed on commit fea0599, the landing commit of the hash
ECO (issue 16), in 1,956 s (32.6 minutes), as the CI service reported it.
That is over the aim of 30 minutes. The service keeps no output of a run
that passes, so its step times are not on record.

==============  ===========  =============================================
Commit          CI time      Where measured
==============  ===========  =============================================
7fd6fa8         996 s        CI service (release 1.0)
40929be         1,097 s      CI service (release 1.1)
749c57d         773 s        local ``make ci``, flow already built (run e13)
fea0599         1,956 s      CI service (hash ECO, 21 steps)
==============  ===========  =============================================

Cause
=====

The steps ran one after another beside a single branch of function checks.
From the local run e13 (runs/eco_hash/eco.rst) and the flow's 930 s from an
empty folder, the serial path was about 1,710 s locally: the flow, then
``ci-early`` (138 s), ``equivalence`` (83 s), about 70 s of layout checks,
the collision figures (24 s), ``eco`` (325 s, of which its synthesis takes
13 s) and ``eco-checks`` (135 s). The branch of function checks
(672 s) ended long before the flow did, so its cores stood idle for the
rest of the run.

Fix
===

Commit 686aa93 runs CI in two phases, each of two branches side by side
(``scripts/ci_steps.sh``):

========  ==========================  =============================================
Phase     Layout branch, 8 threads    Other branch, 4 threads
========  ==========================  =============================================
first     flow                        ci-function, collision, collision-bad,
                                      eco-synth
second    eco, eco-checks             ci-early, equivalence, the layout checks
                                      and their bad cases, scan shift, four-state
========  ==========================  =============================================

The layout branch keeps 8 threads, since the flow and the ECO repeat exactly
only at a fixed thread count. The expected serial path is the flow and then
the longer branch of the second phase (``eco`` and ``eco-checks``, about
450 s), about 1,380 s locally.
The summary lists every step, and the target fails when any step fails or
when a step left no result line. The script was tried on a list with a step
that does not exist, which it reported as FAIL with the run failing. A
whole local CI run of the new order and the service's time of its landing
commit are recorded below once made.
