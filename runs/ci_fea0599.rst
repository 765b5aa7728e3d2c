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
With the step times of the local run below, the serial path was about
1,960 s: the flow (1,194 s from an empty folder), then ``ci-early``
(144 s), ``equivalence`` (74 s), about 70 s of layout checks, the
collision figures (22 s), ``eco`` (297 s plus 16 s of synthesis) and
``eco-checks`` (139 s). That matches the service's 1,956 s. The branch of
function checks (563 s) ended long before the flow did, so its cores stood
idle for the rest of the run. The estimate of 930 s for the flow in
runs/eco_hash/eco.rst was low. Its cause was not looked into.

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
only at a fixed thread count. The summary lists every step, and the target
fails when any step fails or when a step left no result line. The script
was tried on a list with a step that does not exist, which it reported as
FAIL with the run failing.

``env HOME= bash .ci/run`` in a clean clone of commit 2b96653, with
``build/`` on an empty cache folder, passed all 22 steps in 1,630 s (27.2
minutes), 1,633 s with the package step:

.. code-block:: text

   pass   ci-function               563 s
   pass   collision                  11 s
   pass   collision-bad              11 s
   pass   eco-synth                  16 s
   pass   flow                     1194 s
   pass   ci-early                  144 s
   pass   equivalence                74 s
   pass   check-floorplan             2 s
   ...
   pass   x-check-netlist             4 s
   pass   eco                       297 s
   pass   eco-checks                139 s
   22 passed, 0 failed in 1630 s

The path is now the flow, ``eco`` and ``eco-checks``, and the other branch
of the second phase (about 345 s) ends before ``eco``. The margin under
the aim is about 170 s, and the flow takes most of the run. The service's
time for the landing of release 1.2 is not known yet.
