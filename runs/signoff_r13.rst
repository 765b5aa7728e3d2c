..
   ----------------------------------------------------------------------------
   signoff_r13.rst
   Release 1.2: make signoff in a clean clone
   ----------------------------------------------------------------------------

==============================================
Release 1.2: make signoff in a clean clone
==============================================

1. Runs
=======

Runs r12 and r13 are ``make signoff THREADS=8 SIGNOFF_JOBS=10`` in clean
clones, each with ``build/`` linked to an empty cache folder. Each ran the
synthesis and every layout stage of release 1.1, the hash ECO on its final
database (``make eco``), the whole sign-off of ``signoff/l2tlb_eco.toml``,
the project's checks on the ECO database (``make eco-checks``) and the
collision figures.

==============  ========  ===============  ============  ================
Run             Commit    Arguments        Wall time     Verdict
==============  ========  ===============  ============  ================
r12             fea0599   --record         5,147 s       SIGNOFF FAIL on
                                                         ``record``
r13             02e4dee   none             4,959 s       SIGNOFF PASS
==============  ========  ===============  ============  ================

Run r12 wrote the rows of ``l2tlb_eco`` into ``runs/signoff.csv``. Its
``record`` check then failed on the pending row that had waited for those
rows:

::

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row l2tlb_eco:record: remove the row
           note: 17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL l2tlb_eco (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

Commit 1c729b9 took in r12's ``runs/signoff.csv`` and removed the row, so
``signoff/pending`` is empty. Run r13 is the release run on the commit
after it, and its ``record`` check compared its figures with r12's rows.
Both runs wrote a final DEF and netlist of the ECO byte for byte equal to
each other and to run e13's, and a final DEF of 1.1 equal to run r11's.
The sign-off of r13 ended as below:

::

   PASS  frozen       7 of 7 items passed, 462 s
   PASS  lvs          7 of 7 items passed, 624 s
   PASS  equiv        6 of 6 items passed, 748 s
   PASS  slack        36 of 36 items passed, 770 s
   PASS  ir           2 of 2 items passed, 1247 s
   PASS  drc          3 of 3 items passed, 1364 s
   PASS  mutants      2 of 2 items passed, 1444 s
   PASS  routing      6 of 6 items passed, 1506 s
   PASS  clocks       16 of 16 items passed, 3434 s
   PASS  sdc          21 of 21 items passed, 3434 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS l2tlb_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Neither clone has locked limits beside it, so the sign-off compared no lock
there (``lock`` not applicable), as in run r11.

2. Times
========

=====================================  ===========  ===========
Step                                   r12          r13
=====================================  ===========  ===========
Synthesis and flow of 1.1 to its DEF   1,071 s      1,065 s
``make eco``                           321 s        304 s
  of which synthesis of the copy       13 s         12 s
  of which the cone search             50 s         45 s
  of which the layout stage            194 s        190 s
  of which GDS and netlist             64 s         57 s
Whole sign-off, ``-j 10``              3,573 s      3,434 s
Project checks and collision figures   179 s        154 s
=====================================  ===========  ===========

During r12 a sign-off of the same ECO database (``--only slack,electrical``
at four jobs) and the hand-off views ran beside the flow, which explains
part of its longer flow time. The layout stage reports 177 s of its own
time in ``12_hash_summary.txt``, against about 1,065 s for the flow of 1.1
to its final DEF.

3. Figures
==========

The table sets the sign-off figures of release 1.2 (r12, equal in r13)
beside those of the checkout run e12 (the ECO before the hold repair fix) and of release 1.1 (run r11).

.. table:: Whole sign-off figures

   ==============================  ===============  ==============  ==============
   Figure                          r12, r13 (1.2)   e12             r11 (1.1)
   ==============================  ===============  ==============  ==============
   Setup slack, func SS            7.3 ps           3.1 ps          6.1 ps
   Hold slack, func FF             8.5 ps           8.5 ps          12.7 ps
   Hold slack, func SS and TT      28.8, 21.7 ps    41.6 ps (SS)    26.8, 25.1 ps
   Clock latency, clk_core SS      391.9 ps         391.9 ps        386.2 ps
   Clock skew, sign-off's figure   56.5 ps                          58.2 ps
   Port register skew, func SS     28.9 ps                          29.0 ps
   Clock slew, TT                  32.8 ps                          32.8 ps
   Static drop, VDD / VSS          1.284 / 1.278%   1.28%           1.284 / 1.278%
   Power, SS                       133.8 mW         133.9 mW        133.6 mW
   Wire length                     1,305,720 um     1,308,791 um    1,291,405 um
   Placed cells (sign-off)         100,082          102,681         99,640
   Synthesized cells               72,172                           72,654
   SLVT share (layout stage)       14.8%            14.4%           14.4%
   Mutants caught, all / control   90.0 / 85.0%     90.0 / 85.0%    86.7 / 85.0%
   Lines / branches covered        100 / 99.75%     100 / 99.75%    100 / 99.75%
   Lookups per 1000 cycles         2000             2000            2000
   Hit latency, sweep cycles       6, 522           6, 522          6, 522
   log_dropped_pct                 59.3             59.3            57.8
   ==============================  ===============  ==============  ==============

The ``[frozen]`` table passed with ports, pins, pin order, outline, clock
tree and placement kept:

=================  =======  ========
Figure             r12      e12
=================  =======  ========
cells_added        904      3,503
cells_removed      462      462
cells_resized      0        0
cells_moved        0        0
nets_rerouted      6,315    11,991
=================  =======  ========

The 462 removed cells are listed under ``except`` with their reason. The
added cells fell from 3,503 to 904 because the hold repair now pads only
the ends under its margin (runs/eco_hash/eco.rst, runs x3 and e13).

The worst setup path at SS is ``ilk_req_vpn[21]`` to the instruction
port's ready register (7.3 ps), the same path as in 1.1 by another bit.
The worst hold path at FF (8.5 ps) runs from ``u_axi_slave.read_address[5]``
through the configuration block's read multiplexer to
``u_config.read_data[7]``, logic that the ECO did not change. Its launch
comes through the 19 delay buffers at the ``clk_axi`` root and its capture
through the ``clk_core`` tree. The sweep path that set e12's hold figure
(set register to a copied way multiplexer) no longer leads.

4. Project checks
=================

``make signoff`` ran ``check-clock``, ``check-rules``, ``scan-shift``,
``x-check``, ``x-check-netlist`` and ``equivalence`` on the ECO's database
and netlist, and the collision figures on the patched model. All passed in
both runs. The rule report is clean:

::

   pass   trunk_layers                 0 wires below M6 away from pins, on 0 of 469 trunk nets; 28858 um of trunk on M6/M7
   pass   leaf_layers                  0 wires above M5 on 0 of 992 leaf nets
   pass   reserved_M6                  0 of 261313 signal shapes within spacing of a reserved track, on 0 nets
   pass   reserved_M7                  0 of 129186 signal shapes within spacing of a reserved track, on 0 nets
   pass   supply_layers                0 supply shapes below M8 off the rail layers (M1/M2) and via landings; used: M1/M2/M3/M4/M5/M6/M7
   pass   padding                      0 of 42587 padded cells without a free site beside them
   CHECK PASS

.. table:: Project checks, release 1.1 and 1.2

   ==================================  ===============================  ===============================
   Check                               Run r11                          Run r12, r13
   ==================================  ===============================  ===============================
   check-clock, clk_core skew SS / FF  54.6 / 40.0 ps                   53.5 / 39.3 ps
   check-clock, clk_core insertion SS  380.2 ps                         383.6 ps
   check-clock, clk_axi skew SS / FF   5.3 / 4.4 ps                     5.3 / 4.4 ps
   check-rules                         CHECK PASS                       CHECK PASS
   Flow setup SS, hold SS / FF         1.4 ps, 29.4 / 20.0 ps           0.4 ps, 27.5 / 16.5 ps
   scan-shift                          8 of 8 chains                    8 of 8 chains
   x-check, RTL and netlist            pass                             pass
   equivalence                         EQUIVALENT                       EQUIVALENT
   Collision, upper-bit rekey          100% (1.1 hash)                  0.46%, worst pair 1.72% (bar 5%)
   Collision, single key bit           100% (1.1 hash)                  25.23%, bit 39 (bar 50%)
   ==================================  ===============================  ===============================

5. Views
========

``make eco-handoff`` builds the views of 1.2 from the ECO database. They
were built on run e13's database, whose DEF and netlist equal r12's and
r13's, and read back (runs/handoff_readback.rst, section 10). Their rule
report ended in CHECK PASS with no open item. The layout picture of 1.2,
runs/layout_1_2.png, was drawn by ``make eco-picture`` from e13's
database, with the ECO's copied cells in green and its repair and hold
buffers in yellow.

6. Not checked
==============

- ``check-floorplan`` and ``check-route`` are not part of the ECO's
  checks. The first reads the placement of 1.1, which ``[frozen]`` keeps,
  and passes on 1.1 in CI. The second reads the report files of the flow's
  own ECO stage, which the hash ECO stage does not write. Its router
  report (``12_hash_drc.rpt``) holds no marker, and the sign-off's routing
  and LVS checks found 0 router violations and 0 open nets.
- The macros' timing and power are estimates, as the sign-off notes,
  because their views are typical only.
- ``runs/signoff.csv`` keeps run h4's figures for the 1.1 configuration
  ``l2tlb``. Only the rows of ``l2tlb_eco`` were written by r12.
