..
   ----------------------------------------------------------------------------
   route_final.rst
   Routed runs of the current RTL and the first whole sign-off
   ----------------------------------------------------------------------------

==========================================
Routed runs and the first whole sign-off
==========================================

1. Runs
=======

Three placements of the current RTL were routed in full. The first (run c
of placement_fences.rst, commit c2c5109) was stopped twice, at 859 and 916
router markers, because the count no longer fell. The other two are
recorded below. Both ran the committed stages from synthesis to the GDS.

.. table:: Routed runs

   ===============  ==========================================  =======
   Run              Code                                        Threads
   ===============  ==========================================  =======
   route_h          dfb5d8f RTL, macro stacks on every fourth   6
                    stripe, normal effort, no rail thinning
   final_72cf6bc    commit 72cf6bc: high effort in every        8
                    session, rail stacks under every second
                    strap
   ===============  ==========================================  =======

2. Detailed routing
===================

In both runs the router fell from some 60,000 markers to a few hundred in
the first ten iterations, and then to none. Thinning the macro stacks made
the difference against run c, whose markers gathered on M6 over the inner
way pair of bank 0 (533 of 833 on M6, x from 140 to 200 um). Over a macro
M6 is the only layer that crosses the bank, and a stack on every supply
stripe left about 45% of its tracks.

.. table:: Stage results of run final_72cf6bc (SS setup, FF hold, ps)

   ==============  ========  ==========  =======  =======  ======================
   Stage           Setup SS  TNS SS      Hold SS  Hold FF  Note
   ==============  ========  ==========  =======  =======  ======================
   Clock tree      -93.4     -16,873     16.0     10.0     2 delay buffers
   Global route    -98.4     -19,789     -1.5     -43.4    14.0% of die over 100%
   Detailed route  -75.3     -20,066     12.3     10.0     0 markers, 1,963 s
   Final (filled)  -77.6     -21,335     21.0     10.0     extracted wires
   ==============  ========  ==========  =======  =======  ======================

Run route_h ended at -165.6 ps setup at SS and -3.6 ps hold at FF, after
2,084 s of routing on 6 threads. Run final_72cf6bc has 72,672 synthesized
cells, 85,999 placed instances without taps and macros, 105,124
instances after routing with taps, and 14.1% SLVT.

3. Own checks on run final_72cf6bc
==================================

::

   FAIL   skew_clk_core_slow           110.9 ps (limit 60), 356.2 to 467.1 ps
   pass   insertion_clk_core           mean 389.0 ps at slow (target 380 +- 20)
   FAIL   skew_clk_core_fast           92.0 ps (limit 60), 237.7 to 329.7 ps
   pass   skew_clk_axi_slow            2.7 ps (limit 60), 389.1 to 391.9 ps
   FAIL   trunk_layers                 4023 wires below M6 away from pins, on 211 of 627 trunk nets
   FAIL   leaf_layers                  5 wires above M5 on 5 of 1399 leaf nets
   pass   reserved_M6                  0 of 262051 signal shapes within spacing of a reserved track
   pass   padding                      0 of 43045 padded cells without a free site beside them
   pass   route_markers                0 markers in the router's report
   pass   route_unrouted               0 nets with pins and no wire
   FAIL   route_setup_slow             worst slack -77.6 ps
   scan shift: all 8 chains passed after 3300 shifts
   XCHECK PASS (final netlist, scan_out low in functional mode)

The failing items stand in signoff/pending with these figures.

4. Whole sign-off of run route_h
================================

``signoff run signoff/l2tlb.toml`` ran on the routed database of run
route_h on 6 threads, in 56 minutes. Its verdict lines:

::

   FAIL  structure    6 of 7 items passed
   FAIL  electrical   6 of 13 items passed
   FAIL  slack        30 of 36 items passed
   FAIL  ir           1 of 2 items passed
   FAIL  clocks       14 of 16 items passed
   ERROR record       0 of 1 items passed
   OPEN  mutants      1 of 2 items passed
   SIGNOFF FAIL l2tlb (not signed off): 22 passed; failed: structure, ir,
   slack, clocks, electrical, record; open: mutants

Every other check passed, among them routing, drc, lvs, equiv, rtl,
gatesim, crossings, constrained, exceptions and sdc. The failing items and
what was done about each:

.. table:: Failing items of the first whole run

   =========================  ==========================================  =====================================
   Item                       Figure                                      Action
   =========================  ==========================================  =====================================
   structure: unread_input    AXI address bits 1:0 and prot, 10 inputs    listed under [[allow]] with the
                                                                          register map's reason (d4cdb2b)
   electrical: slew           321 scan-enable pins over 320 ps at SS      slew repair after the tree takes
                                                                          nets under case analysis (a3a529d)
   electrical: port_buffers   scan_out driven by its AND gate             buffer after each gate (a3a529d)
   slack: setup/func/SS       -144.99 ps, 931 of 28,136 endpoints         open; -77.6 ps in run final_72cf6bc
   slack: hold, func TT/FF    -2.9 and -10.4 ps, 3 and 5 endpoints        open; the flow repairs hold at FF only
   slack: hold, shift         -38.1 ps SS (rst_axi_n), -42.7 ps FF         open; the flow does not time shift
                              (scan_in)                                   mode
   ir: drop/VDD               2.34% (limit 2%), 14.7 mV at (400.9, 85.9)  open
   clocks: slew at TT         123.4 ps against 60 ps, 29 of 12,947 pins   open
   record                     no row in runs/signoff.csv                  the next whole run records one
   mutants                    23 of 30 with the bench before 7146c93      26 of 30 after the new cases and
                                                                          the duplicate-install case (abcdd2d)
   =========================  ==========================================  =====================================

Figures of the run: 72,654 synthesized cells, die 55,432 um2, core
53,850 um2, cell area 11,967 um2, wire 1.39 m, power 134.3 mW on the
workload run, 56,752 timed endpoints.

5. Whole sign-off of run final_72cf6bc
======================================

The second whole run, with ``--record``, read the database of run
final_72cf6bc on 6 threads, in 132 minutes, most of them in the clock
audits at SS. It wrote runs/signoff.csv, the record that later runs are
held to. The structure check now passed with the AXI inputs listed, and
functional hold passed at every corner. Its verdict:

::

   SIGNOFF FAIL l2tlb (not signed off): 21 passed; failed: grid, ir, lvs,
   slack, clocks, electrical; open: mutants

The mutants item was open against the pending row of that time (25 of 30);
the bench of abcdd2d catches 26. The clock slew at TT reached 119 ps on 18
pins. The failing items:

::

   FAIL  grid         5 of 7 items passed
           fail connected/VDD: 1172 pins and shapes are cut off: PHY_EDGE_ROW_0_6_Left_1570/VDD, ...
   FAIL  lvs          6 of 7 items passed
           fail opens: 2 of 99768 nets open: VDD (FILLER_46_2164/VDD on M1 at 118.260 14.040 um
           does not reach port VDD), VSS (FILLER_121_1359/VSS on M1 at 74.790 34.290 um ...)
   ERROR ir           0 of 2 items passed
           error drop/VDD: VDD is not in one piece; see the check grid
   FAIL  electrical   6 of 13 items passed
           fail slew/func/SS: 118 pins over; worst rebuffer575/A 0.5722 ns (at most 0.32)
   FAIL  slack        32 of 36 items passed
           fail setup/func/SS: -0.066816 ns (at least 0), ptw_rsp_valid to
           u_fill_buffer.g_entry[8].u_answer_gate.u_cell/ENA; 493 of 28136 endpoints miss
           fail hold/shift/SS: -0.039983 ns (at least 0), rst_axi_n to u_axi_reset.first_stage$_DFF_P_/D

The grid and LVS failures come from the rail stacks under every second
strap. The check of the floorplan alone (14 s) shows the cut-off cells in
one channel, bank 0's third way pair, x from 118.15 to 125.87 um, rows 0 to
313. Commit 7888432 kept a stack under every strap again, as in run
route_h, which passed both checks. Its flow (run m, 8 threads) then ended
detailed routing at 344 markers after the repair rounds, and extraction
refused the shorted layout (RCX-0577), so CI's flow step would have failed.
Thinning in the north strip only still cut off the same channel. Commit
60bfa6e returned to the rails of e894745, which CI routed clean. The grid
check of the floorplan then showed the cause: the channel's only VDD
strap had an odd index, so its rows lost their one stack. In the flow of
the next commit only rails in the north strip are thinned, and each rail
of a net takes the other half of the straps from the rail before it, so
that every strap keeps stacks along its length. Its floorplan passes the
grid check (7 of 7 items, 18 s). Its full run (run p, 8 threads) had
reached 32 router markers in its restarts when this record was written,
as run route_h had before it closed; its end is not recorded here, and
LVS and the drop were not run on it. The layout of run ci_e894745 has the
thinned rails with the cut-off channel.

6. Not checked
==============

The hold of shift mode and of the TT corner is not repaired by the flow,
which times the functional mode at SS and FF only. The scan shift test
runs without timing. The drop analysis takes the macros' power from the
specification's figures.
