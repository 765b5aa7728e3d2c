..
   ----------------------------------------------------------------------------
   floorplan.rst
   Floorplan, power grid and scan derivations
   ----------------------------------------------------------------------------

==============================
L2 TLB floorplan derivations
==============================

1. Outline
==========

The outline was derived from the synthesized netlist at RTL freeze and is
fixed from then on, so the floorplan stage sets it and counts the netlist
only to report the starting utilization. Each flop is counted at the area
of its scan twin, since the flops are swapped after the floorplan. Cells
and macros fill the core at the starting utilization of 62%, and the die
is 4:1 with a 1.35 um margin (five rows, 25 sites) on every side. The
figures below are those of the netlist at RTL freeze (commit dfb5d8f).

.. table:: Outline derivation

   ==================================  ============  ===================================
   Quantity                            Value         Source
   ==================================  ============  ===================================
   Standard cells after scan           9,512.5 um2   netlist, flops at SDFH size
   Way macros                          22,472 um2    16 x 16.72 x 84.00 um
   Metadata macros                     1,404 um2     2 x 16.72 x 42.00 um
   Core area at 62%                    53,853 um2    (cells + macros) / 0.62
   Core                                468.18 x      height on a two-row grid,
                                       115.02 um     width on the site grid
   Die                                 470.88 x      core plus margins, 4.0:1
                                       117.72 um
   ==================================  ============  ===================================

These figures are fixed in the specification (section 11.1). The stage
stops if the core leaves the site or row-pair grid. Release 1.4's netlist
counts 9,405.2 um2 of cells at scan size, which fills 61.8% of the frozen
core.

2. Regions
==========

The block is divided from west to east as shown below. The banks have a fixed
width, set by the macros and the channel, and the center takes what remains.

.. table:: Regions of the latest run

   ======================  ========  =================================================
   Region                  Width     Content
   ======================  ========  =================================================
   Configuration column    12.0 um   AXI slave, reset synchronizers, clock and scan pins
   Bank 0                  190.6 um  four facing way pairs, metadata macro innermost
   Center                  73.6 um   ports, hashes, fill buffer, response, walker
   Bank 1                  190.6 um  mirror of bank 0, outer edge on the core edge
   ======================  ========  =================================================

A way pair is 2 x 16.72 um of macro and a 10.0 um channel. Each macro origin is
rounded up to the site grid (0.054 um), so the backs of neighbouring pairs
stand up to one site apart, and a bank measures 4 pairs plus 16.72 um of
metadata macro, 190.6 um in all. The way macros are flush with the south core
edge, which leaves a north strip of 114.48 - 84.00 = 30.5 um for the bank
buses and the inner-end logic.

The left macro of a pair is placed MY and the right one R0, so both pin edges
face the channel. Rows keep 1.08 um from the macro sides and two rows from the
macro tops, which leaves channel rows of 7.83 um. Every row piece ends in a
tap cell on both sides, so these short rows are tapped too.

3. Pins
=======

The pins are placed on M4 (west edge) and M5 (north and south edges), within
the spans listed below.

.. table:: Pin spans

   ============================  ======  ==================================
   Ports                         Edge    Span
   ============================  ======  ==================================
   ``ilk_*``                     north   center, west 45%
   ``rob_*``                     north   center, middle 10%
   ``dlk_*``                     north   center, east 45%
   ``ptw_*``                     south   center, west 60%
   ``inv_*``                     south   center, east 40%
   ``clk_core``, ``clk_axi``     west    mid-height, fixed
   ``axi_*``, ``rst_*``,         west    whole edge
   ``scan_*``
   ============================  ======  ==================================

4. Reserved tracks
==================

Tracks are counted on each layer's preferred grid from its first track, as laid
from the die origin. The M6 grid starts at y = 0.016 um and the M7 grid at
x = 0.016 um, both with a pitch of 0.064 um. A track whose index mod 4 is 3 is
reserved, which puts the reserved tracks at 0.208 + 0.256 k um on both
layers. Each one is a routing obstruction of the layer's width across the die.

5. Power grid
=============

The grid uses M1 rails, each doubled by an M2 followpin, and M9 straps. The
rails meet the straps of their net through stacks of single vias from M2
to M9 whose M3 to M8 metal is kept to the least width. The macros' M4
supply pins meet the M9 straps in the same way. The M9 straps are the
block's supply pins, so the core feeds the block over their whole length.

.. table:: Power grid

   ======================  ==========================================================
   Item                    Value
   ======================  ==========================================================
   Rails                   M1 and M2, 0.018 um each, on every row edge, joined
                           along their length
   Straps                  M9, 1.2 um wide, VDD and VSS alternating every 2.56 um
   Strap pitch             5.12 um per net, at least one strap of each net per channel
   Stack position          strap centre at x = 0.336 + 0.256 k um, midway between
                           two reserved M7 tracks
   Stacks over rows        under every strap of the net; in the north strip under
                           every second strap, alternating between the rails of a net
   Stacks over macros      every fourth supply stripe of a way macro, every second
                           of a metadata macro
   Rail ends               a stack and an M8 strap of 0.04 um where a rail piece
                           runs over 2.0 um past its last stack
   Supply pins             the M9 straps
   ======================  ==========================================================

M8 carries only those short straps. M8 runs parallel to the rails and to the
macro supply pins, so a long M8 strap could join neither, and the stacks of
the other net pass through it. A grid with long M8 straps was built once
and shorted to 3,633 stack shapes.

5.1 Drop budget
---------------

The specification allows a static drop of 2% of 0.63 V, 12.6 mV, on each
rail at SS. In a hierarchy that figure is shared with the levels above, and
the block's share is taken whole here, since the core's own grid is not
known to the block. The resistances are those of the kit's extraction
rules, which the sign-off uses.

.. table:: Resistances of the grid

   ======================================  ==============
   Element                                 Resistance
   ======================================  ==============
   M1 rail, 0.018 um (1.268 ohm/sq)        70.4 ohm/um
   M2 followpin, 0.018 um (0.832 ohm/sq)   46.2 ohm/um
   Both rails together                     27.9 ohm/um
   Stack from M1 to M9, one cut each       97.9 ohm
   Stack from M2 to M9, one cut each       80.7 ohm
   M8 rail-end strap, 0.04 um              10.0 ohm/um
   ======================================  ==============

The current of a rail comes from the two half rows beside it. In the
sign-off of run z the cells drew 16.7 mW in the drop analysis, 0.51 uA per
um of VDD rail on average, but the clock buffers gather it: the worst
5.12 um stretch of a rail carried 24.8 uA/um and the tenth worst 11.0
uA/um. For a stretch of length L between two stacks, loaded evenly with i
per um, the rail drops i r L^2 / 8 at its middle and each stack carries
i L. A rail end d beyond its last stack drops i r d^2 / 2.

.. table:: Drop of a hot rail stretch (11.0 uA/um)

   ===============================  ===========  ===========  ==========
   Term                             Old grid     This grid    Budget
   ===============================  ===========  ===========  ==========
   Rail between stacks, L 5.12 um   2.5 mV       1.0 mV       2.0 mV
   Rail end, d 3.9 um (channel)     5.9 mV       1.3 mV       2.0 mV
   Stack                            5.5 mV       4.5 mV       6.0 mV
   Macro stacks and pins            see below    see below    2.6 mV
   ===============================  ===========  ===========  ==========

The old grid had M1 rails alone, stacks from M1 and no stack at rail ends,
and it read 3.27% on VDD and 3.39% on VSS in the sign-off of run z, worst
at the ends of channel rails and in the north strip, where clock buffers
stand. The rail ends were the largest term: a channel rail piece is 7.83 um
long and holds one stack of one of the nets, up to 3.9 um from its ends.
With the M2 followpins the rail term falls by 60%. With a stack within
2.0 um of each end the end term is 0.6 mV on the rails and 0.7 mV on the
M8 end strap, which carries the stretch's current to the strap's stack.

The macros draw 3.0 mW (way) and 1.5 mW (metadata) as the specification
assumes, on top of their own views' power, through the stacks on their
stripes. The metadata macro, half as tall, dropped 10.9 mV with every fourth
stripe stacked, and keeps every second one.

On run z's placement and power, the new grid reads 1.68% on VDD and 1.30%
on VSS in the flow's own drop analysis, with the sign-off's instance powers
and resistances, and 0.32 points of the limit left. The worst points are the
centre's west rows beside bank 0's metadata macro, between two stacks
under clock buffers, and the north strip's lowest rail. These figures are
estimates on a grid rebuilt over run z's cells; the sign-off of the run
built with the grid gives the figures of record.

5.2 Reserved tracks
-------------------

The rails repeat every 0.27 um and the reserved M6 tracks every 0.256 um,
so a stack at the rail height would put its M6 pad on or beside a reserved
track for about half of the rails. Such a stack keeps its lower part at the
rail height, and from the M5 to M6 via up it moves along an M5 jog of at
most 0.1 um to the nearest height whose M6 pad clears both neighbouring
reserved tracks by more than the spacing. The moved via is a copy whose
M5 is no wider than its cut, like the M4 to M5 via, so that both vias and
the jog form one M5 rectangle of 0.024 um, lengthened where needed to the
layer's least area. A jog as wide as the via's own 0.046 um pad took two
M5 tracks in the channels and cost over 100 ps of setup after the clock
tree (run g4 in runs/power_grid.rst). The stacks stand midway between
two reserved M7 tracks, and a macro's stacks at the end of a stripe, which
fall off that phase, move along an M6 jog to the nearest clear column. No
supply shape then reaches a reserved M6 or M7 track, and no reserved-track
obstruction is cut (reports/floorplan.txt: reserved_cut_M6 and
reserved_cut_M7 are 0; 262 and 7 with the old grid).

6. Placement
============

Each channel between facing macros is an exclusive placement region whose
group holds its two ways' cells. Buffers that repair or the clock tree
place inside a channel join its group when they connect to one of its ways,
and every other cell is kept out. Without the fences the placer filled the
channels with top-level and install cells and moved way compare logic into
the neighbouring channel, 40 um from its macro pins (runs/placement_fences.rst).

The sweep engine's cells are held to an inclusive region of the north strip
over bank 0's inner ways, 80 um wide and ending 10 um short of the center.
The engine takes its starts from the configuration registers at the west
edge and from the invalidation port at the south edge of the center, and
its way ownership drives both banks. Left free, its ownership registers sat
at the west edge and its rekey state near bank 0, so one path crossed the
die twice, and detailed placement ended 222 ps short with the sweep engine
worst. Held to the region, no sweep path leads (runs/sweep_region.rst). The
region stays out of the center, where it raised the fill buffer's worst
density bin above 70%.

Every master with five or more signal pins, and every scan flop and clock
gate, keeps one site free on each side. The placer's target density was
chosen so that every 20 um bin of the center stays at or under 70% with this
padding after repair and legalization.

.. table:: Target density against the center's worst bin

   ==============  ===============  ==============
   Target          Worst bin        Placed WNS
   ==============  ===============  ==============
   0.70            0.747            -254.7 ps
   0.67            0.716            -267.5 ps
   0.65            0.711            -273.3 ps
   0.63            0.670            -304.6 ps
   0.60            0.626            -308.0 ps
   ==============  ===============  ==============

The flow uses 0.63. These runs were made on an earlier RTL than that of
section 1, before the threshold voltage rule below, and their slack is not
comparable with section 8.

7. Scan
=======

All 12,269 flops are swapped to SDFH after the floorplan and stitched into
eight chains after global placement. Each chain takes one horizontal band of
equal flop count, runs east along the upper half of its band and back west
along the lower half, and so starts and ends at the west edge. Within a chain
the ``clk_axi`` flops come first, the two stages of each reset synchronizer
stand together with the first stage ahead, and a DLLx1 lockup latch on the
launching clock stands where the domain changes. Run ci_3fcdade gave
chains of 1,533 and 1,534 flops, six of them with one lockup latch. SDFHx1 has only QN,
so the data inverts at every flop, and setup repair may place inverter pairs
on the scan path.

8. Threshold voltage
====================

Placement and early repair use LVT alone. Setup repair may use SLVT buffers,
inverters and two-input gates. With every SLVT cell allowed, the first
netlist (run first_placement) placed at -147.9 ps with 24.5% SLVT, which
leaves no room for the clock tree inside the 25% limit. With the rule above
it placed at -255.3 ps with 13.6%, and the netlist of section 1 at -6.5 ps
with 15.3%.

The repair rounds on routed wires may use every SLVT logic cell, but no
SLVT flop, latch, clock gate or delay cell. They work on the last failing
paths, whose complex gates the two-input rule kept at LVT. On run h2's
routing these rounds met setup by 0.7 ps (run e4), where the two-input
rule left -11.6 ps. In run h3 they added 34 SLVT cells, and the share
after routing was 17.1%.
