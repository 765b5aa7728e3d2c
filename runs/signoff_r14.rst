..
   ----------------------------------------------------------------------------
   signoff_r14.rst
   Release 1.3: make signoff in a clean clone
   ----------------------------------------------------------------------------

==============================================
Release 1.3: make signoff in a clean clone
==============================================

1. Run
======

Run r14 is ``make signoff THREADS=8 SIGNOFF_JOBS=10
SIGNOFF_ARGS=--record`` in a clean clone of commit 24d8b54, with
``build/`` linked to an empty cache folder and the locked files beside the
clone, so that the sign-off compared the lock. It ran the synthesis and
every layout stage of release 1.1, the hash ECO of release 1.2 on its
final database, the recovery on 1.2's final database (``make rec``), the
whole sign-off of ``signoff/l2tlb_rec.toml``, the project's checks on the
recovered database (``make rec-checks``) and the collision figures.

The run took 5,959 s and ended in SIGNOFF PASS, with every project check
and the collision figures passing:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 564 s
           note: placement: frozen.except allows 6577 changes
   PASS  electrical   13 of 13 items passed, 729 s
   PASS  slack        36 of 36 items passed, 734 s
   PASS  gatesim      24 of 24 items passed, 749 s
   PASS  lvs          7 of 7 items passed, 753 s
   PASS  power        4 of 4 items passed, 808 s
   PASS  equiv        6 of 6 items passed, 1001 s
   PASS  ir           2 of 2 items passed, 1098 s
   PASS  mutants      2 of 2 items passed, 1218 s
   PASS  drc          3 of 3 items passed, 1379 s
   PASS  routing      6 of 6 items passed, 1463 s
   PASS  clocks       16 of 16 items passed, 3637 s
   PASS  sdc          21 of 21 items passed, 3638 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS l2tlb_rec: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` was not applicable because the run wrote release 1.3's first
rows into ``runs/signoff.csv`` (``--record``), which this commit takes in.
The next release run compares its figures with them. The project's checks
that followed (``make rec-checks``) ended as below: the gate, ``VIEWS
PASS`` with its bad case failing on the FF Liberty as it must, two ``CHECK
PASS`` (clock and rules), ``scan shift: all 8 chains passed``, two
``XCHECK PASS`` (RTL and recovered netlist), ``Verdict: EQUIVALENT`` and
``COLLISION PASS``.

2. Rebuilt layouts
==================

The table gives the MD5 sums of the final DEFs against run r13 and the
checkout's run q4.

.. table:: Final DEFs

   ========================  ================================  ==========
   Layout                    r14                               Equal to
   ========================  ================================  ==========
   1.1, build/l2tlb/final    43a0480396ecd552cd4290cb01bf092b  r13
   1.2, build/eco/final      94629b640e44ddfb1274533423a09a8b  r13
   1.3, build/rec/final      09059f55fa5a7e814ba7a7680615a4d7  q4
   ========================  ================================  ==========

3. Times
========

The times below come from the files' dates in the run's build folder.

.. table:: Steps of run r14

   ============================================  ===========
   Step                                          Wall time
   ============================================  ===========
   Synthesis and flow of 1.1 to its final DEF    16 min 44 s
   ``make eco`` (cones and layout stage)         about 3 min
   ``make rec`` (extraction to final netlist)    about 10 min
     swaps                                       60 s
     round 1: candidates, removal, reroute       about 4 min
     round 1: extraction and timing of modes     about 1 min 45 s
     round 2: nothing to put back                about 1 min
   GDS of 1.3                                    71 s
   Whole sign-off, ``-j 10``                     3,638 s
   Project checks and collision figures          about 6 min
   Total                                         5,959 s
   ============================================  ===========

4. Figures
==========

The table sets the sign-off figures of release 1.3 beside those of
release 1.2 (run r13).

.. table:: Whole sign-off figures

   ==============================  ===============  ===============
   Figure                          r14 (1.3)        r13 (1.2)
   ==============================  ===============  ===============
   Setup slack, func SS            5.0 ps           7.3 ps
   Hold slack, func FF             10.3 ps          8.5 ps
   Hold slack, func SS and TT      21.2, 16.4 ps    28.8, 21.7 ps
   Clock latency, clk_core SS      392.0 ps         391.9 ps
   Clock skew, sign-off's figure   56.5 ps          56.5 ps
   Port register skew, func SS     28.9 ps          28.9 ps
   Clock slew, TT                  32.8 ps          32.8 ps
   Static drop                     1.28%            1.28%
   Power, SS (power_mw)            132.63 mW        133.84 mW
   Leakage, all cells              3.90 mW          4.49 mW
   Standard-cell leakage           1.582 mW         2.172 mW
   Cell area                       11,660.5 um2     12,054.9 um2
   Placed cells                    93,505           100,082
   Wire length                     1,302,159 um     1,305,720 um
   Mutants, all / control          90.0 / 85.0%     90.0 / 85.0%
   Lines / branches covered        100 / 99.75%     100 / 99.75%
   ==============================  ===============  ===============

The [frozen] table passed with ports, pins, pin order, outline, clock
tree, placement and logic kept, and counted 0 cells added, 6,577 removed
(all excepted), 44,220 resized, 0 moved and 15,282 nets with changed
routes. The stage itself rerouted the 6,577 drivers' nets; the other
nets are neighbours that the router moved.

The project's clock check now reads the final SPEF of OpenROAD's
extraction, where 1.2's read the router's. It gives clk_core a mean
insertion of 392.0 ps at SS and a skew of 56.6 ps (37.6 ps at FF), against
383.6 and 53.5 ps for 1.2, with the tree unchanged. Sign-off's own figure
(56.5 ps) is the same in both releases.

The leakage rows come from ``scripts/leakage.py`` on the sign-off's power
tables of runs r13 and r14 (``runs/recovery/leakage_r14.txt``). The
release's leakage target, 30% under 1.2, is missed by 2.8 points and
stands in ``signoff/pending``.
