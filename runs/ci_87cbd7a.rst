..
   ----------------------------------------------------------------------------
   ci_87cbd7a.rst
   CI run at commit 87cbd7a: release 1.3's landing
   ----------------------------------------------------------------------------

========================
CI run at commit 87cbd7a
========================

``bash .ci/run`` passed on commit 87cbd7a, the landing of release 1.3, in
2,281 s (38.0 minutes), as the CI service reported it. That is 481 s over
the aim of 30 minutes. CI then ran in three phases: the flow of 1.1 beside
the function checks, then the hash ECO and the recovery beside 1.1's layout
checks, then the recovery's gate beside the checks of both ECO databases.
The estimate from run r14's step times had been about 41 minutes. The
service keeps no output of a run that passes, so its step times are not on
record.

The table below sets it beside the earlier figures.

==============  ===========  =============================================
Commit          CI time      Where measured
==============  ===========  =============================================
fea0599         1,956 s      CI service (hash ECO, one branch of checks)
1b078ff         1,505 s      CI service (release 1.2, two phases)
87cbd7a         2,281 s      CI service (release 1.3, three phases)
==============  ===========  =============================================

The next release builds its layout in one new run, so CI no longer runs
the flow of 1.1 and the hash ECO before the recovery (runs/release_1_4.rst).
