..
   ----------------------------------------------------------------------------
   handoff_readback.rst
   Hand-off views of runs h0 to r12 read back
   ----------------------------------------------------------------------------

==============================================
Readback of the hand-off views of run h0
==============================================

1. Views
========

Run h0 is the routed layout that the flow of commit aceca81 builds, and it
is the same layout as run g6. ``make handoff THREADS=4`` wrote every view
from its final database at commit 193b5bc, with no flow stage run again, in
28 s. Its rule report ended in CHECK PASS, with one item open that
signoff/pending lists:

::

   OPEN   trunk_layers                 3232 wires below M6 away from pins, on 134 of 384 trunk nets; 27187 um of trunk on M6/M7
   pass   reserved_M6                  0 of 233333 signal shapes within spacing of a reserved track, on 0 nets
   pass   reserved_M7                  0 of 113113 signal shapes within spacing of a reserved track, on 0 nets
   pass   reserved_supply              supply metal within spacing of a reserved track: M6 0 shapes on 0 of 459 tracks, M7 0 shapes on 0 of 1839 tracks
   pass   padding                      0 of 42737 padded cells without a free site beside them
   CHECK PASS

The views were then read back by the scripts in ``runs/readback/``, which
print figures and pass no verdict. One command runs them all, in 1 min 58 s
on four threads:

::

   PYTHON_EXE=/path/to/python-with-klayout THREADS=4 \
   runs/readback/readback.sh build/l2tlb/handoff OUT_DIR

The final DEF is taken from ``HANDOFF_DIR/../final/l2tlb.def`` unless
``FINAL_DEF`` names another, and the kit from ``PLATFORM_DIR``. The scripts
are listed below.

.. table:: Readback scripts

   =================  ======================================================
   Script             Reads
   =================  ======================================================
   abstract.py        l2tlb.lef in KLayout, with the final DEF's tracks
   layout.py          l2tlb.gds in KLayout, with the final DEF's tracks
   reserved.py        DEF tracks, kit layer rules, reserved-track settings
   port_slack.tcl     one model or flat-block session in OpenSTA
   compare_slack.py   both sessions of a corner, port by port
   netlists.tcl       one netlist, linked with the SS cell views
   readback.sh        all of the above on one hand-off folder
   =================  ======================================================

Reserved tracks are found as the rule report finds them: every fourth track
from index 3, counted from the first track of the layer's preferred
direction in the DEF, with the period and phase read from
``flow/settings.tcl``.

2. Abstract
===========

The abstract was read in KLayout. The macro class and size come from the
LEF header, since the reader keeps no class. A track counts as covered when
one obstruction of at least the layer's width spans the die along it.

.. table:: Abstract read back in KLayout

   ================================  =============================================
   Item                              Result
   ================================  =============================================
   Macro                             l2tlb, CLASS BLOCK, 470.880 x 117.720 um
   North edge pins                   280, on M5
   South edge pins                   185, on M5
   West edge pins                    134, on M4
   East edge pins                    0
   Pins off their specified edge     0
   Supply pins                       VDD and VSS, 183 M9 shapes, none off M9
   Obstructions M1 to M5             26, 615, 5,437, 1,886 and 12,722 shapes
   Obstructions M6                   79,542 shapes, 29.2% of the die
   Obstructions M7                   32,094 shapes, 20.8% of the die
   Reserved M6 tracks covered        459 of 459, each across the die
   Reserved M7 tracks covered        1,839 of 1,839, each across the die
   Obstructions M8, M9               3,228 and 125 shapes
   Obstructions on implant layers    LVTN 11,956, LVTP 11,940, SLVTN 9,734,
                                     SLVTP 9,725 shapes
   ================================  =============================================

The pin edges are taken from the port prefixes of the floorplan (north
``ilk_``, ``dlk_``, ``rob_``, south ``ptw_``, ``inv_``, west ``axi_``,
``clk_``, ``rst_``, ``scan_``). Every one of the 599 signal pin shapes
carries a name.

3. GDS
======

The GDS was read in KLayout with the layer map of the kit's technology
file. Metal on M6 and M7 counts against a reserved track within half the
layer's width plus its spacing (0.048 um), the keep-out of the rule report.

.. table:: GDS read back in KLayout

   ================================  =============================================
   Item                              Result
   ================================  =============================================
   Top cell                          l2tlb, 470.880 x 117.720 um
   Placed cells                      675,424, and 1,421,592 via instances
   Cells without layout              fakeram_256x128 and fakeram_256x64
   Pin shapes and labels             134 on M4, 465 on M5, 183 shapes and 2
                                     labels on M9
   Reserved M6 tracks with metal     0 of 459
   Reserved M7 tracks with metal     0 of 1,839
   ================================  =============================================

The placed cells equal the instances of the physical netlist (section 5).
To confirm that the keep-out test sees the metal at all, it was run once
more with the phase moved to 0, 1 and 2. It then found metal on 459 or 460
of the 460 M6 tracks and on 1,639 to 1,668 of the M7 tracks in each.

4. Timing models
================

Each corner was read in two OpenSTA sessions of its own. The model session
links a wrapper with one model instance behind ports of the same names,
written from the header of l2tlb.v. The flat session links l2tlb.v with the
corner's cell views and the corner's SPEF. Both take the two clocks from
the hand-off functional SDC, propagated, and nothing else of it. Every data
port gets zero input or output delay against both clocks, outputs a 10 fF
load, scan_mode is held at 0, and no derate is set. A difference is the
model's worst slack at a port less the flat block's, so a positive one is
optimistic. The results are given below.

.. table:: Model against the flat block, worst slack by port (ps)

   ======  ============  =====  ========  ======  =============
   Corner  Arcs          Ports  Max diff  Median  Range
   ======  ============  =====  ========  ======  =============
   SS      input setup   341    14.0      0.0     -14.0 to 0.8
   SS      input hold    339    18.4      -0.1    -18.4 to 0.2
   SS      output setup  237    0.8       -0.4    -0.8 to 0.4
   SS      output hold   237    0.6       -0.1    -0.6 to 0.3
   FF      input setup   341    5.1       -0.1    -5.1 to 0.9
   FF      input hold    339    10.6      0.0     -10.6 to 0.1
   FF      output setup  237    0.7       -0.4    -0.7 to -0.1
   FF      output hold   237    0.5       -0.1    -0.5 to 0.1
   ======  ============  =====  ========  ======  =============

The models agree with the flat block within 18.4 ps at SS and 10.6 ps at
FF, and within 1 ps on every output. The largest differences are on the
``inv_req_*`` inputs (``inv_req_asid[6]`` hold at SS, ``inv_req_vpn[32]``
hold at FF), where the model is pessimistic. The model is never more than
0.9 ps optimistic.

As on run z, 18 ports have no arcs in either view (the ten AXI inputs that
drive no logic and the eight scan_out outputs), and scan_mode is held. The
reset inputs have hold paths in the flat block but no hold arcs in the
model, since the model was written with the functional SDC, which takes
hold off them. In the flat sessions 360 drivers have no parasitics, and
all of them drive no pin (unused macro read bits and full-adder outputs).

5. Netlists
===========

Both netlists were read and linked in OpenSTA with the SS cell views, one
session each.

.. table:: Netlists read back in OpenSTA

   ==================  =========  =======  ==========  ======  =====
   File                Instances  Masters  Taps, fill  Nets    Ports
   ==================  =========  =======  ==========  ======  =====
   l2tlb.v             95,629     215      0           98,257  599
   l2tlb_physical.v    675,424    220      579,795     98,259  601
   ==================  =========  =======  ==========  ======  =====

In the physical netlist the 8,003 tap and 571,792 filler cells link as
black boxes, because they have no Liberty view, and the VDD and VSS pins of
the 18 macros are reported as missing from their Liberty views (36
warnings).

6. Against run z
================

The readback of run z (runs/handoff.rst) is set beside this one below. The
obstruction and netlist counts differ because the layouts differ.

.. table:: Readback figures of runs z and h0

   ==================================  ==========  ==========
   Item                                Run z       Run h0
   ==================================  ==========  ==========
   Pins off their specified edge       0           0
   Reserved tracks covered, M6/M7      459/1,839   459/1,839
   GDS reserved M6 tracks with metal   262 of 459  0 of 459
   GDS reserved M7 tracks with metal   7 of 1,839  0 of 1,839
   Model max diff, SS                  16.8 ps     18.4 ps
   Model max diff, FF                  10.2 ps     10.6 ps
   Model most optimistic               0.6 ps      0.9 ps
   ==================================  ==========  ==========

7. Not checked
==============

- The abstract was not read by the router's LEF reader on this run, and it
  has no antenna values.
- The hand-off SDC files were read only for their clocks, and the shift
  mode SDC not at all. The model readback does not compare pin limits
  (transition, capacitance) or power.
- The FF SPEF is a copy of the SS one, so the FF flat session sees nominal
  wires, as the models do.
- The scripts have no committed bad case. They were tried once on altered
  copies outside the repository: a pin moved to the wrong edge gave one pin
  off its edge, and a removed track obstruction gave 458 of 459 M6 tracks
  covered.
- DRC, LVS and the GDS against the final DEF are left to sign-off.

8. Run h4
=========

The views of run h4, the layout whose whole sign-off is recorded in
``runs/signoff_h4.rst``, were built by ``make handoff THREADS=4`` in 32 s
and read back by the same command in 1 min 51 s. The rule report ended in
CHECK PASS with trunk_layers open (17 wires below M6 on 3 of 469 trunk
nets). The figures below compare with those of run h0 above.

.. table:: Readback of run h4 against run h0

   ================================  ======================  ======================
   Figure                            Run h0                  Run h4
   ================================  ======================  ======================
   Pins by edge (N, S, W, E)         280, 185, 134, 0        280, 185, 134, 0
   Pins off their specified edge     0                       0
   Supply pins on M9                 183 shapes              183 shapes
   Reserved M6 / M7 tracks covered   459 / 1,839             459 / 1,839
   Obstruction cover M6 / M7         29.2% / 20.8%           30.3% / 21.4%
   GDS placed cells                  675,424                 676,057
   Reserved tracks with metal        0 / 0                   0 / 0
   Model vs flat, SS, largest        18.4 ps (input hold)    18.6 ps (input hold)
   Model vs flat, FF, largest        10.6 ps (input hold)    11.7 ps (input hold)
   Model vs flat, outputs            within 0.8 ps           within 0.7 ps
   l2tlb.v instances / nets          95,629 / 98,257         97,309 / 99,935
   ================================  ======================  ======================

As on run h0, the largest differences are on inputs of the invalidation
port, where the model is the more pessimistic side, and the reset inputs
have hold arcs only in the flat block.

9. Run r11
==========

The views of run r11, the layout of release 1.1 whose whole sign-off is
recorded in ``runs/signoff_r11.rst``, were built by ``make handoff
THREADS=4`` in its clean clone after ``make signoff``, and read back by
``runs/readback/readback.sh`` at four threads. The rule report that goes
with the views ended in CHECK PASS with no open item (trunk_layers: 0
wires below M6 on 469 trunk nets). The figures below compare with those
of run h4.

.. table:: Readback of run r11 against run h4

   ===============================  ====================  ====================
   Figure                           Run h4                Run r11
   ===============================  ====================  ====================
   Pins by edge (N, S, W, E)        280, 185, 134, 0      280, 185, 134, 0
   Pins off their specified edge    0                     0
   Supply pins on M9                183 shapes            183 shapes
   Reserved M6 / M7 tracks covered  459 / 1,839           459 / 1,839
   Obstruction cover M6 / M7        30.3% / 21.4%         30.5% / 21.8%
   GDS placed cells                 676,057               671,317
   Reserved tracks with metal       0 / 0                 0 / 0
   Model vs flat, SS, largest       18.6 ps (input hold)  17.9 ps (input hold)
   Model vs flat, FF, largest       11.7 ps (input hold)  9.8 ps (input hold)
   Model vs flat, outputs           within 0.7 ps         within 0.8 ps
   l2tlb.v instances / nets         97,309 / 99,935       99,658 / 102,283
   ===============================  ====================  ====================

In the physical netlist the tap and filler cells again link as black
boxes, and the 36 supply pins of the macros are missing from their Liberty
views, as in section 5. The largest model differences stay on inputs of the
invalidation port, with the model the more pessimistic side.

10. Run r12, release 1.2
========================

The views of release 1.2 come from the ECO's final database by
``make eco-handoff``, which runs the flow's own hand-off rules on the ECO's
build folder. They were built at commit 686aa93 in the checkout, on the
ECO database of run e13, in 55 s at two threads, and read back by
``runs/readback/readback.sh build/eco/handoff OUT_DIR`` in 2 min 25 s at
two threads. The clean ``make signoff`` of run r12 wrote a final DEF and
netlist byte for byte equal to e13's, so these are run r12's views. The
rule report that goes with them ended in CHECK PASS with no open item (0
trunk wires below M6 on 469 trunk nets, 0 signal shapes on a reserved
track, padding clean). The figures below compare with those of run r11.

.. table:: Readback of run r12 against run r11

   ===============================  ====================  ====================
   Figure                           Run r11               Run r12
   ===============================  ====================  ====================
   Pins by edge (N, S, W, E)        280, 185, 134, 0      280, 185, 134, 0
   Pins off their specified edge    0                     0
   Supply pins on M9                183 shapes            183 shapes
   Reserved M6 / M7 tracks covered  459 / 1,839           459 / 1,839
   Obstruction cover M6 / M7        30.5% / 21.8%         30.7% / 21.8%
   GDS placed cells                 671,317               669,951
   Reserved tracks with metal       0 / 0                 0 / 0
   Model vs flat, SS, largest       17.9 ps (input hold)  17.9 ps (input hold)
   Model vs flat, FF, largest       9.8 ps (input hold)   9.8 ps (input hold)
   Model vs flat, outputs           within 0.8 ps         within 0.8 ps
   Model most optimistic            not recorded          2.6 ps (SS input setup)
   l2tlb.v instances / nets         99,658 / 102,283      100,100 / 102,741
   ===============================  ====================  ====================

The largest differences stay on inputs of the invalidation port
(``inv_req_vpn[23]`` hold at SS, ``inv_req_vpn[25]`` hold at FF), with the
model the more pessimistic side. The model is up to 2.6 ps optimistic at
SS setup on ``ptw_rsp_id[3:1]``, whose paths have about 840 ps of slack.
In the physical netlist the tap and filler cells again link as black boxes,
and the 36 supply pins of the macros are missing from their Liberty views.
The views were not rebuilt in the clean clone itself.

11. Release 1.3
===============

The views of release 1.3 come from the recovery's final database by
``make rec-handoff``, which runs the flow's own hand-off rules on the
recovery's build folder with the RVT cell views added. They were built at
commit 24d8b54 in the checkout, on the recovery database that make had
built there at that commit (run q4, whose final DEF run r14 reproduced),
and not in a clean clone. The build took about 50 s at two threads, and the rule report that goes with the views ended in
CHECK PASS with no open item (0 trunk wires below M6 on 469 trunk nets,
0 of 263,749 M6 and 0 of 129,953 M7 signal shapes on a reserved track,
padding clean on 42,587 padded cells).

The layout holds RVT cells beside the LVT and SLVT ones, so the readback
was given the RVT Liberty views as well:

::

   PYTHON_EXE=/path/to/python-with-klayout THREADS=2 CELL_VTS="LVT SLVT RVT" \
   runs/readback/readback.sh build/rec/handoff OUT_DIR

It took 2 min 54 s at two threads. ``CELL_VTS`` defaults to LVT and SLVT.
Read with the default, 1.3's netlist links its RVT cells as black
boxes, while 1.2's views give the figures of section 10 once more. The
figures below compare with those of run r12.

.. table:: Readback of release 1.3 against run r12

   ===============================  ========================  ========================
   Figure                           Run r12, release 1.2      Release 1.3
   ===============================  ========================  ========================
   Pins by edge (N, S, W, E)        280, 185, 134, 0          280, 185, 134, 0
   Pins off their specified edge    0                         0
   Supply pins on M9                183 shapes                183 shapes
   Reserved M6 / M7 tracks covered  459 / 1,839               459 / 1,839
   Obstruction cover M6 / M7        30.7% / 21.8%             30.7% / 21.8%
   GDS placed cells                 669,951                   677,202
   Reserved tracks with metal       0 / 0                     0 / 0
   Model vs flat, SS, largest       17.9 ps (input hold)      25.7 ps (input hold)
   Model vs flat, FF, largest       9.8 ps (input hold)       12.5 ps (input hold)
   Model vs flat, outputs           within 0.8 ps             within 0.7 ps
   Model most optimistic            2.6 ps (SS input setup)   2.3 ps (SS input setup)
   l2tlb.v instances / nets         100,100 / 102,741         93,523 / 96,164
   ===============================  ========================  ========================

The hand-off netlist has exactly 6,577 instances and 6,577 nets fewer than
1.2's, which are the hold cells the recovery removed. Of its 93,523
instances, 39,523 are RVT cells. The GDS has 7,251 placed cells more,
because the sites the removed cells freed are taken by more filler
cells. Every placed cell has a layout except the two RAM macros, as
before, so the RVT cell layouts were merged. The abstract now carries RVTN
and RVTP obstructions (33,980 and 33,942 shapes) beside those of LVT and
SLVT.

The largest model differences stay on inputs of the invalidation port
(``inv_req_asid[5]`` hold at SS, ``inv_req_vpn[9]`` hold at FF), with the
model the more pessimistic side, but they grew by 7.8 ps at SS and 2.7 ps
at FF. The model
is up to 2.3 ps optimistic at SS setup on ``ptw_rsp_id`` inputs, whose
paths have about 850 ps of slack. In the physical netlist the tap and
filler cells, RVT fillers now among them, link as black boxes, and the 36
supply pins of the macros are missing from their Liberty views.

Not checked on release 1.3:

- Why the model's hold pessimism on the invalidation inputs grew was not
  traced.
- The items of section 7 stand as they were: no antenna values and no read
  by the router's LEF reader for the abstract, the hand-off SDC read for its
  clocks only, the FF SPEF a copy of the SS one, and DRC, LVS and the GDS
  against the final DEF left to sign-off.

12. Release 1.4
===============

``make rec-handoff`` built release 1.4's views from the recovered database
of run q5, whose final DEF run r15 rebuilt, in the checkout at three
threads. Its rule report ended in CHECK PASS with no open item (0 trunk
wires below M6 on 542 trunk nets, 0 of 242,799 M6 and 0 of 116,925 M7
signal shapes on a reserved track, padding clean on 41,426 padded cells).
The readback ran with the RVT views, as for release 1.3:

::

   PYTHON_EXE=/path/to/python-with-klayout THREADS=3 CELL_VTS="LVT SLVT RVT" \
   runs/readback/readback.sh build/rec/handoff OUT_DIR

The figures below compare with those of release 1.3 (section 11).

.. table:: Readback of release 1.4 against release 1.3

   ===============================  ========================  ========================
   Figure                           Release 1.3               Release 1.4
   ===============================  ========================  ========================
   Outline                          470.880 x 117.720 um      469.422 x 117.720 um
   Pins by edge (N, S, W, E)        280, 185, 134, 0          280, 185, 134, 0
   Pins off their specified edge    0                         0
   Supply pins on M9                183 shapes                183 shapes
   Reserved M6 / M7 tracks covered  459 / 1,839               459 / 1,833
   Obstruction cover M6 / M7        30.7% / 21.8%             29.4% / 21.0%
   GDS placed cells                 677,202                   674,239
   Reserved tracks with metal       0 / 0                     0 / 0
   Model vs flat, SS, largest       25.7 ps (input hold)      5.8 ps (input setup)
   Model vs flat, FF, largest       12.5 ps (input hold)      7.5 ps (input hold)
   Model vs flat, outputs           within 0.7 ps             within 0.9 ps
   Model most optimistic            2.3 ps (SS input setup)   1.4 ps (SS input setup)
   l2tlb.v instances / nets         93,523 / 96,164           91,919 / 94,530
   ===============================  ========================  ========================

The die is 1.458 um narrower, because the floorplan sizes the core for the
netlist that it reads (doc/spec.rst, section 11.1). M7 has six reserved
tracks fewer for that reason. Pins keep their edges and counts, but their
order along each edge comes from the new placement. The largest model
differences are on ``ptw_rsp_fault`` (setup at SS) and ``ptw_rsp_attr[4]``
(hold at FF), with the model the more pessimistic side. The model is at
most 1.4 ps optimistic, on setup at SS.

Not checked on release 1.4: the items of section 7, as on release 1.3.

13. Release 1.4 on the frozen outline
=====================================

``make rec-handoff`` built the views again in the checkout at commit
ca51aa1, at four threads, from a copy of run r17's flow and recovery
databases, whose final DEFs equal runs out2's (``runs/outline.rst``). The
floorplan now sets the outline fixed at RTL freeze. ``make
rec-layout-checks`` on the same copy gave the rule report CHECK PASS: 0
trunk wires below M6 on 543 trunk nets, 0 of 235,958 M6 and 0 of 117,294
M7 signal shapes on a reserved track, padding clean on 40,991 padded cells.
The readback ran with the command of section 12.

The figures below compare with those of section 12.

.. table:: Readback of release 1.4 on the frozen outline

   ===============================  ========================  ========================
   Figure                           Release 1.4, q5           Release 1.4, r17
   ===============================  ========================  ========================
   Outline                          469.422 x 117.720 um      470.880 x 117.720 um
   Pins by edge (N, S, W, E)        280, 185, 134, 0          280, 185, 134, 0
   Pins off their specified edge    0                         0
   Supply pins on M9                183 shapes                183 shapes
   Reserved M6 / M7 tracks covered  459 / 1,833               459 / 1,839
   Obstruction cover M6 / M7        29.4% / 21.0%             29.8% / 21.2%
   GDS placed cells                 674,239                   681,859
   Reserved tracks with metal       0 / 0                     0 / 0
   Model vs flat, SS, largest       5.8 ps (input setup)      8.6 ps (input hold)
   Model vs flat, FF, largest       7.5 ps (input hold)       1.8 ps (input hold)
   Model vs flat, outputs           within 0.9 ps             within 0.8 ps
   Model most optimistic            1.4 ps (SS input setup)   1.8 ps (SS input setup)
   l2tlb.v instances / nets         91,919 / 94,530           94,647 / 97,253
   ===============================  ========================  ========================

The abstract is again 470.88 um wide and covers all 1,839 reserved M7
tracks. The largest model difference is on ``ptw_req_ready`` (hold at SS),
with the model the more pessimistic side. The model is at most 1.8 ps
optimistic, on setup at SS on the same input. The netlist holds 2,728 more
instances than q5's. Counted by cell family in the two recovered DEFs, it
has 1,108 more buffers, 1,418 more two-input NAND and NOR gates and 661
fewer inverters, and the recovery left 7,032 hold cells against 6,284.

Not checked on release 1.4: the items of section 7, as on release 1.3.

14. Release 1.4 with the clock pin step
=======================================

``make rec-handoff`` built the views again in the checkout at commit
4404cfc, at four threads, in 223 s, from a copy of run r17's flow and
recovery databases to which the recovery's clock pin step had been applied
(``runs/recovery/clock_step_r17.txt``). Its recovered DEF is byte-equal to
run r18's (MD5 72ea84225338b212bfc23fa62a83f4d0), so these are release
1.4's views. The rule report that goes with them gave CHECK PASS. The
readback ran with the command of section 12 in 329 s.

.. table:: Readback of release 1.4 before and after the clock pin step

   ===============================  ========================  ========================
   Figure                           Release 1.4, r17          Release 1.4, r18
   ===============================  ========================  ========================
   Outline                          470.880 x 117.720 um      470.880 x 117.720 um
   Pins by edge (N, S, W, E)        280, 185, 134, 0          280, 185, 134, 0
   Pins off their specified edge    0                         0
   Supply pins on M9                183 shapes                183 shapes
   Reserved M6 / M7 tracks covered  459 / 1,839               459 / 1,839
   Obstruction cover M6 / M7        29.8% / 21.2%             29.8% / 21.2%
   GDS placed cells                 681,859                   680,377
   Reserved tracks with metal       0 / 0                     0 / 0
   Model vs flat, SS, largest       8.6 ps (input hold)       8.6 ps (input hold)
   Model vs flat, FF, largest       1.8 ps (input hold)       1.8 ps (input hold)
   Model vs flat, outputs           within 0.8 ps             within 0.8 ps
   Model most optimistic            1.8 ps (SS input setup)   1.8 ps (SS input setup)
   l2tlb.v instances / nets         94,647 / 97,253           94,647 / 97,253
   ===============================  ========================  ========================

The GDS holds 1,482 fewer placed cells, all fill: the step took the fill
out and placed it again after the move. The recovered netlist
(``build/rec/final/l2tlb.v``) of run r18 is byte-equal to run r17's.
