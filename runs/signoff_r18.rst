..
   ----------------------------------------------------------------------------
   signoff_r18.rst
   Release 1.4: make signoff with the recovery's clock pin step
   ----------------------------------------------------------------------------

============================================================
Release 1.4: make signoff with the recovery's clock pin step
============================================================

1. Run
======

Run r18 is ``make signoff THREADS=7 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``
in a clean clone with ``build/`` in an empty cache folder and the locked
files beside the clone. The clone was made at commit 87b473b, which adds
the recovery's clock pin step (``make rec-clock``, doc/spec.rst section
12.1), and was fast-forwarded to commit e98d250 while the flow was in
global routing, about 12 minutes into the run. The commits in between change
only the README, run records and ``tb/pending``, which drops the clocks
row of run r17; the flow, the recovery and the sign-off's configuration
are the same files at both commits, and ``tb/pending`` is read only by
the sign-off and the project's checks, which ran after the fast-forward.
Sign-off fails a pending row under which nothing fails, so the row had
to go before the sign-off started.

The sign-off ended in **SIGNOFF PASS**. The lines below are the run's own.

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 76 s
   PASS  structure    7 of 7 items passed, 94 s
   PASS  design       14 of 14 items passed, 145 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    4 of 4 items passed, 218 s
   PASS  bench        16 of 16 items passed, 222 s
   PASS  coverage     3 of 3 items passed, 351 s
   PASS  equiv        6 of 6 items passed, 484 s
   PASS  lvs          7 of 7 items passed, 1072 s
   PASS  grid         7 of 7 items passed, 1134 s
   PASS  placement    4 of 4 items passed, 1294 s
   PASS  macros       11 of 11 items passed, 1597 s
   PASS  power        4 of 4 items passed, 1626 s
   PASS  rtl          7 of 7 items passed, 1757 s
   PASS  gatesim      24 of 24 items passed, 1759 s
   PASS  electrical   13 of 13 items passed, 1781 s
   PASS  parasitics   3 of 3 items passed, 1784 s
   PASS  slack        36 of 36 items passed, 1789 s
   PASS  corners      11 of 11 items passed, 1792 s
   PASS  ir           2 of 2 items passed, 2146 s
   PASS  routing      6 of 6 items passed, 2903 s
   PASS  drc          3 of 3 items passed, 3120 s
   PASS  mutants      2 of 2 items passed, 3259 s
   PASS  exceptions   3 of 3 items passed, 10793 s
   PASS  constrained  19 of 19 items passed, 10794 s
   PASS  clocks       16 of 16 items passed, 10794 s
   PASS  sdc          21 of 21 items passed, 10795 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS l2tlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks that followed all passed: the floorplan check
(``CHECK PASS``, worst center bin 0.668 with padding), the route check
(0 markers in the router's report, setup 1.4 ps and hold 20.1 ps in the
flow's final), the recovery's gate (``GATE PASS``, 32 setup endpoints
within 20 ps at start and end), ``VIEWS PASS`` with its bad case failing on
the FF Liberty as it must, the clock and rule checks (``CHECK PASS``),
``scan shift: all 8 chains passed after 3310 shifts``, two ``XCHECK PASS``
(RTL and recovered netlist), ``Verdict: EQUIVALENT`` and
``COLLISION PASS``. The run took 243 minutes and 59 seconds and ended with
exit status 0.

2. The clock pin step
=====================

The flow's DEFs are byte-equal to run r17's (final DEF MD5
b01eaede0c42abcc5e9f5a9fdffa085e, ECO stage
e2fac32d212eaba47e71d6e4a9296c95), and the last hold round's DEF equals
r17's recovered DEF (MD5 78816d51c5ee5421f2b40639be858063).
The clock pin step found one register clock pin over its 50 ps bar at SS,
r17's miss, and moved that register alone:

::

   pins_over                         1
   registers_moved                   1
   pins_left                         0
   nets_rerouted                     5
     moved  u_response.g_port[0].l3_lookup[54]$_DFF_P_/CLK   97.8 ps
            (9.450 12.960) -> (31.320 85.860),
            leaf clkbuf_leaf_0_u_response__00273_ at (31.752 32.265), 40.6 -> 54.1 um
   worst_slew_ps                  48.1  u_bank1.g_pair[2].sweep_vpn_q[6]$_DFF_P_/CLK

The register now stands in the north strip above bank 0's first channel,
and its leaf wire runs straight up the channel. The recovered DEF has MD5
72ea84225338b212bfc23fa62a83f4d0, equal to the step's result on a copy of
r17's databases in the checkout (runs/recovery/clock_step_r17.txt).

Sign-off's ``clocks`` check passed all 16 items. The worst register clock
slew at TT is now 44.4 ps at ``u_bank1.g_pair[2].sweep_vpn_q[6]``, in both
modes, with no pin of 12,986 over 60 ps; the step's own check read that
pin at 48.1 ps at SS. Port register skew on ``clk_core`` is 25.4 ps at SS,
21.9 ps at TT and 20.2 ps at FF (limit 43.5 ps), and 2.2 ps on
``clk_axi``, as in r17. The project's clock check gives ``clk_core`` 376.3
ps of mean insertion at SS with 56.7 ps of skew, and 42.9 ps of skew at FF
against r17's 50.6 ps, because the moved register had been the latest sink
at FF.

3. Correlation
==============

``make rec-correlation REC_SIGNOFF_OUT=build/signoff/l2tlb`` in the
clone compared the recovery's final endpoint timing with the run's
sign-off folder, endpoint by endpoint, in both modes: 28,451 setup and
28,447 hold endpoints in func mode and 28,457 of each in shift mode, every
one matched, with a worst difference of 0.00 ps
(runs/recovery/correlation_r18.txt).

4. Times and figures
====================

The times come from the run's log and the files' dates in its build
folder. The recovery's gate on the checkout (eight one-thread timing
sessions) ran beside the run's first 10 minutes, and one timing session
and a layout picture beside its sign-off; the correlation ran after it.

.. table:: Steps of run r18

   ============================================  ===========
   Step                                          Wall time
   ============================================  ===========
   Synthesis and flow to the final DEF           25 min
   ``make rec``, clock pin step, recovered GDS   26 min
   Whole sign-off, ``-j 8``                      180 min
   Project checks and collision figures          13 min
   Total                                         243 min 59 s
   ============================================  ===========

The clock and SDC audits (exceptions, constrained, clocks, sdc) ended
10,795 s after the sign-off's start, against 12,148 s in r17.

.. table:: Figures of run r18

   ==============================  ===============  ===============  ===============
   Figure                          r18 (1.4)        r17 (1.4)        r14 (1.3)
   ==============================  ===============  ===============  ===============
   Setup slack, func SS            7.649 ps         7.648 ps         5.0 ps
   Hold slack, func FF             10.401 ps        10.401 ps        10.3 ps
   Power, SS (power_mw)            132.706 mW       132.71 mW        132.632 mW
   Standard-cell leakage, SS       1.4945 mW        1.4945 mW        1.582 mW
   Cell area (cell_area_um2)       11,571.7 um2     11,572 um2       11,660.5 um2
   Wire length                     1,257,710 um     1,257,800 um     1,302,159 um
   Synthesized cells               70,006           70,006           72,172
   Clock skew, clk_core SS / FF    56.7 / 42.9 ps   56.7 / 50.6 ps   56.6 / 37.6 ps
   Port register skew, clk_core    25.4 ps          25.4 ps          28.9 ps
   Clock slew at TT, worst pin     44.4 ps          92.4 ps          within 60 ps
   Timed endpoints                 56,908           56,908           not recorded
   ==============================  ===============  ===============  ===============

The leakage comes from ``scripts/leakage.py`` on both runs' power tables
(runs/recovery/leakage_r18.txt); no class changed. Power stays 0.074 mW
over release 1.3's 132.632 mW, which the recovery's power bar asks to
stay under. The run wrote 17 figures into the clone's
``runs/signoff.csv``, which were taken into the checkout.

5. Not checked
==============

- The clock pin step checks slew at SS in func mode only, on OpenROAD's
  extraction; sign-off's slew at TT in both modes is the judge.
- The step's reach and tries were set from one case, r17's register. A
  layout whose slow register has no free site within 80 um with a straight
  run to its leaf buffer makes the step fail rather than move it further.
