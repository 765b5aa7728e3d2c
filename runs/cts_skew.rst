..
   ----------------------------------------------------------------------------
   cts_skew.rst
   Clock skew of the way channels, runs z and ck
   ----------------------------------------------------------------------------

=========================
Clock skew of the ways
=========================

1. Failure
==========

Run z met timing but missed the clock tree targets once routed. The clock
check on its final layout read 97.4 ps of skew at SS and 82.8 ps at FF
against 60 ps, and sign-off read 79.3 ps of clock slew at TT on 53 register
clock pins against 60 ps. The latest sinks were the result registers of
``u_bank0.u_way4``:

::

   clk_core   slow     12857      18     372.1     340.7     438.1      97.4  u_bank0.u_way4.xlate[34]$_SDFF_PP0_/CLK
                                                                              earliest u_bank0.u_log.g_record[7].set[5]$_DFF_P_/CLK

The same tree read 62.6 ps of skew at the clock tree stage, so about 35 ps
came from routing.

2. Cause
========

The arrivals of every register were compared between the stage estimate and
the extracted layout of run z. The registers that gained most (48 to 57 ps)
were all in bank 0 ways 4 and 5, inside the way channel fence
``channel_0_2``. The path to ``u_bank0.u_way4.xlate[34]`` is listed below,
as arrival at each cell input (ps, SS) and the length of the net that feeds
it (um).

.. table:: Clock path of u_bank0.u_way4.xlate[34] in run z

   ==========================================  ==========  ==========  =========  ===========
   Cell                                        Arrival at  Arrival     Net HPWL   Net routed
                                               the stage   routed      at stage
   ==========================================  ==========  ==========  =========  ===========
   ``clkbuf_leaf_6_clk_core`` (120.5, 85.9)    237.1       265.7       127        138
   ``u_way4.u_result_gate`` (121.7, 40.8)      281.4       319.6       47         48
   ``clkbuf_2_2__f_..._way4`` (118.9, 85.6)    310.2       348.8       58         60
   ``clkbuf_leaf_10_..._way4`` (118.9, 85.9)   344.5       385.3       11         18
   ``u_way4.xlate[34]`` (122.2, 35.6)          381.1       438.1       53         139
   ==========================================  ==========  ==========  =========  ===========

Two faults show in it.

- Not one of the 1,604 clock buffers stood inside a fence. The tree builder
  keeps its cells out of every region, the inclusive sweep region too. The
  buffers of the way registers were crowded into the 0.8 um of rows between
  the channel tops and the sweep region (about 200 buffers), or placed west
  of way 0. Each leaf net then ran down a channel to registers up to 80 um
  away, or around a macro, which blocks M1 to M4. The placement estimate
  took these nets as straight and short. The leaf net of
  ``u_bank0.u_way1.hit`` had an HPWL of 36 um and was routed over 125 um,
  which gave the 79 ps slew.
- The global routing stage moved 123 clock buffers by more than 1 um and
  22 by more than 10 um while it legalized around its repairs, as shown by
  ``clkbuf_leaf_10_..._way4`` above (20 um) and ``clkbuf_leaf_0_clk_core``
  (28 um). The latter drives a 130 um leaf net on the path of
  ``u_config.walk_event_q``, which came out 40 ps later routed than
  estimated. That is the port register that sign-off found 48.0 ps from
  the mean.

3. Fix
======

``flow/cts.tcl`` now records the regions, removes them while the tree is
built, and sets them up again before legalization. Each clock buffer or
gate then belongs to the fence that it stands in, and to no other. The
tree builder gives a few buffers the group of their sinks while placing
them outside its fence, and legalizing moved those up to 116 um in a first
try. After legalization the tree's cells are FIRM, so that later repairs
place around them. The slew aim of the tree was not changed, because the
routed slews came within it once the leaf nets stayed local (section 4).

4. Results
==========

Run ck is run z's placement taken through the new clock tree stage, global
routing and detailed routing. Figures at the clock tree stage are on
placement estimates and are listed below. Arrivals are midway between
early and late, over every register, latch and macro clock pin, as the
clock check takes them.

.. table:: Clock tree stage, runs z and ck

   ================================  ==================  ==================
   Figure                            Run z               Run ck
   ================================  ==================  ==================
   clk_core skew, SS                 62.6 ps             44.6 ps
   clk_core skew, FF                 41.3 ps             32.5 ps
   clk_core mean arrival, SS         360.8 ps            364.2 ps
   clk_axi skew, SS / FF             5.4 / 4.9 ps        5.4 / 4.9 ps
   Largest clock pin slew, SS        58.7 ps             55.8 ps
   Clock buffers                     1,604               1,250
   Trunk / leaf nets                 534 / 1,274         397 / 1,057
   Setup WNS / TNS, SS, before       -416.1 / -20,180    -284.3 / -21,397
   repair
   Setup WNS / TNS, SS, after        -54.8 / -4,330.8    -36.1 / -1,701.2
   repair
   Hold WNS, SS / FF, after repair   12.8 / 10.0 ps      20.2 / 10.0 ps
   Hold buffers of the last repair   5,139               4,775
   ================================  ==================  ==================

At global routing the figures below were read on the router's estimate.
Trunk guides count guide boxes of trunk nets on M2 to M5 farther than one
routing cell from any pin of the net.

.. table:: Global routing, runs z and ck

   ================================  ==================  ==================
   Figure                            Run z               Run ck
   ================================  ==================  ==================
   clk_core skew, SS / FF            116.2 / 101.6 ps    69.1 / 57.0 ps
   Largest clock pin slew, SS        119.1 ps            57.4 ps
   Trunk guides below M6             4,335 on 169 nets   3,863 on 142 nets
   Setup WNS / TNS, SS               2.7 / 0             -31.1 / -1,537.1
   Hold WNS, SS / FF                 26.9 / 10.0 ps      26.0 / 10.0 ps
   ================================  ==================  ==================

The clock check and the rule check were run on the detailed routing of both
runs (``9_droute.def`` with its extracted SPEF). Run z read the same there
as on its final layout (97.9 ps against 97.4 ps at SS). The TT slew was read
in a session with the TT views on the same SPEF, and gave 75.4 ps on run
z's final layout where sign-off gave 79.3 ps.

.. table:: Detailed routing, runs z and ck

   ================================  ==================  ==================
   Figure                            Run z               Run ck
   ================================  ==================  ==================
   clk_core skew, SS                 97.9 ps             57.6 ps
   clk_core skew, FF                 83.1 ps             45.9 ps
   clk_core mean arrival, SS         372.1 ps            371.4 ps
   clk_axi skew, SS / FF             5.5 / 5.7 ps        5.9 / 5.9 ps
   Largest register offset from      66.5 ps             30.2 ps
   the SS mean
   Largest clock pin slew, TT        75.4 ps (final)     39.2 ps
   Largest clock pin slew, SS        not read            56.6 ps
   Trunk wires below M6              3,080 on 151 nets   2,679 on 125 nets
                                     (final)
   Leaf wires above M5               12 (final)          0
   Setup WNS / TNS, SS               -6.9 / -42.5        -17.3 / -293.6
   Hold WNS, SS / FF                 16.1 / 10.1 ps      14.6 / 10.0 ps
   ================================  ==================  ==================

The clock check passes on run ck:

::

   pass   skew_clk_core_slow           57.6 ps (limit 60), 344.0 to 401.6 ps
   pass   insertion_clk_core           mean 371.4 ps at slow (target 380 +- 20)
   pass   skew_clk_core_fast           45.9 ps (limit 60), 227.1 to 273.0 ps

5. Open
=======

- Skew at SS is 2.4 ps inside the limit. The latest sink,
  ``u_bank1.g_pair[2].asid_q[6]`` (401.6 ps), sits behind a clock gate that
  stands in ``channel_1_3``, 75 um from its registers. The net into the
  gate comes from a buffer west of the way 7 macro and counts as a leaf, so
  it cannot cross the macro below M5: 51.5 um of HPWL were routed over
  132 um. Nets into gates that also drive buffers are long for the same
  reason (``clknet_leaf_30_clk_core``, 164 um of HPWL). A buffer put in
  front of each such gate after the tree was tried on the stage and raised
  the skew to 67.1 ps, because the tree was not evened out again.
- Trunk wires below M6 are fewer but remain. The global router gives 142
  trunk nets guides on M2 to M5 away from their pins, for example along
  ``clknet_0_u_fill_buffer__01173_`` at y = 106 um, in spite of the layer
  range set on those nets. That is not solved here.
- Setup at detailed routing is 10 ps worse than in run z. The failing paths
  are the same (``ptw_rsp_id[4]`` into ``u_fill_buffer.entry_state``), and
  their registers are now clocked 25 ps earlier than in run z, which the
  port budget does not give back.
- The mean at SS is 371.4 ps, 8.6 ps short of the aim, because the
  stage's allowance of 20 ps for routing now overstates what routing adds
  (7 ps in run ck).
- Not run on ck: the ECO and final stages, the GDS, sign-off (port skew and
  TT slew as sign-off reads them), and the rule check on a final layout.
