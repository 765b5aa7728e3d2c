..
   ----------------------------------------------------------------------------
   first_placement.rst
   First full-size synthesis and placement of the block
   ----------------------------------------------------------------------------

======================================
First synthesis and placement
======================================

1. Synthesis
============

The full RTL was synthesized at SS with LVT cells, registers kept by name and
polarity, and every module kept as a group of cells for counting. The
netlist has 90,218 cells, 12,467 of them flops, and 18 macros. Synthesis
estimated that clk_core is missed by 347 ps, before any layout.

Cells are counted by unit below. The first column is the flow's netlist, in
which optimization across module borders leaves 16,421 cells at the top. The
second is a run of the same RTL with the borders kept, which puts every cell
in its unit and has 94,345 cells.

.. table:: Cells by unit

   ========================  ============  ============  ======
   Unit                      Flow netlist  Borders kept  Flops
   ========================  ============  ============  ======
   u_fill_buffer             45,313        64,793        8,105
   u_bank0                   9,302         10,481        1,418
   u_bank1                   9,275         10,622        1,418
   u_response                5,793         1,402         134
   u_config                  2,143         3,054         788
   u_sweep                   1,240         1,360         187
   u_arbiter                 25            830           12
   u_instruction_port        231           603           133
   u_data_port               230           606           133
   u_axi_slave               197           299           106
   u_retire                  40            88            29
   reset synchronizers       8             13            4
   top (across borders)      16,421        194           0
   total                     90,218        94,345        12,467
   ========================  ============  ============  ======

Within a bank (borders kept), each way slice has 607 to 625 cells and 59
flops, the replacement log 3,022 to 3,032 cells and the install engine 838 to
841. The fill buffer alone is 69% of the cells, against 38,000 of 84,000 in
the plan's estimate.

2. Floorplan and placement
==========================

The floorplan stage derived a core of 480.60 x 117.72 um (die 483.30 x
120.42 um) at 62%, with banks of 190.6 um and a center of 87.4 um. After scan
swap, global placement, chain stitching, repair and legalization, the block
holds 64.4% of its core, the center's worst 20 um bin is at 0.676 with
padding, and the floorplan check passes all 26 of its items.

Placed setup at SS, with ideal clocks, the uncertainties, 5% derates and the
10% macro derate, is listed below.

.. table:: Placed setup, clk_core

   ==========================  ======================================
   Figure                      Value
   ==========================  ======================================
   WNS                         -255.3 ps (target -43 ps)
   TNS                         -1,569,289 ps
   Failing endpoints           8,401
   SLVT                        13.6% of instances
   ==========================  ======================================

3. Worst paths
==============

The worst paths start at the retire tracker's last retired tag and end in the
fill buffer's walk queue after about 45 cells, the age comparison of the ROB
tags and the entry update in one cycle:

::

   Startpoint: u_retire.last_retired[1]$_DFFE_PP_
   Endpoint: u_fill_buffer.u_walk_queue.slot[46][4]$_DFFE_PP_
     1062.3   data arrival time
      807.0   data required time
     -255.3   slack (VIOLATED)

The failing endpoints by unit are listed below, with the worst slack of each.

.. table:: Failing endpoints by unit

   ===============================  ========  ==========
   Unit                             Endpoints Worst (ps)
   ===============================  ========  ==========
   u_fill_buffer.u_walk_queue       300       -255.3
   u_fill_buffer                    7,416     -237.1
   u_bank0.u_log, u_bank1.u_log     83        -236.8
   u_instruction_port               2         -234.7
   u_response                       116       -229.7
   u_data_port                      2         -221.6
   u_bank1.u_way2                   3         -198.3
   u_bank0.u_meta, u_bank1.u_meta   90        -194.6
   u_bank0.u_install                22        -193.6
   u_fill_buffer.u_oldest           240       -187.2
   ===============================  ========  ==========

With an earlier RTL, the worst path ran from the ``rob_squash_tag`` input,
which arrives at 480 ps, straight into the fill buffer entries, a port that
is not registered beside its pins. The latest RTL no longer shows it among
the worst paths.

4. Threshold voltage
====================

Timing-driven placement and repair put 22% of the cells in SLVT, and setup
repair then 24.5%, which leaves no room for the clock tree inside the 25%
limit. The runs below, on the same netlist, chose the rule now in the flow:
LVT for placement, SLVT for buffers, inverters and two-input gates in setup
repair.

.. table:: SLVT rule against placed setup

   ========================================  ===========  ======
   SLVT allowed in setup repair              WNS (ps)     SLVT
   ========================================  ===========  ======
   none                                      -335.6       0.0%
   buffers and inverters                     -287.3       9.0%
   and two-input gates                       -255.3       13.6%
   all combinational cells                   -160.0       25.3%
   all cells, flops included                 -147.9       24.5%
   ========================================  ===========  ======

Even with every SLVT cell allowed, the block misses by about 150 ps, so the
logic depth of the worst paths has to come down in the RTL.

5. Constraints
==============

An early sign-off run on the placed DEF, with the configuration's files
pointed at this flow's outputs, first failed on the scan ports: in func mode
they had no port delays, and the false path to ``scan_out`` matched no path
for want of one. Both SDCs now give every port a delay, and the scan ports in
func mode carry the walker ports' budget. With three ``[[timing.port]]``
entries added for drivers, loads and shift-mode budgets, the early run gave:

::

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   SIGNOFF PARTIAL l2tlb (not signed off)

6. Not checked
==============

Hold, the clock tree, routing, the power grid's drop and its DRC were not
run. The supply via stacks stand on 306 of the 470 reserved M6 tracks (see
the floorplan notes). The scan chains were traced by the floorplan check but
not shifted in simulation. Placement used one seed.
