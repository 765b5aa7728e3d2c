..
   ----------------------------------------------------------------------------
   eco.rst
   Hash ECO runs x1 to e13
   ----------------------------------------------------------------------------

==========================================
Runs x1, x2, e12 and x3: the hash ECO
==========================================

The ECO of release 1.2 (plan in ``runs/eco_hash/plan.rst``) edits the final
database of release 1.1 (run r11). All runs are at eight threads on this
machine.

1 Cones
=======

``eco/cones.py`` compared the routed netlist of 1.1 with the synthesized
netlist of the patched RTL on 4,096 random patterns. The synthesis of the
patched RTL differs from 1.1's in many modules, not only in the bank and
the sweep engine (56,612 against 57,105 cells), because the synthesis
tool's optimization is not local. Simulation rather than names therefore
decides which endpoints changed.

==========================================  ========  =======
Figure                                      x1, x2    e12
==========================================  ========  =======
Changed endpoints                           152       152
Cells copied from the new netlist           550       544
Routed nets that stand in for new nets      303       296
==========================================  ========  =======

The changed endpoints are exactly those of the plan: the 8 address pins of
each of the 16 way macros, ``l2_set_q`` of each bank and the sweep engine's
``probe_set_q``. x1 and x2 used the first fold of the new hash, e12 the
final one (section 5.3 of the specification, finding H1).

2 Run x1: copy, route, then repair
==================================

x1 placed each copied cell at the mean of its pins, routed, and repaired
on the extracted wires with the flow's hold margin of 20 ps.

- The copied way multiplexers (OAI22xp33) were pulled away from their
  macros, up to 47.2 um, and drove the address pins over 85 fF. The worst
  slew was 3,335 ps, and setup at SS was -2,685.7 ps.
- Repair left -152.6 ps. Its area rule stopped it with room to spare.
- Hold repair at 20 ps padded 3,740 endpoints. The flow's own timing of
  the start database reads 16.9 ps of hold at FF, so a 20 ps margin pads
  endpoints that release 1.1 signed off.

x1 was stopped in its second detailed route.

3 Run x2: anchored cells, repair on global routes
=================================================

Fixes, all in ``eco/hash_eco.tcl`` and its hooks:

- A copied cell that drives an endpoint takes the place of the cell that
  drove it before. The old driver is removed as dead logic, so its site is
  free, and legalization moved no cell (0.0 um).
- A repair round on global routes comes before the first detailed route,
  with area weighed low against slack.
- The hold margin of the ECO is 12 ps. The largest gap seen between the
  router's extraction and sign-off's is 9.6 ps (runs/hold_margin.rst).

x2 met setup by 0.3 ps at SS and hold by 14.9 ps at FF, in 299 s.

4 Run e12: ``make eco`` with the final fold
===========================================

e12 is ``make eco THREADS=8`` at commit 5e0960d. It took 297 s from the
patched copy to the GDS and netlist, of which the layout stage took 228 s.
The flow of release 1.1 up to its GDS took 933 s in CI.

==================================  ============  ===========  ==========
Figure                              1.1 (r11)     e12 routed   e12 final
==================================  ============  ===========  ==========
Setup, SS (flow's extraction)       1.4 ps        -5.0 ps      0.0 ps
Hold, FF (flow's extraction)        20.0 ps       -3.2 ps      16.3 ps
Hold, SS                            29.4 ps       27.5 ps      42.8 ps
SLVT share                          14.4%                      14.4%
==================================  ============  ===========  ==========

``[frozen]`` of ``signoff/l2tlb_eco.toml`` passed on e12 with ports, pins,
pin order, outline, clock tree and placement kept:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 272 s
           note: placement: frozen.except allows 462 changes

======================  ========
Figure (sign-off)       e12
======================  ========
cells_added             3,503
cells_removed           462
cells_resized           0
cells_moved             0
nets_rerouted           11,991
======================  ========

Of the 3,503 added cells, 544 are the copied cones, about 350 are buffers
and sizes from the repair on global routes, and 2,604 are hold buffers of
the one repair round on extracted wires. That round found 20 endpoints
under the 12 ps margin, with the worst at -3.2 ps on a macro address pin,
and the repair then padded 2,604 pins, most of them scan inputs (1,051 in
the fill buffer) and data inputs of registers that the patch did not
touch. They are legal buffering, but they are not needed by the change,
and they make most of the rerouted nets. Limiting the hold repair to the
changed endpoints followed in run x3.

The project's checks on e12 (``make eco-checks``) all passed:

.. code-block:: text

   pass   skew_clk_core_slow           53.5 ps (limit 60), 357.7 to 411.2 ps
   pass   insertion_clk_core           mean 383.6 ps at slow (target 380 +- 20)
   pass   skew_clk_core_fast           39.3 ps (limit 60), 236.5 to 275.9 ps
   pass   trunk_layers                 0 wires below M6 away from pins, on 0 of 469 trunk nets
   pass   padding                      0 of 42587 padded cells without a free site beside them
   scan shift: all 8 chains passed after 3300 shifts
   XCHECK PASS  (RTL of the patched copy, and the final netlist)
   equivalence: proved, with scan_en and scan_mode held at 0

The ECO routing left no clock trunk step, so the trunks needed no holding.
The layout picture of e12 with the added cells marked was drawn this way
(copied cones green, repair and hold buffers yellow). runs/layout_1_2.png
now holds the same drawing of e13's database, which has e12's copied cells
and 6 hold buffers in place of its 2,604.

5 Run x3: hold repair of the ends under the margin only
=======================================================

The layout tool's hold repair keeps slack in hand at ends that already
meet the margin unless it is told not to. x3 is e12's stage with that
option set in ``tools/hooks/hash_repair.tcl`` (commit 2f746df), run
in a scratch folder at four threads, not eight.

=====================================  ==========  ==========
Figure                                 e12         x3
=====================================  ==========  ==========
Hold buffers of the routed round       2,604       6
Nets rerouted by the stage             6,498       1,427
Setup, SS (flow's extraction)          0.0 ps      0.4 ps
Hold, FF (flow's extraction)           16.3 ps     16.5 ps
SLVT share                             14.4%       14.8%
Stage time                             228 s       247 s (4 threads)
=====================================  ==========  ==========

The whole sign-off of e12 is recorded in runs/eco_hash/signoff_e12.rst. The committed ECO is x3's, and
its sign-off and the clean ``make signoff`` of release 1.2 have not been
run yet.

6 Run e13: the committed ECO at eight threads
=============================================

e13 is the ECO step of ``make ci THREADS=8`` at commit 749c57d, in the
checkout, on the database of release 1.1. Its stage took 206 s and gave
x3's figures: setup 0.4 ps at SS, hold 16.5 ps at FF (flow's
extraction), 462 cells removed and 1,427 nets rerouted. The project's
checks on it passed in the same CI run (``eco-checks``, 135 s). Its whole
sign-off was not run in the checkout. The clean runs r12 and r13 built the
same DEF and netlist byte for byte, and r13 ended in SIGNOFF PASS
(runs/signoff_r13.rst). A ``--only slack,electrical`` sign-off of e13 in
the checkout read setup 7.3 ps and hold 8.5 ps, as r13 did.

The local CI run passed all 21 steps in 773 s. The flow of 1.1 was
already built (1 s), so a CI run from an empty folder adds about 930 s:

.. code-block:: text

   pass   flow                        1 s
   pass   ci-early                  138 s
   pass   equivalence                83 s
   pass   check-floorplan             2 s
   pass   check-floorplan-bad         1 s
   pass   check-clock                 7 s
   pass   check-clock-bad             1 s
   pass   check-rules                 8 s
   pass   check-rules-bad             1 s
   pass   check-route                 1 s
   pass   check-route-bad             0 s
   pass   scan-shift                  8 s
   pass   scan-shift-bad             31 s
   pass   x-check                     1 s
   pass   x-check-bad                 2 s
   pass   x-check-netlist             4 s
   pass   collision                  12 s
   pass   collision-bad              12 s
   pass   eco                       325 s
   pass   eco-checks                135 s
   pass   ci-function               672 s
   21 passed, 0 failed in 773 s
