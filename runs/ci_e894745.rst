..
   ----------------------------------------------------------------------------
   ci_e894745.rst
   CI run from a clean clone at commit e894745
   ----------------------------------------------------------------------------

==========================
CI run at commit e894745
==========================

``bash .ci/run`` ran in a fresh clone of commit e894745 with an empty
``HOME``, at eight threads, in 81 minutes. It is the first CI run that takes
the flow through detailed routing, fill and the GDS. Its summary:

::

   pass   ci-function               314 s
   pass   flow                     4239 s
   pass   ci-early                  160 s
   pass   equivalence                88 s
   FAIL   check-floorplan             3 s
   pass   check-floorplan-bad         0 s
   pass   check-clock                 9 s
   pass   check-clock-bad             2 s
   pass   check-rules                 8 s
   pass   check-rules-bad             0 s
   pass   check-route                 1 s
   pass   check-route-bad             1 s
   pass   scan-shift                  9 s
   FAIL   scan-shift-bad              6 s
   pass   x-check                     2 s
   pass   x-check-bad                 2 s
   pass   x-check-netlist             3 s
   15 passed, 2 failed

Both failures came from the gated scan outputs that this commit's flow
adds. The floorplan check traced chains through buffers only and found
all eight broken at their scan_out gate. The swap case of the scan shift
test wrote an escaped net name without the space that ends it, so the
simulator stopped on a syntax error, not on a failed chain, and the target
rightly refused it. Commit b163f98 mends both scripts. On the same build,
``make check-floorplan``, ``make check-floorplan-bad`` and ``make
scan-shift-bad`` then passed; the swap case reported two of eight chains
failed, and each other fault one. A whole CI run of b163f98 was not made in
this session.

The flow of this commit (run ci_e894745) gave the layout figures below, on
extracted wires.

.. table:: Layout of run ci_e894745

   =================================  ==================================
   Figure                             Value
   =================================  ==================================
   Setup, SS                          -85.4 ps, TNS -28.1 ns
   Hold, SS and FF                    14.3 ps, 4.4 ps
   Router markers, open nets          0, 0 (routing 1,615 s)
   Placed cells, SLVT at placement    86,089, 12.2%
   SLVT after routing                 14.8%
   clk_core insertion, skew SS        399.0 ps, 120.1 ps
   clk_core skew FF                   95.0 ps
   clk_axi insertion, skew SS         388.1 ps, 4.3 ps
   Trunk wires below M6               3,400 on 193 of 634 trunk nets
   Leaf wires above M5                none
   Center's worst 20 um bin           0.649 with padding
   =================================  ==================================

The open items (setup, clk_core skew, trunk layers) were reported as OPEN
against signoff/pending, as the checks intend.
