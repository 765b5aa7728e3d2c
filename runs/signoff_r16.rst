..
   ----------------------------------------------------------------------------
   signoff_r16.rst
   Release 1.4: make signoff in a clean clone, second run
   ----------------------------------------------------------------------------

======================================================
Release 1.4: make signoff in a clean clone, second run
======================================================

1. Run
======

Run r16 is ``make signoff THREADS=7 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``
in a clean clone of commit 4757407, with ``build/`` linked to an empty cache
folder and the locked files beside the clone, so that the sign-off compared
the lock. It ran the synthesis and every layout stage of the flow, the
recovery on the flow's final database, the whole sign-off of
``signoff/l2tlb.toml``, the floorplan and route checks of the flow, the
project's checks on the recovered database (``make rec-checks``) and the
collision figures. It ran to its end in 218 minutes and 39 seconds.

The sign-off ended in SIGNOFF FAIL. Every check that could run passed, and
the clocks, sdc, constrained and exceptions checks failed because their
audit sessions, one OpenROAD session for each mode at SS, were stopped by
the sign-off's time-out of 120 minutes (patience 2). The lines below are
the run's own.

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 71 s
   PASS  structure    7 of 7 items passed, 84 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 176 s
   PASS  crossings    4 of 4 items passed, 195 s
   PASS  placement    4 of 4 items passed, 209 s
   PASS  bench        16 of 16 items passed, 220 s
   PASS  grid         7 of 7 items passed, 286 s
   PASS  coverage     3 of 3 items passed, 340 s
   PASS  lvs          7 of 7 items passed, 976 s
   PASS  macros       11 of 11 items passed, 1199 s
   PASS  equiv        6 of 6 items passed, 1528 s
   PASS  rtl          7 of 7 items passed, 1741 s
   PASS  gatesim      24 of 24 items passed, 1751 s
   PASS  electrical   13 of 13 items passed, 1842 s
   PASS  parasitics   3 of 3 items passed, 1846 s
   PASS  slack        36 of 36 items passed, 1853 s
   PASS  corners      11 of 11 items passed, 1857 s
   PASS  power        4 of 4 items passed, 2024 s
   PASS  ir           2 of 2 items passed, 2533 s
   PASS  drc          3 of 3 items passed, 2887 s
   PASS  routing      6 of 6 items passed, 2957 s
   PASS  mutants      2 of 2 items passed, 3114 s
   ERROR sdc          0 of 1 items passed, 9216 s
           error run: openroad had not finished after 120 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log
   ERROR exceptions   0 of 1 items passed, 9216 s
   ERROR clocks       0 of 1 items passed, 9216 s
   ERROR constrained  0 of 1 items passed, 9216 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL l2tlb (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks that followed all passed: the floorplan check
(``CHECK PASS``), the route check (0 markers, 0 wiring faults, 0 unrouted
nets, setup 7.3 ps and hold 20.0 ps in the flow's final), the recovery's
gate (``GATE PASS``), ``VIEWS PASS`` with its bad case failing on the FF
Liberty as it must, the clock and rule checks (``CHECK PASS``),
``scan shift: all 8 chains passed after 3310 shifts``, two ``XCHECK
PASS`` (RTL and recovered netlist), ``Verdict: EQUIVALENT`` and
``COLLISION PASS``.

2. The audits
=============

Each audit session writes one row for each port group and pass to its
table. The table below counts the port rows that each session had written
when it was stopped.

.. table:: Audit progress at the time-out

   ======  ===========  ===========  ===============
   Mode    First pass   Second pass  Ports in a pass
   ======  ===========  ===========  ===============
   func    575          70           575
   shift   594          146          594
   ======  ===========  ===========  ===============

The func session read its constraints 12 minutes after it started and had
ended its first pass after close to two hours. The second pass then wrote
about nine ports a minute, so each session would have needed roughly three
hours. In run r14 (release 1.3) the same audits ended within 61 minutes of
the sign-off's start. In run r15 they were still in their first pass after
90 minutes, so the slowdown belongs to release 1.4's netlist, not to this
run's load. The cause within the netlist was not found.

``signoff/l2tlb.toml`` now sets patience 5, which allows 300 minutes.
Run r16a, ``signoff run --only clocks,sdc,constrained,exceptions -j 4``
with that setting on r16's layout and alone on the machine, started its
audit sessions at 03:25, and both read their constraints by 03:37. It was
ended at 04:44, before the landing, with no verdict. Its first pass had
then reached the port counts below.

.. table:: First pass of run r16a

   =====  =====  =====  =====  =====
   Mode   03:55  04:24  04:44  Ports
   =====  =====  =====  =====  =====
   func   64     271    509    575
   shift  52     362    533    594
   =====  =====  =====  =====  =====

The first pass thus takes about 90 minutes alone on the machine, and with
a second pass of about 65 minutes, each audit needs close to three hours,
within the 300 minutes now allowed.

3. Rebuilt layouts
==================

The flow's final DEF of r16 is byte-equal to runs f2b's and r15's
(MD5 f15debc0b36f53678763f35d5482e5fd), and the recovered DEF to runs q5's
and r15's (MD5 baff756ff48bfa1acceda30006b1648b).

4. Times and figures
====================

The times below come from the run's log and the files' dates in its build
folder. The clone's flow ran beside run out1 (runs/outline.rst), and the
sign-off beside runs out2, g6 and a CI trial, so the times are not clean
figures.

.. table:: Steps of run r16

   ============================================  ===========
   Step                                          Wall time
   ============================================  ===========
   Synthesis and flow to the final DEF           31 min
   ``make rec`` and the recovered GDS            21 min
   Whole sign-off, ``-j 8``                      154 min
   Project checks and collision figures          13 min
   Total                                         218 min 39 s
   ============================================  ===========

The table sets the sign-off figures of release 1.4 beside those of
release 1.3 (run r14). The figures come from the sign-off's summary line
of r16, the leakage from ``scripts/leakage.py`` on its power table
(equal to r15's, ``runs/recovery/leakage_r15.txt``), and the clock
figures from the project's clock check in ``make rec-checks``.

.. table:: Figures of run r16

   ==============================  ===============  ===============
   Figure                          r16 (1.4)        r14 (1.3)
   ==============================  ===============  ===============
   Setup slack, func SS            7.9 ps           5.0 ps
   Hold slack, func FF             10.5 ps          10.3 ps
   Power, SS (power_mw)            132.12 mW        132.63 mW
   Standard-cell leakage, SS       1.261 mW         1.582 mW
   Cell area (cell_area_um2)       11,516.1 um2     11,660.5 um2
   Die area                        55,260.4 um2     55,432 um2
   Wire length                     1,232,300 um     1,302,159 um
   Synthesized cells               70,006           72,172
   Clock skew, clk_core SS / FF    53.5 / 43.7 ps   56.6 / 37.6 ps
   Mutants, all / control          90.0 / 90.0%     90.0 / 85.0%
   ==============================  ===============  ===============

The run wrote 13 figures into the clone's ``runs/signoff.csv``. They were
not taken into the checkout, because the run failed and its four failed
checks wrote none of their figures (exceptions, excepted and timed
endpoints, maximum delays).

5. Not checked
==============

- The clocks, sdc, constrained and exceptions checks: port register skew,
  clock slew, the SDC's exceptions and the constrained endpoints have no
  sign-off verdict on release 1.4. The project's clock check passes on the
  same layout.
- Whether patience 5 is enough: run r16a was ended in its first pass
  (section 2).
