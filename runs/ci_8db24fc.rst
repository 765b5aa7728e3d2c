..
   ----------------------------------------------------------------------------
   ci_8db24fc.rst
   CI run at commit 8db24fc: the first landing of two-phase CI
   ----------------------------------------------------------------------------

========================
CI run at commit 8db24fc
========================

``bash .ci/run`` passed on commit 8db24fc in 2,198 s (36.6 minutes), as
the CI service reported it. It is the first landing with CI in two phases
on the flow's own layout (runs/ci_4757407.rst, second section), and it
took 1,612 s less than the three-phase CI of commit 4757407. It is 26 s
under the trial of 2,224 s in a clean clone, and 398 s over the aim of
30 minutes. The service keeps no output of a run that passes, so its
step times are not on record.

The table below sets it beside the earlier figures.

==============  ===========  =============================================
Commit          CI time      Where measured
==============  ===========  =============================================
fea0599         1,956 s      CI service (hash ECO, one branch of checks)
1b078ff         1,505 s      CI service (release 1.2, two phases)
87cbd7a         2,281 s      CI service (release 1.3, three phases)
4757407         3,810 s      CI service (release 1.4, three phases)
8db24fc         2,198 s      CI service (release 1.4, two phases)
8dabb40         2,014 s      CI service (release 1.4, two phases, frozen
                             outline)
d55bbc7         2,115 s      CI service (release 1.4, two phases, frozen
                             outline, after r18's sign-off)
==============  ===========  =============================================

The flow took 1,906 s of the trial, so CI cannot reach its aim while it
builds the layout at full size through detailed routing.

Trial on the frozen outline
===========================

``HOME= bash .ci/run`` at commit 46bae4e, whose flow holds the frozen
outline and keeps port buffers in every stage, ran in a clean clone with
the locked files beside it, alone on the machine but for a few short
timing sessions. It passed 21 steps in 2,043 s, of which the flow took
1,688 s, the function checks 816 s beside it, the equivalence proof 127 s
and early sign-off 282 s.

The CI service then passed commit 8dabb40, the first landing with the
frozen outline in the flow, in 2,014 s (33.6 minutes): 29 s under the
trial at 46bae4e and 214 s over the aim.

The CI service passed commit d55bbc7, the landing after release 1.4's
sign-off in run r18, in 2,115 s (35.3 minutes): 101 s over 8dabb40's
2,014 s and 315 s over the aim. The commits between changed no RTL,
constraint or flow script: they changed the recovery's scripts, which CI
does not run, documents, run records and one row of ``tb/pending``. The
service keeps no step times of a run that passes, so where the 101 s went
is not on record.
