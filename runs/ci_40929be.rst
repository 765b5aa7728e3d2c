..
   ----------------------------------------------------------------------------
   ci_40929be.rst
   CI run at commit 40929be: release 1.1's landing
   ----------------------------------------------------------------------------

========================
CI run at commit 40929be
========================

``bash .ci/run`` passed on commit 40929be, the landing commit of the
records of release 1.1, in 1,097 s (18.3 minutes), as the CI service
reported it. The service keeps no output of a run that passes, so its step
times are not on record. The time is within the aim of 30 minutes.

==============  ===========  =============================================
Commit          CI time      Where measured
==============  ===========  =============================================
7fd6fa8         996 s        CI service (release 1.0)
fb5c1b3         1,129 s      local run in a clean clone (runs/ci_fb5c1b3.rst)
40929be         1,097 s      CI service (release 1.1)
==============  ===========  =============================================

CI now also runs the bench of the 1.2 copy, the collision figures and the
ECO with its checks. Its time at this release's landing commit is not yet
known.
