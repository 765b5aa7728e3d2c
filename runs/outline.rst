..
   ----------------------------------------------------------------------------
   outline.rst
   Frozen outline trials on release 1.4's RTL
   ----------------------------------------------------------------------------

==========================================
Frozen outline trials on release 1.4's RTL
==========================================

1. Cause
========

The floorplan stage sizes the die from the netlist that it reads, at 62%
starting utilization and 4:1. Release 1.4's netlist has less cell area
than the frozen netlist of release 1.1, so its die is 469.422 x 117.72 um,
1.458 um narrower than the outline fixed at RTL freeze (470.88 x
117.72 um). Runs out1 and out2 tried the frozen outline on release 1.4's
RTL, in a scratch worktree of commit 4757407, at 7 threads.

2. Change
=========

Both runs set the die to 470.88 x 117.72 um and the core to 468.18 x
115.02 um in ``flow/floorplan.tcl``, in place of the derivation, and
stop if the core leaves the site or row-pair grid. The netlist then fills
61.8% of the core, within the floorplan check's 0.5% tolerance of 62%.
The macros keep their places relative to the core edges, so bank 1 moves
1.458 um east with the die.

Run out1 kept every other setting. Its detailed placement repair ended at
-190.3 ps with 71 endpoints missing (f2b: +23.6 ps), and the tree stage at
-52.2 ps, on input port paths into the response and fill buffer. Global
routing repair reached -24.7 ps and detailed routing +0.6 ps. The ECO
stage then stopped on its port buffer rule: the detailed placement repair
had rebuilt the cone behind ``ptw_rsp_ppn[23]`` and taken in its port
buffer, so that the port drove an AND2x6 directly.

Run out2 added the repair setting that keeps port buffers to the session
hook, in every stage. The stage figures are the flow's own reports at SS
(setup) and FF (hold).

.. table:: Stages of the frozen outline runs against f2b

   ====  ==========  ==========  ==========  ==========  ==============
   Run   Tree        Global      Detailed    Final       Final hold
         setup (ps)  route (ps)  route (ps)  setup (ps)  SS / FF (ps)
   ====  ==========  ==========  ==========  ==========  ==============
   f2b   -5.6        -1.6        7.0         7.3         30.5 / 20.0
   out1  -52.2       -24.7       0.6         stopped     -
   out2  -4.3        -35.1       1.5         1.4         23.6 / 20.1
   ====  ==========  ==========  ==========  ==========  ==============

3. Recovery on out2
===================

The recovery stage ran on out2's final database with its settings
unchanged, and its gate passed.

::

   check               start worst  final worst  misses
   func SS setup              6.40         7.65       0
   func SS hold              25.64        16.47       0
   func FF hold               9.84        10.40       0
   setup endpoints within 20 ps at SS: start 32, final 32
   GATE PASS

The table sets the recovered figures of out2 beside release 1.4's (q5,
rebuilt byte for byte by runs r15 and r16).

.. table:: Recovered layouts

   ===============================  ===============  ===============
   Figure                           out2             q5 (release 1.4)
   ===============================  ===============  ===============
   Die                              470.88 x 117.72  469.422 x 117.72
   Setup, func SS (gate)            7.65 ps          7.88 ps
   Hold, func FF / SS (gate)        10.40 / 16.47    10.51 / 21.21
   Endpoints within 20 ps at SS     32               4
   Hold cells, flow to recovered    13,370 to 7,032  11,892 to 6,284
   SLVT share after recovery        11.5%            5.8%
   Setup, func SS (sign-off)        7.6 ps           7.9 ps (g5)
   Hold, func FF / SS (sign-off)    10.4 / 16.5 ps   10.5 / 21.2 ps
   Standard-cell leakage, SS        1.495 mW         1.261 mW
   Total power, SS (power_mw)       132.71 mW        see r16
   ===============================  ===============  ===============

The sign-off figures come from ``signoff run --only
slack,electrical,power`` on out2's recovered layout, which passed 36 of
36 slack items, 13 of 13 electrical items and 4 of 4 power items. Its
worst setup endpoint is the path from ``inv_req_kind[1]`` to the sweep's
busy flags (7.6 ps), and its worst hold endpoint a scan input in bank 1
(10.4 ps at FF). The leakage is ``scripts/leakage.py`` on that run's
power table.

4. Result
=========

The frozen outline closes on release 1.4's RTL once port buffers are kept,
but with less room than the derived outline: 32 setup endpoints within
20 ps against 4, twice the SLVT share, and 0.23 mW more standard-cell
leakage. Against the recovery's bars of release 1.3 it keeps the hold cell
bar (6,338 fewer) and the leakage bar (31.2% under release 1.2's 2.172 mW,
with 30% asked), and its total power of 132.71 mW is 0.08 mW over release
1.3's 132.63 mW, which the power bar asks to stay under.

The change was not landed. Release 1.4's whole sign-off (run r16) was
already running on the derived outline when out2 ended, a second whole
sign-off takes about three hours, and the machine holds one at a time.
The outline stays open in the README, with this layout as the starting
point of its repair.

5. Not checked
==============

- The whole sign-off and the project's checks on out2's layout.
- A third placement, to judge whether out2's margins are typical of the
  frozen outline or of one placement.

6. In the flow
==============

The floorplan stage now sets the frozen core and margins, and the session
hook keeps port buffers in every stage, as in out2. Release run r17 ran
the flow and the recovery from the RTL in a clean clone of commit 3a8d519.
Its floorplan, placement, tree, routed, ECO and recovered DEFs equal out2's
byte for byte (flow ECO DEF MD5 e2fac32d212eaba47e71d6e4a9296c95,
recovered DEF MD5 78816d51c5ee5421f2b40639be858063), so the figures of
sections 2 and 3 are release 1.4's (runs/signoff_r17.rst).
