..
   ----------------------------------------------------------------------------
   ci_1b078ff.rst
   CI run at commit 1b078ff: release 1.2's landing
   ----------------------------------------------------------------------------

========================
CI run at commit 1b078ff
========================

``bash .ci/run`` passed on commit 1b078ff, the landing of release 1.2 with
CI in two phases (runs/ci_fea0599.rst), in 1,505 s (25.1 minutes), as the
CI service reported it. That is 295 s under the aim of 30 minutes, and
125 s faster than the local run of the same order from an empty folder
(1,630 s at commit 2b96653). The service keeps no output of a run that
passes, so its step times are not on record.

The table below sets it beside the earlier figures.

==============  ===========  =============================================
Commit          CI time      Where measured
==============  ===========  =============================================
fea0599         1,956 s      CI service (hash ECO, one branch of checks)
2b96653         1,630 s      local, empty folder, two phases
1b078ff         1,505 s      CI service (release 1.2, two phases)
==============  ===========  =============================================
