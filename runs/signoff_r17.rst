..
   ----------------------------------------------------------------------------
   signoff_r17.rst
   Release 1.4: make signoff on the frozen outline
   ----------------------------------------------------------------------------

==============================================
Release 1.4: make signoff on the frozen outline
==============================================

1. Run
======

Run r17 is ``make signoff THREADS=7 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``
in a clean clone of commit 3a8d519, with ``build/`` linked to an empty cache
folder and the locked files beside the clone. The commit sets the outline
fixed at RTL freeze in the floorplan stage and keeps port buffers in every
layout session (``runs/outline.rst``). The run built the flow from the RTL,
the recovery on the flow's final database, the whole sign-off of
``signoff/l2tlb.toml`` with patience 5, the floorplan and route checks of
the flow, the project's checks on the recovered database and the collision
figures.

The sign-off ended in SIGNOFF FAIL on one item of the clocks check. Every
other check passed, the clock and SDC audits among them, which ended after
about two and a half hours within the 300 minutes now allowed. The lines
below are the run's own.

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 68 s
   PASS  structure    7 of 7 items passed, 76 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 144 s
   PASS  crossings    4 of 4 items passed, 206 s
   PASS  bench        16 of 16 items passed, 206 s
   PASS  placement    4 of 4 items passed, 215 s
   PASS  coverage     3 of 3 items passed, 338 s
   PASS  grid         7 of 7 items passed, 362 s
   PASS  equiv        6 of 6 items passed, 462 s
   PASS  lvs          7 of 7 items passed, 1046 s
   PASS  macros       11 of 11 items passed, 1312 s
   PASS  rtl          7 of 7 items passed, 1539 s
   PASS  gatesim      24 of 24 items passed, 1671 s
   PASS  parasitics   3 of 3 items passed, 1729 s
   PASS  electrical   13 of 13 items passed, 1729 s
   PASS  power        4 of 4 items passed, 1731 s
   PASS  slack        36 of 36 items passed, 1734 s
   PASS  corners      11 of 11 items passed, 1737 s
   PASS  ir           2 of 2 items passed, 2482 s
   PASS  drc          3 of 3 items passed, 3090 s
   PASS  routing      6 of 6 items passed, 3146 s
   PASS  mutants      2 of 2 items passed, 3388 s
   PASS  exceptions   3 of 3 items passed, 12146 s
   FAIL  clocks       14 of 16 items passed, 12147 s
           fail slew/func/TT: 92.434 ps (at most 60), u_response.g_port[0].l3_lookup[54]$_DFF_P_/CLK; 1 of 12986 pins over
           fail slew/shift/TT: 92.434 ps (at most 60), u_response.g_port[0].l3_lookup[54]$_DFF_P_/CLK; 1 of 12986 pins over
   PASS  constrained  19 of 19 items passed, 12147 s
   PASS  sdc          21 of 21 items passed, 12148 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL l2tlb (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks that followed all passed: the floorplan check
(``CHECK PASS``), the route check (0 markers, 0 wiring faults, 0 unrouted
nets, setup 1.4 ps and hold 20.1 ps in the flow's final), the recovery's
gate (``GATE PASS``, 32 setup endpoints within 20 ps at start and end),
``VIEWS PASS`` with its bad case failing on the FF Liberty as it must, the
clock and rule checks (``CHECK PASS``), ``scan shift: all 8 chains passed
after 3310 shifts``, two ``XCHECK PASS`` (RTL and recovered netlist),
``Verdict: EQUIVALENT`` and ``COLLISION PASS``. The run took 252 minutes
and 32 seconds.

2. The clock slew miss
======================

One register clock pin of 12,986 has a slew of 92.4 ps at TT against the
limit of 60 ps, in both modes. The port register skew items of the same
check pass, with 25.4 ps on ``clk_core`` at SS (limit 43.5 ps) and 2.2 ps
on ``clk_axi``.

The register ``u_response.g_port[0].l3_lookup[54]`` stands at x = 9.45 um,
y = 12.96 um, in the configuration column west of bank 0, while the other
bits of its register lie in the center around x = 190 to 200 um. It was
placed there by global placement and stayed through detailed placement
(x = 9.99 um in the placement DEF). The clock tree gave it a leaf of its
own, ``clknet_leaf_0_u_response__00273_``, whose buffer stands in bank 0's
first channel at x = 31.4 um, on the far side of the westmost way macro.
Leaf clock wires stay on M5 and below, and no horizontal layer at or below
M5 crosses a macro, so the router took the leaf around the macro's north
end: about 53 um up on M5, 29 um west on M4 above the macros and 72 um
down on M5, some 155 um for one sink. In release 1.4's layout on the
derived outline (runs q5 and r16) the same register stood in the center,
at x = 212.76 um.

The project's clock check, which judges insertion and skew but not slew,
passes on the layout.

A trial after the run moved that register alone on a copy of r17's
recovered database (``runs/clock_slew/move_register.tcl``, in a layout
session with the recovery stage's environment), rerouted its five nets
and extracted the result with ``eco/rcx.tcl``. Moves toward the leaf
buffer's channel were refused by the legalizer, which kept the register in
the configuration column, and the leaf buffer could not be moved into the
configuration column either. The register was then set into the north
strip above the first channel, where it landed at x = 30.348 um,
y = 86.4 um, and the router reported no violation. Its D input comes from
a buffer at x = 17.8 um, y = 86.1 um in the same strip. The figures below
are OpenROAD's timer on OpenROAD's extraction in func mode
(``runs/clock_slew/clock_slew.tcl``), before and after the move.

.. table:: Trial move of the register, OpenROAD's timer, func mode

   ====================================  =================  =================
   Figure                                Before (r17)       After the move
   ====================================  =================  =================
   Register clock slew, SS / FF          97.8 / 90.0 ps     25.1 / 19.4 ps
   Register clock arrival, SS / FF       431.6 / 299.6 ps   404.7 / 274.9 ps
   Worst register clock slew, SS / FF    97.8 / 90.0 ps     48.0 / 42.9 ps
   Worst setup, clk_core, SS             7.65 ps            7.66 ps
   Worst hold, clk_core, SS / FF         16.47 / 10.40 ps   16.49 / 10.40 ps
   Setup through the register, SS        29.5 ps            51.2 ps
   Hold through the register, FF         50.7 ps            39.9 ps
   Setup and hold at its D input, SS     553.2 / 151.7 ps   580.9 / 146.5 ps
   ====================================  =================  =================

After the move the worst register clock slew, 48.0 ps at SS, is that of
``u_bank1.g_pair[2].sweep_vpn_q[6]``. The register had been the latest
sink of ``clk_core`` at FF in the project's clock check, and its arrival
falls by 25 ps while it stays above the earliest sink's, so the move
cannot widen the skew. The project's clock check was not run on the
trial layout.

The move is a hand repair of one register. It was not put into the flow,
and the trial layout has no sign-off. The flow needs an ECO stage on the
routed database that finds every register whose leaf clock wire crosses a
macro and moves it, or its leaf buffer, to one side, followed by a whole
sign-off.

The recovery's clock pin step (``make rec-clock``, commit 4f1d630) now
makes this move as a scripted stage. On r17's databases it moved the same
register to x = 31.32 um, y = 85.86 um, with no router violation; the
worst register clock slew was then 48.1 ps at SS, and the recovery's gate
passed with setup 7.65 ps and hold 10.40 ps at FF
(runs/recovery/clock_step_r17.txt).

3. Rebuilt layouts
==================

Every DEF of the flow and the recovered DEF are byte-equal to those of
run out2 (``runs/outline.rst``, section 6). The flow's final DEF of r17
has MD5 e2fac32d212eaba47e71d6e4a9296c95 at the ECO stage, and the
recovered DEF MD5 78816d51c5ee5421f2b40639be858063.

4. The audits
=============

Both audit sessions started 29 minutes into the sign-off and read their
constraints within 11 minutes. The shift session ended after 2 hours and
37 minutes, and the func session after 2 hours and 54 minutes, with the
other checks beside them for their first 28 minutes. The func session's
first pass took about 98 minutes, against about 90 in run r16a, which ran
alone on the machine.

To judge whether the slowdown against release 1.3 comes from the netlist
or from the sign-off command, which was installed on this machine after
run r14, release 1.3's layout was rebuilt at commit 87cbd7a in a scratch
clone (``make rec``, recovered DEF MD5 09059f55fa5a7e814ba7a7680615a4d7,
equal to r14's) and given ``signoff run signoff/l2tlb_rec.toml --only
clocks,sdc,constrained,exceptions -j 2``. Its func session read its
constraints in 8 minutes and ended its first pass over 575 ports 61
minutes after its start. Release 1.4's func session in r17 read its
constraints in 11 minutes and ended the same pass about 98 minutes after
its start (520 ports at 89 minutes, 575 and 8 of the second pass at 115).
The scratch audit ran beside r17's audits, and its shift session had not
started when it was ended after the first func pass, so it has no verdict.
The same command thus traces release 1.4's netlist at about 0.6 times
the pace of release 1.3's, so the slowdown belongs to the netlist. Its
cause within the netlist was not found.

5. Times and figures
====================

The times come from the run's log and the files' dates in its build
folder. The scratch rebuild of release 1.3 and its audit ran beside the
sign-off, so the times are not clean figures.

.. table:: Steps of run r17

   ============================================  ===========
   Step                                          Wall time
   ============================================  ===========
   Synthesis and flow to the final DEF           20 min
   ``make rec`` and the recovered GDS            17 min
   Whole sign-off, ``-j 8``                      202 min
   Project checks and collision figures          13 min
   Total                                         252 min 32 s
   ============================================  ===========

The table sets the sign-off figures of release 1.4 on the frozen outline
beside those of release 1.3 (run r14) and of release 1.4 on the derived
outline (run r16). The figures come from the sign-off's summary line, the
leakage from ``scripts/leakage.py`` on the power table
(``runs/recovery/leakage_r17.txt``), the clock figures from the project's
clock check in ``make rec-checks``, and the port register skew from the
sign-off's clocks check.

.. table:: Figures of run r17

   ==============================  ===============  ===============  ===============
   Figure                          r17 (1.4)        r16 (1.4)        r14 (1.3)
   ==============================  ===============  ===============  ===============
   Die                             470.88 x 117.72  469.422 x 117.72 470.88 x 117.72
   Setup slack, func SS            7.6 ps           7.9 ps           5.0 ps
   Hold slack, func FF             10.4 ps          10.5 ps          10.3 ps
   Power, SS (power_mw)            132.71 mW        132.12 mW        132.63 mW
   Standard-cell leakage, SS       1.495 mW         1.261 mW         1.582 mW
   Cell area (cell_area_um2)       11,572 um2       11,516 um2       11,660.5 um2
   Wire length                     1,257,800 um     1,232,300 um     1,302,159 um
   Synthesized cells               70,006           70,006           72,172
   Clock skew, clk_core SS / FF    56.7 / 50.6 ps   53.5 / 43.7 ps   56.6 / 37.6 ps
   Port register skew, clk_core    25.4 ps          no verdict       28.9 ps
   Clock slew at TT, worst pin     92.4 ps          no verdict       within 60 ps
   Timed endpoints                 56,908           no verdict       not recorded
   SDC exceptions, endpoints       6, 8             no verdict       not recorded
   ==============================  ===============  ===============  ===============

The run wrote 17 figures into the clone's ``runs/signoff.csv``. They were
not taken into the checkout, because the run failed.

6. Not checked
==============

- The clock slew fix (section 2) exists only as a trial on a copy, timed by
  OpenROAD's timer at SS and FF; sign-off's slew at TT and its other
  checks were not run on it.
- The scratch audit of release 1.3 (section 4) was ended after its first
  func pass, before its verdict and before its shift session started.
