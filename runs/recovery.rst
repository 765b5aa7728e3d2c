..
   ----------------------------------------------------------------------------
   recovery.rst
   Power and area recovery of release 1.3: runs and figures
   ----------------------------------------------------------------------------

==========================================
Power and area recovery: runs
==========================================

1. Stage
========

``make rec`` runs the recovery on release 1.2's final database
(``eco/recover.mk``, plan in runs/recovery_plan.rst). It extracts 1.2's
DEF with OpenROAD, swaps thresholds, removes hold cells in one round and
puts back, in a second, what the timing of the first finds under the
margin. Every figure below comes from ``make rec`` of commit 24d8b54 at
eight threads in the checkout, on the database of run r13 (run q4),
unless another run is named. Two runs of an earlier version of the stage
from the same start gave byte-equal DEFs after each round, and the release
run r14 in a clean clone wrote a final DEF byte-equal to run q4's
(runs/signoff_r14.rst).

2. Runs that decided the stage
==============================

The table below lists the runs of the stage. Each was timed by OpenROAD
on its own extraction against 1.2's layout on the same extraction
(``eco/rec_gate.py``).

.. table:: Runs of the recovery

   ====  ========================================  =======  =======  ========  =======  ==========
   Run   Stage version                             Swapped  Removed  Hold FF   Setup    Within
                                                                     (ps)      SS (ps)  20 ps
   ====  ========================================  =======  =======  ========  =======  ==========
   q0    trial: any HB cell a hold cell, 1 ps      58,514   8,396    7.67      5.12     36
         guard, four rounds
   q1    hold* cells only, 3 ps guard and driver   58,818   7,372    10.09     5.48     53
         paths, swaps within 2 ps under 20 ps
   q2    (q1 with the review's fixes and three     -        -        -         -        -
         rounds; stopped for q3)
   q3    swaps within 0.3 ps under 25 ps,          51,242   6,578    10.34     5.12     35
         drivers with 35 ps of setup, one round
   q4    q3, and untimed cells keep their          50,545   6,577    10.30     5.01     31
         threshold; tiers down to 27 ps
   ====  ========================================  =======  =======  ========  =======  ==========

Run q0 removed slew buffers and port buffers with HB masters and left one
endpoint at 7.67 ps, under the 9 ps margin. Its faults are the review's
findings P1 to P5 (doc/design_review.rst, section 5). Run q1 met every
hold margin, but 53 setup endpoints lay within 20 ps at SS, over twice
1.2's 21, and the gate failed. Of the 53, 26 came from the swaps, whose
rule then let an endpoint at 20 ps or more fall to 18 ps, and
u_response.g_port[1].xlate_register[30] went from 28.75 to 18.24 ps that
way. The rerouting of the hold round cost most others 1.5 to 2 ps. Run q3
protects a band up to 25 ps and keeps 35 ps of setup slack on the drivers
of removed cells. Its standard-cell leakage at SS was 1.574 mW, 27.5%
under 1.2's, and sign-off's electrical check failed: 185 pins, mostly the
scan enable pins of u_bank0.u_way5, were over the 320 ps slew limit at SS
(417 ps at worst), behind scan enable buffers that had moved to RVT. Those
buffers have no timed path under case analysis, so no setup slack held
them back. Run q4 leaves every cell without a timed path at its
threshold, reverts the driver of any pin that the router finds over a
limit, and adds tiers at 30 and 27 ps.

3. Threshold swaps
==================

The table below is run q4's report (``build/rec/reports/13_swap.txt``).
The setup column is the router's worst setup slack at SS after the tier,
on OpenROAD's extraction.

.. code-block:: text

   step     tier    tried reverted     kept   setup_ps
   SL>L      400       10        0       10        4.7
   SL>L      200      590        0      590        4.7
   SL>L      120     1873       61     1812        4.7
   SL>L       80     4211     1976     2235        4.7
   SL>L       50     4597     3063     1534        4.7
   SL>L       35     1542     1128      414        4.7
   SL>L       30      356      282       74        4.7
   SL>L       27      211      181       30        4.7
   L>R       400    16797      116    16681        4.7
   L>R       200    15380      436    14944        4.7
   L>R       120    10973     4963     6010        4.7
   L>R        80    12598     6224     6374        4.7
   L>R        50    13377    11867     1510        4.7
   L>R        35     3908     3635      273        4.7
   L>R        30      971      947       24        4.7
   L>R        27      551      526       25        4.7
   limit_pins_after_tiers            4
   limit_reverts                     2
   limit_pins_left                   0

   cells_swapped                 50545
   swap_seconds                     55

50,545 cells changed threshold. 6,699 went from SLVT to LVT, and 45,839
ended at RVT. No tier was taken back whole. Most reverts come from the
25 ps band: a cell goes back when an endpoint that started under 25 ps
loses more than 0.3 ps on its worst path.

``signoff run --only slack,electrical -j 4`` on run q4's layout after the
swaps (a scratch configuration with ``build/rec/13_swap.def``, 644 s)
passed 36 of 36 slack items and 13 of 13 electrical items, with setup
7.31 ps and hold 15.90 ps, against 7.26 and 8.46 ps on 1.2. This is the
gate before the hold class. The same check on the swaps of runs q1 and q3
read setup 7.02 and 7.31 ps, and the whole check of run q3's final layout
failed on slew (section 2).

4. Hold cells
=============

Round 1 found 8,891 candidates and removed 6,577, one for each driver net
and endpoint, and rerouted 6,577 nets in 246 s. On the new extraction the
router read hold at FF 10.30 ps and at SS 21.13 ps in both modes, and
setup at SS 3.80 ps, with no endpoint under the 9 ps margin. Round 2 had
nothing to put back and kept round 1's layout and extraction. Hold cells
fell from 13,872 to 7,295.

5. ECO figures
==============

``eco/rec_figures.py`` compares 1.2's final DEF with 1.3's, fill left out
(``build/rec/reports/13_rec_edits.txt``).

.. code-block:: text

   cells_added                       0
   cells_removed                  6577
   cells_resized                 44220
   cells_moved                       0
   nets_rerouted                  6577
   hold_cells_start              13872
   hold_cells_final               7295
   cells_R                       39523   42.3%
   cells_L                       44708   47.8%
   cells_SL                       9274    9.9%

Resized cells are threshold swaps in place. Of the 50,545 swapped cells,
6,325 were hold cells that round 1 removed later.

6. Gate
=======

``make rec-gate`` on run q4 (``build/rec/timing/gate.txt``):

.. code-block:: text

   check               start worst  final worst  misses
   func SS setup              7.26         5.01       0
     note u_instruction_port.req_ready$_SDFF_PP0_/D 5.01 ps (start 7.26 ps)
     note u_data_port.req_ready$_SDFF_PP0_/D 5.22 ps (start 7.48 ps)
   func SS hold              28.81        21.18       0
   func FF hold               8.46        10.30       0
   shift SS setup          4538.95      4480.28       0
   shift SS hold             28.81        21.18       0
   shift FF hold              8.46        10.30       0
   setup endpoints within 20 ps at SS: start 21, final 31
   GATE PASS

The two notes are paths from lookup ports. The SDC times input ports
against the clock pin of the register nearest the mean arrival. On 1.2's
layout that is u_fill_buffer.entry_state[37][1], with its clock at
417.99 ps at SS. On run q4's layout it is
u_fill_buffer.g_entry[2].xlate_q[28], at 419.44 ps, so every input path
lost 1.45 ps of setup and every output path gained it. The path from
ilk_req_vpn[21] to u_instruction_port.req_ready read 7.31 ps after the
swaps, lost those 1.45 ps, gained 0.14 ps from a later capture clock, and
lost about 1 ps in its data path to the coupling of the rerouted wires. The clock tree itself is unchanged, and
its arrivals moved by tenths of a ps with that coupling.
The gate was seen to
fail on run q0 (``runs/recovery/gate_trial.txt``).
