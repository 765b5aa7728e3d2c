.. ============================================================================
.. integration.rst
.. Integration notes for the chip
.. ============================================================================

==================================
Opossum-L2TLB integration notes
==================================

1 Design
========

Opossum-L2TLB is the second-level TLB of the secure client core. It is a
flat ASAP7 block (``l2tlb``) of 470.88 x 117.72 um that runs at 1.15 GHz and
holds 16 ``fakeram_256x128`` and 2 ``fakeram_256x64`` macros. The SoC places
one block in each of its eight cores, with the load-store unit beyond its
north edge and the L2 cache with its page walker beyond its south edge.
Signals use M1 to M7, and the supply straps that serve as pins lie on M9.
One track in four on M6 and M7 is left to the core's routing over the
block.

The behaviour at the ports is specified in ``doc/interface.rst`` and the
design in ``doc/spec.rst``. These notes give what the chip needs to place,
connect, time and test the block. Coordinates are in um from the south-west
corner of the die. Layout figures are taken from run r18, the release
run of release 1.4, unless another run is named.

These notes describe release 1.4, one new run of the flow from the RTL
followed by the threshold and hold cell recovery on its final database,
which ends by moving any register with a slow clock pin beside its leaf
buffer (``doc/spec.rst``, sections 12.1, 12.3 and 12.4). The die keeps the outline
fixed at RTL freeze, so the macros and the M9 supply straps stand where
they did in releases 1.1 to 1.3. Pins, placement, clock tree and scan
chains come from the new run, so the pin order and the chains differ from
release 1.3's. The state of the whole sign-off is given in section 11.

2 Pins
======

2.1 Pin placement
-----------------

Every signal pin is a 24 x 84 nm rectangle whose outer edge lies on the die
boundary. Pins on the north and south edges are on M5 and those on the west
edge on M4. Neighbouring pins stand at least 0.096 um apart, and no pin
lies on M6 or M7. The east edge, which faces the outer end of bank 1, has no pins.
The edges are summarized below.

=========  =====  ======  ====================  ==============================
Edge       Layer  Pins    Span (um)             Interfaces
=========  =====  ======  ====================  ==============================
North      M5     280     x 204.012 to 278.892  ``ilk_``, ``rob_``, ``dlk_``
South      M5     185     x 204.012 to 266.316  ``ptw_``, ``inv_``
West       M4     134     y 0.780 to 116.940    ``axi_``, ``clk_``, ``rst_``,
                                                ``scan_``
East                      none
=========  =====  ======  ====================  ==============================

The pin placer orders the bits of neighbouring buses by their logic, so the
spans of the buses of one interface overlap. The tables below give the span
of each bus as the centres of its outermost bits.

2.2 North edge
--------------

The lookup and retire pins lie over the center region, at y = 117.678 um.

======================  ===  =====  ====================
Bus                     Dir  Width  x span (um)
======================  ===  =====  ====================
``ilk_req_vpn``         in   36     204.012 to 208.716
``ilk_req_domain``      in   2      205.548 to 205.932
``ilk_rsp_valid``       out  1      228.876
``ilk_rsp_size``        out  2      228.972 to 229.068
``ilk_rsp_rob``         out  9      229.164 to 230.604
``ilk_rsp_ppn``         out  40     229.356 to 234.348
``ilk_req_asid``        in   16     233.196 to 237.612
``ilk_rsp_attr``        out  8      233.868 to 235.692
``ilk_rsp_perm``        out  4      233.964 to 234.828
``ilk_rsp_fault``       out  1      235.020
``ilk_req_valid``       in   1      235.788
``ilk_req_rob``         in   9      235.884 to 236.940
``ilk_req_ready``       out  1      237.228
``rob_retire_tag``      in   9      237.708 to 245.004
``rob_retire_valid``    in   1      238.476
``rob_squash_tag``      in   9      244.140 to 244.908
``rob_squash_valid``    in   1      245.100
``dlk_req_asid``        in   16     245.196 to 273.612
``dlk_req_domain``      in   2      246.156 to 246.252
``dlk_req_vpn``         in   36     246.348 to 249.708
``dlk_rsp_attr``        out  8      249.804 to 270.156
``dlk_rsp_perm``        out  4      249.996 to 259.596
``dlk_rsp_ppn``         out  40     250.188 to 273.324
``dlk_rsp_size``        out  2      270.060 to 271.308
``dlk_rsp_fault``       out  1      276.300
``dlk_rsp_valid``       out  1      276.972
``dlk_rsp_rob``         out  9      277.068 to 278.028
``dlk_req_valid``       in   1      277.644
``dlk_req_ready``       out  1      277.836
``dlk_req_rob``         in   9      278.124 to 278.892
======================  ===  =====  ====================

2.3 South edge
--------------

The walker and invalidation pins lie at y = 0.042 um, in the same columns
as the north pins.

======================  ===  =====  ====================
Bus                     Dir  Width  x span (um)
======================  ===  =====  ====================
``ptw_flush_ack``       in   1      204.012
``ptw_flush_req``       out  1      214.188
``ptw_req_vpn``         out  36     214.956 to 248.844
``ptw_rsp_ppn``         in   40     226.956 to 244.428
``ptw_rsp_attr``        in   8      237.228 to 248.556
``ptw_rsp_perm``        in   4      240.972 to 244.620
``ptw_rsp_valid``       in   1      241.932
``ptw_rsp_size``        in   2      242.124 to 242.220
``ptw_req_asid``        out  16     243.084 to 248.364
``ptw_rsp_id``          in   6      244.716 to 246.828
``ptw_req_valid``       out  1      245.100
``ptw_req_ready``       in   1      245.196
``ptw_req_id``          out  6      246.252 to 248.940
``ptw_rsp_fault``       in   1      246.924
``ptw_req_domain``      out  2      247.884 to 248.460
``inv_done``            out  1      249.036
``inv_req_asid``        in   16     249.132 to 266.316
``inv_req_kind``        in   2      249.516 to 249.612
``inv_req_domain``      in   2      249.708 to 249.804
``inv_req_ready``       out  1      249.900
``inv_req_valid``       in   1      249.996
``inv_req_vpn``         in   36     250.092 to 261.228
======================  ===  =====  ====================

2.4 West edge
-------------

The configuration, clock, reset and scan pins lie at x = 0.042 um. Both
clocks enter at mid-height, 0.384 um apart.

======================  ===  =====  ====================
Bus                     Dir  Width  y span (um)
======================  ===  =====  ====================
``scan_in``             in   8      0.780 to 115.308
``clk_axi``             in   1      58.476
``clk_core``            in   1      58.860
``scan_out``            out  8      59.052 to 67.500
``axi_awaddr``          in   12     92.844 to 115.788
``scan_en``             in   1      94.092
``rst_core_n``          in   1      94.188
``axi_rresp``           out  2      94.284 to 96.972
``axi_bresp``           out  2      94.380 to 94.668
``rst_axi_n``           in   1      94.476
``scan_mode``           in   1      94.572
``axi_wdata``           in   32     94.764 to 102.732
``axi_arready``         out  1      94.860
``axi_bvalid``          out  1      94.956
``axi_arvalid``         in   1      95.052
``axi_rvalid``          out  1      95.148
``axi_awready``         out  1      95.244
``axi_awvalid``         in   1      95.340
``axi_bready``          in   1      95.436
``axi_wready``          out  1      95.628
``axi_wvalid``          in   1      95.724
``axi_rready``          in   1      95.820
``axi_rdata``           out  32     96.204 to 106.572
``axi_wstrb``           in   4      96.396 to 102.444
``axi_araddr``          in   12     96.492 to 116.940
``axi_awprot``          in   3      115.404 to 115.596
``axi_arprot``          in   3      115.884 to 116.076
======================  ===  =====  ====================

The ``scan_in`` span covers the whole edge because ``scan_in[0]`` stands
near the north-west corner and ``scan_in[1]`` to ``scan_in[7]`` near the
south-west corner (section 6). ``axi_araddr[1:0]``, ``axi_awaddr[1:0]`` and
the ``*prot`` inputs are not read by the logic.

2.5 Supply pins
---------------

The supply pins are the block's M9 straps. Each strap is 1.2 um wide and
runs north and south over the full height of the core, from y = 1.31 to
116.41 um. The two nets alternate every 2.56 um, as shown below.

=======  =======  ======  ========================  =========
Net      Layer    Straps  Centres x (um)            Pitch
=======  =======  ======  ========================  =========
``VDD``  M9       91      4.176 to 464.976          5.12 um
``VSS``  M9       92      1.616 to 467.536          5.12 um
=======  =======  ======  ========================  =========

Every strap must be joined to the chip's grid along its length. The
drop analysis of the block assumes an ideal supply on every strap (section
7).

3 Port budgets
==============

3.1 Functional mode
-------------------

The budgets below are the specification's, set as input and output delays
in the functional constraints (``constraints/l2tlb_func.sdc``). An input
budget is the time after the launching edge by which the outside drives
the pin. An output budget is the time that the outside needs after the pin
before the capturing edge. Both are counted from the mean clock arrival at
the block's registers, so the chip sees them at the pins shifted by the
block's insertion delay (section 4). Every minimum delay is zero, so an
input may change as early as the clock edge and the receiver of an output
gets no hold margin beyond it.

======================  ==========  =========  =========  ====================
Ports                   Clock       Input      Output     Note
======================  ==========  =========  =========  ====================
``ilk_*``, ``dlk_*``    clk_core    390 ps     435 ps
``rob_*``               clk_core    480 ps                the ROB is across
                                                          the core
``ptw_*``, ``inv_*``    clk_core    350 ps     350 ps
``axi_*``               clk_axi     700 ps     700 ps
``scan_in``,            clk_core    350 ps     350 ps     not used in this
``scan_out``                                              mode
``rst_core_n``,         none        600 ps                pin to the first
``rst_axi_n``                       maximum               synchronizer stage
======================  ==========  =========  =========  ====================

The setup uncertainty is 25 ps on ``clk_core`` and 50 ps on ``clk_axi`` and
on paths between them, and the hold uncertainty is 8 ps. The timing uses 5%
derates on cells and nets, and 10% on the macros, which have a typical view
only. Every input is driven by a ``BUFx2_ASAP7_75t_L`` and every output
loaded with 10 fF. A weaker driver or a larger load at the chip comes off
the slack of the port paths.

The slack check of run r18 (release 1.4) met these budgets at every
corner. The worst setup path at SS runs from the invalidation kind input
to the sweep's per-domain flags with 7.6 ps of slack (release 1.3:
5.0 ps). The worst hold path at FF, a scan input in bank 1, has 10.4 ps
(release 1.3: 10.3 ps).
``doc/spec.rst``, section 13.4, gives the worst slack of each port group.

3.2 Scan shift mode
-------------------

In shift mode (``constraints/l2tlb_shift.sdc``) both clocks run at 10 ns.
Every functional and scan port has a budget of 2.0 ns in and out against
its own clock, and ``scan_in`` and ``scan_out`` against both clocks,
because a chain may start or end in either domain. Each reset is timed as
an input of its own domain with the same budget, since the tester holds it
steady while it shifts. Uncertainties, derates, drivers and loads are those
of functional mode.

4 Clocks
========

``clk_axi`` must come from the same source as ``clk_core`` at half its
rate, and each of its rising edges must coincide with every other rising
edge of ``clk_core``. The block times the paths between the two domains as
synchronous paths and has no synchronizer between them. Its constraints
take both clocks at their pins at the same time, so a difference between
them at the pins comes off the slack of those paths.

The clock tree of each domain is built to an insertion delay of 380 ps,
which balances the block with its neighbours. The clocks are listed below
with the insertion that the project's clock script measured over every
sink, macro clock pins included, on OpenROAD's extraction of the final
layout (run r18).

===========  ==========  ========  =========  ===============  ========  =======
Clock        Period      Sinks     Corner     Mean insertion   Range     Skew
===========  ==========  ========  =========  ===============  ========  =======
clk_core     869.565 ps  12,896    SS         376.3 ps         353.3 to  56.7 ps
                                                               410.0
clk_core                           FF         249.7 ps         231.2 to  42.9 ps
                                                               274.1
clk_axi      1739.13 ps  108       SS         373.4 ps         369.6 to  5.5 ps
                                                               375.1
clk_axi                            FF         227.9 ps         225.9 to  3.1 ps
                                                               229.0
===========  ==========  ========  =========  ===============  ========  =======

The ``clk_core`` count includes the 18 macro clock pins and the ``clk_axi``
count the 4 scan lockup latches. The skew target is 60 ps. The recovery
leaves the tree's cells as they are. The port budgets of section 3 count
from the mean arrival at the registers alone, which the constraints take
from the layout when they are read. Sign-off's clocks check of run r18
reads the worst register clock slew at TT as 44.4 ps, at
``u_bank1.g_pair[2].sweep_vpn_q[6]``, against its limit of 60 ps.

Scan shift runs both clocks at 100 MHz, in phase, and only in scan mode
(``scan_mode`` and ``scan_en`` high). In functional mode both controls are
held low.

5 Resets
========

Both resets are active low and asynchronous at the pins. Each passes a
two-stage synchronizer in its own domain on both edges, so its domain
enters and leaves reset on one of its own clock edges. The minimum lengths
cover the synchronizer and one cycle of internal reset.

===============  ======================  ================================
Reset            Minimum low time        Internal reset follows the pin
===============  ======================  ================================
``rst_core_n``   4 ``clk_core`` cycles   2 to 3 ``clk_core`` cycles later
``rst_axi_n``    4 ``clk_axi`` cycles    2 to 3 ``clk_axi`` cycles later
===============  ======================  ================================

The resets may be applied alone or together, in any order and with any
overlap. A core reset alone returns every register to its reset value,
clears the keys, the fill buffer, the replacement log, the engines and the
lookup pipeline, and then writes every set of every macro to zero in 256
cycles. The lookup and invalidation ports are ready again no later than
264 ``clk_core`` cycles after ``rst_core_n`` rises. An AXI reset alone
clears the slave's handshake state and keeps the configuration, while the
core domain goes on serving lookups, walks and invalidations. The outcome
of each reset against an AXI transfer in flight is given in
``doc/interface.rst``, section 8.7.

The ROB, the L1 TLBs and the invalidation requester must share
``rst_core_n``, and the AXI master must share ``rst_axi_n``. The page walker
does not share ``rst_core_n``. The block raises ``ptw_flush_req`` from the
start of a core reset and lowers it in the cycle after it samples
``ptw_flush_ack`` high, so the walker must acknowledge once no answer to an
earlier walk can arrive. In scan mode the synchronizers pass the reset pins
through, so the tester controls both resets directly.

6 Scan
======

The block has full scan in eight chains. The flops are ``SDFH`` scan
flops (``SDFHx1`` to ``SDFHx4``), which have only an inverted output, so the
data inverts at every flop and the tester's patterns must take the order
and polarity from the final netlist. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``. A chain that crosses from ``clk_axi`` to ``clk_core``
starts with its ``clk_axi`` section, and a low-transparent lockup latch
clocked by ``clk_axi`` (``DLLx1``) stands where the domain changes. The
chains of run r18 are listed below; they are those of run r17, since the
recovery changes no connection.

=====  =============  ==============  ======  =======  ======  ========
Chain  ``scan_in`` y  ``scan_out`` y  Flops   clk_axi  Lockup  clk_core
       (um)           (um)                    flops    latch   flops
=====  =============  ==============  ======  =======  ======  ========
0      115.308        59.052          1,623   0        none    1,623
1      1.356          67.500          1,623   0        none    1,623
2      1.260          59.628          1,622   6        1       1,616
3      1.164          65.964          1,623   38       1       1,585
4      1.068          65.580          1,623   31       1       1,592
5      0.972          65.196          1,623   29       1       1,594
6      0.876          67.308          1,622   0        none    1,622
7      0.780          60.012          1,623   0        none    1,623
=====  =============  ==============  ======  =======  ======  ========

The chains hold 12,982 flops. The longest chain takes 1,623 shift cycles,
or 16.23 us at 100 MHz. The project's scan shift simulation flushes all
eight chains on the final netlist of run r18.

7 Power
=======

The block is fed only through its M9 straps (section 2.5). The power grid
is described in the power grid section of ``doc/floorplan.rst``.

The specification limits the static drop to 2% of the supply on each rail,
which is 12.6 mV at the SS corner (0.63 V), and states the limit with 3.0 mW
for each 256x128 macro and 1.5 mW for each 256x64 macro, 51 mW in all. The
sign-off's drop analysis adds these figures to the power of the testbench
workload at SS and feeds each net at all of its M9 straps with an ideal
supply. The sign-off's power run of run z reads 134.4 mW at SS on that
workload, of which 109.7 mW are the macros as their Liberty models them. The
macro models are typical-only stand-ins, so that figure is an estimate.

The drop of the chip's grid down to the M9 straps adds to the block's own
drop. In a hierarchy the IR-drop limit is therefore shared out between the
levels, and the chip must budget the drop to the straps in addition to the
block's 2%.

The recovery moves data-path cells to higher thresholds and removes hold
cells. The project's leakage script on the sign-off's power table reads
standard-cell leakage at SS of 1.495 mW in run r18, against 2.172 mW in
release 1.2 (31.2% less) and 1.582 mW in release 1.3. The macros' 2.320 mW
are unchanged.

8 Reserved tracks
=================

One track in four on M6 and on M7 is reserved for the core's routes over
the block. Tracks are counted on each layer's grid from the die origin,
with the first M6 track at y = 0.016 um and the first M7 track at
x = 0.016 um and a pitch of 0.064 um. A track whose index mod 4 is 3 is
reserved, which puts the reserved tracks at 0.208 + 0.256 k um on both
layers (``doc/floorplan.rst``, section 4).

The LEF abstract draws each reserved M6 and M7 track as an obstruction
across the block, as the specification asks. The obstructions mark the
tracks that the core's routes over the block use. The block's own signal and
clock wires and its supply via stacks keep off them (rule report of run
r18), so the core's wires on these tracks meet no metal of the block on M6
and M7.

9 Keys and the set hash
=======================

The set index is hashed under each domain's 64-bit key in two rounds
(``doc/spec.rst``, section 5.3). Key bits 63 to 36 pass the second
round's nonlinear step, so every key bit changes which pages share a set. The bank bit takes key bits 35 to 0 only, so a rekey that changes only
bits 63 to 36 keeps every page in its bank. Software that rekeys a domain
must therefore write all 64 bits of ``KEY_NEXT`` with fresh random values
before each ``REKEY``.

10 Views
========

``make handoff`` builds the views below from the final database. Figures
that rest on the macros' abstract and typical-only models are estimates.

================================  ============================  ==================
View                              Corner or mode                Use
================================  ============================  ==================
GDS                               one view                      assembly, DRC, LVS
LEF abstract                      one view                      chip placement and
                                                                routing
Liberty                           SS (0.63 V, 100 C) and FF     chip timing
                                  (0.77 V, 0 C)
Netlist with physical-only cells  one view                      LVS
Netlist without them              one view                      simulation, timing
SPEF                              SS and FF                     timing of the
                                                                block's paths
SDC                               func and shift                the modes of
                                                                section 3
================================  ============================  ==================

The kit has one set of extraction rules, so the two SPEF views carry the
same wire parasitics. The views of release 1.4 come from
``make rec-handoff``, which builds them from the recovered database with
the RVT cell views added to the rules. They were read back on a layout
byte-equal to run r18's (``runs/handoff_readback.rst``, section 14): the
abstract is 470.88 um wide, every pin lies on its edge, the supply pins and the reserved-track
obstructions cover what they must, and the Liberty models agree with the
flat block within 8.6 ps at SS and 1.8 ps at FF, with the model the more
pessimistic side except for up to 1.8 ps on setup at SS. The SDC in
``constraints/`` takes the mean clock arrival from the sign-off tools when
it is read, so the hand-off SDC must carry that arrival as a number. The
chip's timing and LVS need the kit's RVT Liberty, LEF and GDS besides the
LVT and SLVT ones.

11 Open at release
==================

Release 1.4 is the layout of run r18, on the outline fixed at RTL freeze.
Its whole sign-off ended in SIGNOFF PASS with 28 checks passed (among them
slack, electrical, power, DRC, LVS, grid, IR drop, routing, clocks,
equivalence, the bench on the netlist, the SDC audit, the exceptions and
the constrained endpoints), and the project's checks passed
(``runs/signoff_r18.rst``). Its total power at SS, 132.706 mW, is
0.074 mW over release 1.3's, which the recovery's own power bar asked to
stay under. The clocks check reads a port register skew of 25.4 ps on
``clk_core`` at SS against 43.5 ps, and a worst register clock slew of
44.4 ps at TT against 60 ps. The rule report
that goes with the views is clean: no clock trunk wire lies below M6, no
leaf wire above M5, and no signal or supply shape on a reserved M6 or M7
track. Releases 1.1 to 1.3 build at commit 87cbd7a.
