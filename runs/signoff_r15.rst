..
   ----------------------------------------------------------------------------
   signoff_r15.rst
   Release 1.4: make signoff in a clean clone
   ----------------------------------------------------------------------------

==============================================
Release 1.4: make signoff in a clean clone
==============================================

1. Run
======

Run r15 is ``make signoff THREADS=7 SIGNOFF_JOBS=10
SIGNOFF_ARGS=--record`` in a clean clone of commit 8a5d0c8, with
``build/`` linked to an empty cache folder and the locked files beside the
clone, so that the sign-off compared the lock. It ran the synthesis and
every layout stage of the flow, the recovery on the flow's final database
(``make rec``), the whole sign-off of ``signoff/l2tlb.toml``, the
floorplan and route checks of the flow, the project's checks on the
recovered database (``make rec-checks``) and the collision figures.

The run started at 19:22. The flow's final DEF was written at 19:49 and
the recovery's at about 20:05, when the sign-off started. By 21:57 the
sign-off had passed 23 checks and had three not applicable. Its clock and
SDC audits, one OpenROAD session each for func and shift mode at SS, trace
every port's paths once before and once after the exceptions. At 21:57
they had run for 90 minutes, the shift audit in its second pass, and they
had not ended when the release was landed, which ended the run. The ``clocks``,
``sdc``, ``constrained``, ``exceptions``, ``goals``, ``record``,
``levels`` and ``faults`` checks therefore have no result, the run wrote
no figures into runs/signoff.csv, and ``make rec-checks`` and the
collision figures did not run in the clone. In run r14 the same audits
ended 61 minutes after the sign-off started. The lines below are the
run's own.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    7 of 7 items passed, 74 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 164 s
   PASS  crossings    4 of 4 items passed, 164 s
   PASS  design       14 of 14 items passed, 166 s
   PASS  placement    4 of 4 items passed, 172 s
   PASS  coverage     3 of 3 items passed, 267 s
   PASS  grid         7 of 7 items passed, 1010 s
   PASS  equiv        6 of 6 items passed, 1067 s
   PASS  lvs          7 of 7 items passed, 1156 s
   PASS  electrical   13 of 13 items passed, 1343 s
   PASS  parasitics   3 of 3 items passed, 1346 s
   PASS  slack        36 of 36 items passed, 1351 s
   PASS  corners      11 of 11 items passed, 1353 s
   PASS  gatesim      24 of 24 items passed, 1484 s
   PASS  power        4 of 4 items passed, 1489 s
   PASS  macros       11 of 11 items passed, 1571 s
   PASS  rtl          7 of 7 items passed, 1636 s
   PASS  mutants      2 of 2 items passed, 1947 s
   PASS  drc          3 of 3 items passed, 1976 s
   PASS  ir           2 of 2 items passed, 2026 s
   PASS  routing      6 of 6 items passed, 2240 s

2. Rebuilt layouts
==================

The flow's final DEF of r15 is byte-equal to run f2b's
(MD5 f15debc0b36f53678763f35d5482e5fd), and the recovered DEF to run q5's
(MD5 baff756ff48bfa1acceda30006b1648b). The synthesized netlist and the
detailed placement DEF were compared on the way and were equal too.

3. Times
========

The times below come from the files' dates in the run's build folder.

.. table:: Steps of run r15

   ============================================  ===========
   Step                                          Wall time
   ============================================  ===========
   Synthesis and flow to the final DEF           27 min
   ``make rec`` (extraction to final netlist)    about 15 min
   Whole sign-off, ``-j 10``                     not ended at landing
   Project checks and collision figures          not reached
   ============================================  ===========

Probes of the checkout ran beside the flow and the recovery (runs f2b's
recovery gate, slack check, hand-off views and readback), so the flow's
time is not a clean figure.

4. Figures
==========

The table sets the sign-off figures of release 1.4 beside those of
release 1.3 (run r14).

The figures below were read from the run's folders. The power and cell
area figures are written at the end of the run and were not read.

.. table:: Figures of run r15

   ==============================  ===============  ===============
   Figure                          r15 (1.4)        r14 (1.3)
   ==============================  ===============  ===============
   Setup slack, func SS            7.9 ps (g5)      5.0 ps
   Hold slack, func FF             10.5 ps (g5)     10.3 ps
   Static drop, VDD and VSS        1.28%, 1.28%     1.28%
   Standard-cell leakage, SS       1.261 mW         1.582 mW
   Standard cells placed           91,901           93,505
   Hold cells                      6,284            7,295
   SLVT share                      5.8%             9.9%
   Mutants, all / control          90.0 / 90.0%     90.0 / 85.0%
   ==============================  ===============  ===============

The standard-cell leakage comes from ``scripts/leakage.py`` on the
sign-off's power table (``runs/recovery/leakage_r15.txt``), and the drop
from the sign-off's voltage tables of both nets (worst 0.621914 V on VDD,
0.008059 V on VSS). Setup and hold are those of run g5, the sign-off's
slack check on the same layout, since r15's slack check passed but its
figures are written at the end of the run.

5. Not checked
==============

- The clocks, sdc, constrained, exceptions, goals, record, levels and
  faults checks of the sign-off (the run did not end). The project's
  clock check on the same layout passed (runs/release_1_4.rst).

- The stage's timing was not compared with sign-off endpoint by endpoint
  (``make rec-correlation``); the gate's worst setup and hold equal
  sign-off's.
- The readback of the hand-off views was made on run q5's views, whose
  final DEF r15 rebuilt, not on views built in r15.
