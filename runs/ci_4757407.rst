..
   ----------------------------------------------------------------------------
   ci_4757407.rst
   CI run at commit 4757407: release 1.4's landing
   ----------------------------------------------------------------------------

========================
CI run at commit 4757407
========================

``bash .ci/run`` passed on commit 4757407, the landing of release 1.4, in
3,810 s (63.5 minutes), as the CI service reported it. That is 2,010 s over
the aim of 30 minutes, and 13 minutes over the estimate of about 50 minutes
made from run r15's step times. CI ran in three phases: the flow beside the
function checks and the collision figures, then the recovery beside the
early sign-off and the flow's floorplan and route checks, then the
recovery's gate beside its layout checks. The service keeps no output of a
run that passes, so its step times are not on record.

The table below sets it beside the earlier figures.

==============  ===========  =============================================
Commit          CI time      Where measured
==============  ===========  =============================================
fea0599         1,956 s      CI service (hash ECO, one branch of checks)
1b078ff         1,505 s      CI service (release 1.2, two phases)
87cbd7a         2,281 s      CI service (release 1.3, three phases)
4757407         3,810 s      CI service (release 1.4, three phases)
==============  ===========  =============================================

CI in two phases
================

CI now leaves the recovery, its gate and its checks to ``make signoff``,
and checks the flow's own layout, as the flow did before the recovery
joined CI. The checks that read no layout (the four-state check on the RTL
and the bad cases of the floorplan, clock, rule and route checks) moved
beside the flow. The flow's layout then gets the equivalence proof, the
view, clock and rule checks, early sign-off, the floorplan and route
checks, the scan shift and the four-state check on the final netlist.

``HOME= bash .ci/run`` with the new ``make ci`` ran in a clean clone with
the locked files beside it and passed 21 steps in 2,224 s (37.1 minutes).
Run r16's clock and SDC audits and a sign-off check of run out2 ran on the
same machine, so this is not a clean figure, and the CI service's time
will differ. The step times below are its own.

==================  ===========  ===================  ===========
Phase 1, layout     Time         Phase 1, other       Time
==================  ===========  ===================  ===========
flow                1,906 s      ci-function          765 s
                                 collision, bad case  16 s, 15 s
                                 x-check, bad case    2 s, 3 s
                                 four bad cases       5 s
==================  ===========  ===================  ===========

==================  ===========  ===================  ===========
Phase 2, layout     Time         Phase 2, other       Time
==================  ===========  ===================  ===========
equivalence         110 s        ci-early             262 s
check-views         17 s         check-floorplan      3 s
check-views-bad     11 s         check-route          0 s
check-clock         10 s         scan-shift           11 s
check-rules         11 s         scan-shift-bad       38 s
                                 x-check-netlist      4 s
==================  ===========  ===================  ===========

The flow alone takes 32 minutes here, so CI cannot reach its 30-minute
aim while it builds the layout at full size through detailed routing.
