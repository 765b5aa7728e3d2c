..
   ----------------------------------------------------------------------------
   cts.rst
   First clock trees of clk_core and clk_axi
   ----------------------------------------------------------------------------

=====================
First clock trees
=====================

1. Tree
=======

Both trees were built on the placement of first_placement.rst (90,218
cells, placed WNS -255 ps), with the macros lifted onto the M4 track grid as
described in route.rst. The RTL reworked for timing is covered at the end of
route.rst. The tree builder
used SLVT buffers from BUFx4 to BUFx16f, at most 24 sinks a leaf and a skew
bound of 40 ps. The 18 macro clock pins were taken off clk_core before the
tree was built. Each then got a buffer of its own beside its pin, a twin of
the nearest ungated leaf buffer of its own clock, and the tree was evened
out again with those buffers as sinks. Buffers added one at a time at each
clock port then brought the mean arrival at SS to the 380 ps that the
neighbours are balanced to. The 122 nets above the final buffer level are
kept to M6 and M7 with twice the spacing.

The tree is listed below, as the stage reported it on placement estimates.

.. table:: Clock tree after the stage

   ==================  ==========  ==========
   Figure              clk_core    clk_axi
   ==================  ==========  ==========
   Sinks               12,377      110
   Tree buffers        812         23
   Macro buffers       18          0
   Port delay buffers  8           19
   Mean arrival, SS,   265.7 ps    111.2 ps
   before port delay
   Mean arrival, SS    381.9 ps    385.1 ps
   ==================  ==========  ==========

2. Insertion delay and skew
===========================

The clock check measures every register, latch and macro clock pin, midway
between the early and late arrival. Its figures at the end of the stage (on
the stage's estimated SPEF) and on the final extracted layout are listed
below. The limits are 380 +- 20 ps of mean insertion at SS and 60 ps of
skew at each corner.

.. table:: Insertion delay and skew

   ==========  ======  ===========  ==========  ===========  ==========
   Clock       Corner  Mean (CTS)   Skew (CTS)  Mean (final) Skew (final)
   ==========  ======  ===========  ==========  ===========  ==========
   clk_core    SS      383.5        44.2        391.1        52.8
   clk_core    FF      248.8        37.3        258.9        45.5
   clk_axi     SS      389.8        8.9         388.7        9.1
   clk_axi     FF      238.0        6.0         237.5        6.6
   ==========  ======  ===========  ==========  ===========  ==========

The means of the two clocks lie 2.4 ps apart at SS and 21.4 ps apart at FF.

3. Cause and fix
================

In the first run, the macro of ``u_bank0.u_way0`` was hung on a leaf of
clk_axi, whose tree ends near the west edge. The nearest leaf buffer is now
taken from the macro's own clock only.

In the second run the tree met its figures at the stage, but the routed
tree had 66.2 ps of skew at SS. The extremes were macro pins:

::

   clk_core   slow     12377      18     393.9     359.7     425.9      66.2  u_bank1.u_way0.u_ram.u_macro/clk
                                                                              earliest u_bank0.u_way1.u_ram.u_macro/clk

The macro of ``u_bank0.u_way1`` had been joined to a level-5 net, one level
above the others, and the macros of bank 1 were driven by BUFx4 twins with
25 fF of pin load. Evening the tree out once more after the macro buffers
were in (66 cells changed) took the routed skew to 52.8 ps.

In the first routed run the trunk was mostly on M2 to M5, with 97 ps of skew
and a mean of 418 ps at SS, because the detailed router did not keep the
trunk's layer range; see route.rst.

4. Repair behind the tree
=========================

The constraints were read again once the tree was built, so that port
delays count from the mean arrival. Setup repair kept to the placement's
SLVT rule, and hold was repaired with LVT cells to a margin of 10 ps. The
figures are listed below.

.. table:: Slack at the clock tree stage, on placement estimates

   ===============  ===========  ===========  ===========  ===========
   Point            Setup SS     Hold SS      Setup FF     Hold FF
   ===============  ===========  ===========  ===========  ===========
   Before repair    -313.6       -67.1        -7.3         -49.2
   After repair     -287.1       23.4         5.9          10.0
   ===============  ===========  ===========  ===========  ===========

Setup repair removed 1,694 buffers, added 1,925 and resized 67,567 cells,
22,565 of them by threshold. Hold repair added 1,490 buffers. SLVT stayed at
14.7% of the instances, tap cells included.

5. Not checked
==============

The insertion delay was set on placement estimates and came out 11 ps
above the target on extracted wires, inside the tolerance. The trunk keeps
the least width, not twice the width, because the M6 and M7 width tables
go from 0.032 um straight to 0.16 um. The macro views are typical only, so
their clock pins' timing is an estimate. Each setting was run once, with
the builder's own seed.
