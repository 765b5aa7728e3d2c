..
   ----------------------------------------------------------------------------
   handoff.rst
   Hand-off views of run z and their readback
   ----------------------------------------------------------------------------

==========================================
Hand-off views of run z and their readback
==========================================

1. Views
========

``make handoff`` writes every hand-off view into ``$(BUILD)/handoff/`` from
the final routed database, and builds the rule report last. The views below
were built at commit d839503 from a copy of run z's build folder (final
database of the flow at commit 9759373), with no flow stage run again. The
whole target took 26 s on 4 threads.

.. table:: Hand-off views

   ======================  ================================================
   File                    Source
   ======================  ================================================
   l2tlb.gds               final/l2tlb.gds, the merged GDS as signed off
   l2tlb.lef               abstract of the final database (section 3)
   l2tlb_ss.lib            Liberty model at SS, session of its own
   l2tlb_ff.lib            Liberty model at FF, session of its own
   l2tlb.v                 netlist without taps and fill
   l2tlb_physical.v        netlist with taps, fill and supply connections
   l2tlb_ss.spef           final/l2tlb.spef
   l2tlb_ff.spef           final/l2tlb.spef (section 2)
   l2tlb_func.sdc          constraints/l2tlb_func.sdc, written resolved
   l2tlb_shift.sdc         constraints/l2tlb_shift.sdc, written resolved
   rules.txt, rules.log    rule report of the final DEF (section 7)
   ======================  ================================================

The logical netlist is byte for byte the flow's final/l2tlb.v. The mode
constraints find their port budgets' reference register with a procedure
of the installed sign-off, so the hand-off copies are written by write_sdc
after reading them (flow/handoff_sdc.tcl, one session a mode). They name
that register and read on their own; the first build of this record copied
the sources, which read only where the sign-off is installed. On run g6
``make handoff`` built every view in 46 s on four threads, and its rule
report passed but for the trunk layers that signoff/pending lists. The
read-back below was made on run z's views and was not repeated on g6.

2. Parasitics and corners
=========================

The kit has one set of extraction rules (rcx_patterns.rules, one corner),
so the flow extracts one SPEF, and the FF SPEF is a copy of the SS one.
Both corners therefore see the same nominal wire resistance and capacitance,
and only the cells change between them. There is no spread of wire values
between a slow and a fast corner. Sign-off extracts its own parasitics from
the same database and sets cut resistances that the kit's technology LEF
does not carry. On run z the flow's SPEF gave -3.0 ps of setup slack at SS,
and sign-off's extraction gave +2.5 ps.

3. Abstract
===========

The abstract writer grows and merges the shapes of each layer. On M6 and M7
this closes the layer: 24 and 5 obstructions that cover 99.8% and 99.9% of
it, so the reserved tracks cannot be told apart. ``flow/handoff.tcl`` keeps
the writer's pins and its obstructions on the other layers, and writes M6
and M7 again from the database. The block's own metal on those layers
(signal wires, via metal and supply stacks) is merged along each track,
with gaps under 1 um closed, and each reserved track is drawn as one
obstruction of the layer's width across the die. Supply pins are the M9
straps. The writer also puts obstructions on the threshold implant layers
and on M8, over the supply stack pads, and these are kept.

The abstract was read back in KLayout and in the router's LEF reader.

.. table:: Abstract read back in KLayout

   ================================  =============================================
   Item                              Result
   ================================  =============================================
   Macro                             l2tlb, CLASS BLOCK, 470.880 x 117.720 um
   North edge pins                   280, on M5
   South edge pins                   185, on M5
   West edge pins                    134, on M4
   Pins off their specified edge     0
   Supply pins                       VDD and VSS, 183 M9 strap shapes
   Obstructions M1 to M5             35, 7,327, 5,145, 2,095 and 12,859 shapes
   Obstructions M6                   73,722 shapes, 28.5% of the layer
   Obstructions M7                   34,700 shapes, 20.7% of the layer
   Reserved M6 tracks covered        459 of 459, each across the die
   Reserved M7 tracks covered        1,839 of 1,839, each across the die
   Obstructions M8, M9               3,367 and 125 shapes
   ================================  =============================================

The router's LEF reader took the file as one BLOCK master with 601 pins and
191,366 obstructions. The abstract has no antenna values.

4. GDS
======

The GDS was read back in KLayout. Its M6 and M7 metal was tested against
the reserved tracks with the rule report's keep-out, half the layer's width
plus its spacing, which gives the same track counts as the rule report in
section 7 from another tool.

.. table:: GDS read back in KLayout

   ================================  =============================================
   Item                              Result
   ================================  =============================================
   Top cell                          l2tlb, 470.880 x 117.720 um
   Placed cells                      674,894, and 1,468,780 via instances
   Cells without layout              fakeram_256x128 and fakeram_256x64
   Pin shapes and labels             134 on M4, 465 on M5, 183 shapes on M9
   Reserved M6 tracks with metal     262 of 459
   Reserved M7 tracks with metal     7 of 1,839
   ================================  =============================================

5. Timing models
================

Each model is written in a session with only its corner's cell views, the
final database and the SPEF. The constraints are the functional SDC less
three kinds of line. The driving cell is left out because the writer would
count it into every arc. The case analysis on scan_en is left out so that
the scan ports get arcs, and scan_mode stays held at 0. The derates are left
out because the writer leaves them out of the clock to output arcs. A first
SS model written with them matched the derated flat block on inputs
(median 0.1 ps) but was 24.5 to 36.5 ps optimistic on every output
(inv_done 701.4 ps against 736.5 ps), so the models are nominal throughout
and the top derates them once.

The models were read back in OpenSTA (``sta``). A wrapper netlist holds one
model instance behind ports of the same names. The flat block is read from
l2tlb.v with the corner's cell views and the SPEF. Both sides get the same
constraints: both clocks propagated, every data port at zero input or
output delay against both clocks, a 10 fF load, scan_mode held at 0, and no
derate. Each port's worst setup and hold slack was then compared. The
difference is the model's slack less the flat block's. The model's clock
must be propagated, because its arcs count from the clock port and its
clock tree delay is applied only then. Read with ideal clocks the same
model was 300 to 480 ps off.

.. table:: Model against the flat block, worst slack by port (ps)

   ======  ============  =====  ========  ======  ============
   Corner  Arcs          Ports  Max diff  Median  Range
   ======  ============  =====  ========  ======  ============
   SS      input setup   341    12.7      0.1     -12.7 to 0.4
   SS      input hold    339    16.8      0.1     -16.8 to 0.1
   SS      output setup  237    0.8       0.4     -0.8 to 0.6
   SS      output hold   237    0.5       0.1     -0.5 to 0.2
   FF      input setup   341    5.7       0.0     -5.7 to 0.1
   FF      input hold    339    10.2      0.0     -10.2 to 0.2
   FF      output setup  237    0.6       0.3     -0.6 to 0.1
   FF      output hold   237    0.4       0.2     -0.4 to 0.0
   ======  ============  =====  ========  ======  ============

Output rows compare the clock to output arcs.

The models agree with the flat block within 17 ps at SS and 11 ps at FF,
and within 1 ps on every output. The largest differences are on inv_req_*
inputs, where the model is pessimistic. The model is never more than
0.6 ps optimistic.

Some ports have no arcs in the model. Ten AXI inputs drive no logic
(axi_araddr[1:0], axi_awaddr[1:0], axi_arprot, axi_awprot). The eight
scan_out outputs and scan_mode have none while scan_mode is held at 0. The
reset inputs have setup arcs but no hold arcs, since the functional SDC
takes hold off them.

6. Netlists
===========

Both netlists were read and linked in OpenSTA with the SS cell views.

.. table:: Netlists read back in OpenSTA

   ==================  =========  =======  ==========  =======  =====
   File                Instances  Masters  Taps, fill  Nets     Ports
   ==================  =========  =======  ==========  =======  =====
   l2tlb.v             100,064    203      0           102,690  599
   l2tlb_physical.v    674,894    208      574,830     102,692  601
   ==================  =========  =======  ==========  =======  =====

In the physical netlist the tap and filler cells link as black boxes, since
they have no Liberty view, and the macros' VDD and VSS pins are reported as
missing from their Liberty views. The final stage places no decap cells.

7. Rule report
==============

Two rules were added. ``reserved_supply`` counts supply metal (special
wires, via metal and stack patches of VDD and VSS) within the keep-out of
a reserved M6 or M7 track. ``supply_layers`` lists every supply layer below
M8 with its shapes by role, and fails on a supply shape there that is
neither on a rail layer of the floorplan (M1, or a followpin on M2) nor a
via-stack landing (via metal, or a patch that touches a via of its net on
its layer). The report of run z, as ``make handoff`` wrote it:

::

   OPEN   trunk_layers                 3080 wires below M6 away from pins, on 151 of 534 trunk nets; 28715 um of trunk on M6/M7
   OPEN   leaf_layers                  12 wires above M5 on 8 of 1274 leaf nets
   pass   reserved_M6                  0 of 247334 signal shapes within spacing of a reserved track, on 0 nets
   pass   reserved_M7                  0 of 123709 signal shapes within spacing of a reserved track, on 0 nets
   FAIL   reserved_supply              supply metal within spacing of a reserved track: M6 31187 shapes on 262 of 459 tracks, M7 588 shapes on 7 of 1839 tracks
   layer  supply_M1                    3253 rail, 15964 landing and 0 other shapes
   layer  supply_M2                    0 rail, 47892 landing and 0 other shapes
   layer  supply_M3                    0 rail, 47892 landing and 0 other shapes
   layer  supply_M4                    0 rail, 51196 landing and 0 other shapes
   layer  supply_M5                    0 rail, 38536 landing and 0 other shapes
   layer  supply_M6                    0 rail, 57804 landing and 0 other shapes
   layer  supply_M7                    0 rail, 57804 landing and 0 other shapes
   pass   supply_layers                0 supply shapes below M8 off the rail layers (M1) and via landings; used: M1/M2/M3/M4/M5/M6/M7
   pass   padding                      0 of 42721 padded cells without a free site beside them
   CHECK FAIL: 1

The track counts equal the floorplan's cut obstructions (262 of 459 on M6,
7 of 1,839 on M7) and the GDS readback. Each of the seven M7 tracks meets
84 stack shapes. ``reserved_supply`` fails until the grid keeps its
stacks off the reserved tracks, and it is not in signoff/pending, so
``make handoff`` and ``make check-rules`` end in an error on run z although
every view is written.

In tests/cases/rules_bad.def an M7 signal wire, a supply patch on a
reserved M6 track with no via, an M7 supply stripe on a reserved track and
an M3 supply stripe were added. ``make check-rules-bad`` now requires a FAIL
line from each of the eight rules, and all eight failed.

8. Open items
=============

- ``reserved_supply`` fails on run z (section 7).
- The models have no arcs for scan_out and scan_mode. A model written with
  scan_mode free would carry them, but then the reset inputs take the scan
  reset paths (rst_core_n setup 1,051.8 ps worse than functional), so no shift
  mode model was written.
- The abstract has no antenna values, and it draws the reserved tracks as
  obstructions as the specification asks, so the core's router needs a rule
  of its own to route on them.
- The FF SPEF carries nominal wires (section 2).
- The readback scripts were kept with the run as records and are not in the
  repository. They give figures and no verdict, and no bad case was run.
