..
   ----------------------------------------------------------------------------
   correlation.rst
   ECO timing against sign-off on the 1.2 database
   ----------------------------------------------------------------------------

==============================================
ECO timing against sign-off on release 1.2
==============================================

1. Comparison
=============

Release 1.2's final database (``build/eco/final/l2tlb.{odb,def,spef}``)
reads setup 0.4 ps at SS and hold 16.5 ps at FF in the ECO's own timing,
and setup 7.3 ps and hold 8.5 ps at sign-off. The ECO extracts with the
router's extraction and times with the router's timer. Sign-off extracts
the DEF with OpenROAD's extractor and times each mode and corner in a
session of its own with OpenSTA.

The comparison takes every endpoint of the design. ``eco/endpoints.tcl``
writes the worst slack of each endpoint for setup at SS and hold at FF
and SS, in func and shift mode, from a router session at four threads set
up by ``flow/corners.tcl``. ``eco/compare.py`` reads that table and the
``timing/MODE/CORNER/sta.tsv`` files of a sign-off folder. An endpoint is
judged when its fan-in cone holds a changed cell or when either side reads
it within the margin plus 20 ps. The bar is a difference of at most 2 ps
at the 99th percentile and 3 ps at worst. A positive difference means
that the ECO reads more slack than sign-off (optimistic).

The sign-off side is ``signoff run signoff/l2tlb_eco.toml --only slack -j
4`` with an output folder of its own, run from the checkout on the same
DEF. It took 10 min 9 s. Its slack lines are byte for byte those
of run r13's timing folder in all six mode and corner folders, and its
SPEF equals r13's but for the date line. The figures below were made
against this folder with ``--hold-margin 9 --setup-margin 9``, and read
the same against r13's.

Every endpoint matched on both sides: 28,374 setup and 28,370 hold
endpoints in func mode, 28,380 of each in shift mode. Shift setup has no
endpoint within 29 ps.

2. Before: the ECO's own parasitics
===================================

The table below gives the comparison with ``build/eco/final/l2tlb.spef``,
the router's extraction that the ECO timed with (excerpt in
``runs/correlation/before.txt``).

.. table:: ECO's parasitics against sign-off (ps)

   =============  ======  ===============  =====  ==========
   Check          Judged  99th percentile  Worst  Optimistic
   =============  ======  ===============  =====  ==========
   func SS setup     240            25.64  38.35       +4.60
   func FF hold    8,185             6.10  11.65      +11.65
   func SS hold        2             4.84   4.84       +4.84
   shift FF hold   8,188             6.07  11.65      +11.65
   shift SS hold       2             4.84   4.84       +4.84
   =============  ======  ===============  =====  ==========

The worst hold endpoint is u_config.read_data[7] D, read as 20.11 ps by
the ECO and 8.46 ps by sign-off. The worst setup endpoint is
u_sweep.probe_set_q[4] D, read as 10.72 ps by the ECO and 49.07 ps by
sign-off. The ECO's extraction is pessimistic for setup and optimistic for
hold, as runs/hold_margin.rst found at FF in func mode.

A session set up by ``open_corners``, ``read_spef`` and ``read_built_sdc``
times shift mode without parasitics. The shift scenes are defined inside
``read_built_sdc``, after ``read_spef``, so they get no wires, and the
port delays of the shift SDC are taken from the ideal clock edge because
the mode has no scene when its SDC is read. Such a session read shift hold
up to 199.6 ps off at FF and 230.6 ps off at SS (99th percentile 93.3 and
156.1 ps). Every figure in this record comes from sessions that call
``read_spef`` and ``read_built_sdc`` a second time, which gives shift
mode the same figures as func mode. The ECO stage itself reads its SPEF
again after each extraction, when the shift scenes exist, so its repair
rounds on extracted wires saw shift mode with wires.

3. OpenROAD's extraction
========================

``eco/rcx.tcl`` extracts a DEF in OpenROAD with the kit's rules file and
the cut resistances of sign-off (V1 to V3 17.2, V4 and V5 11.8, V6 and V7
8.2, V8 and V9 6.3 ohm). On ``build/eco/final/l2tlb.def`` it wrote a SPEF
equal to sign-off's but for the date line, in 1 min 14 s at four threads
and 0.8 GB. The table below gives the router's timing with that SPEF
(``runs/correlation/openroad_extraction.txt``).

.. table:: OpenROAD's parasitics in the router's timing, against sign-off (ps)

   =============  ======  ===============  =====  ==========
   Check          Judged  99th percentile  Worst  Optimistic
   =============  ======  ===============  =====  ==========
   func SS setup     131             7.35   7.42       +0.71
   func FF hold    8,139             2.61  22.38       +0.69
   func SS hold        1             2.54   2.54       -2.54
   shift FF hold   8,139             2.61  22.38       +0.69
   shift SS hold       1             2.54   2.54       -2.54
   =============  ======  ===============  =====  ==========

The worst hold endpoint is u_config.waymask[13] D (26.44 ps against
48.82 ps) and the worst setup endpoint u_fill_buffer.entry_state[27][2] D
(22.56 ps against 29.99 ps). Both are pessimistic.

4. Causes
=========

Each input of the router's session was swapped for sign-off's one at a
time, from the session of section 3. The table below gives the two checks
with the largest differences. OpenROAD's own timer was run in one corner
at a time on the same parasitics, with the router's LVT and SLVT
libraries, the project's SDC and propagated clocks.

.. table:: One input swapped at a time (ps, 99th percentile / worst)

   ===========================================================  =============  =============
   Swap                                                         func FF hold   func SS setup
   ===========================================================  =============  =============
   None (section 3)                                             2.61 / 22.38   7.35 / 7.42
   SEQ libraries to sign-off's copy (clock gate arcs)           2.61 / 22.38   7.35 / 7.42
   Libraries to sign-off's RVT, LVT and SLVT set                2.61 / 22.38   7.35 / 7.42
   Analysis type set to on-chip variation                       2.61 / 22.38   7.35 / 7.42
   Gate inputs that carry one signal timed one at a time        0.38 / 17.54   2.80 / 2.85
   Same, with one corner and one mode a session                 0.65 / 17.91   2.52 / 2.57
   Timer to OpenSTA (router's libraries, no other setting)      0.00 / 0.00    0.00 / 0.00
   Parasitics back to the router's, inputs one at a time        6.15 / 12.84   25.64 / 38.35
   ===========================================================  =============  =============

Derates, uncertainty and clock latency come from the same SDC in both, and
both take propagated clocks. Both credit reconvergence pessimism on the
same pin. OpenSTA with the router's libraries and none of sign-off's
extra settings (on-chip variation, recovery and removal checks, gated
clock checks, RVT libraries, the SEQ copy) gave sign-off's slack exactly
on every endpoint of func FF hold and func SS setup. None of those
settings moves a slack on this database, and the residual of section 3
lies in the router's timer.

Two parts of that timer differ from OpenSTA:

- By default the router times the inputs of a gate that carry one signal
  as switching together, which gives a faster early edge. At
  u_config._2135_ (AOI222xp33), on the path to u_config.waymask[13], it
  cut the delay from 29.3 to 11.5 ps. Timing them one at a time is a
  setting of the router's own and belongs in tools/.
- Port delays are given against a register's clock pin (``at_mean_arrival``
  in the SDC). For an output's hold check the router takes the late clock
  arrival at that pin and credits reconvergence pessimism against the
  launch clock, where OpenSTA takes the early arrival with no credit. On
  ptw_req_asid[10] with sign-off's reference pin the router reads
  286.70 ps less 13.36 ps of credit, against OpenSTA's 250.39 ps. The
  SDC's helper also picks another reference register in the router
  (u_fill_buffer.g_entry[7].xlate_q[15] in a session of the fast corner
  alone, against sign-off's u_config.g_key[1].bank_key_register[8]).

5. The router's own extraction
==============================

The router's extraction holds 246.2 pF over 102,362 nets, against
227.1 pF in OpenROAD's (8.4% more). It cuts every wire into resistors of
at most 59.6 ohm (1,309,628 of them), where OpenROAD's keeps a straight
run whole, up to 2,756 ohm (1,095,223 resistors, 15,046 over 200 ohm).
Two attempts were made to bring it closer, each with the extraction in
the same session, the same rules file and the setRC cut resistances.

.. table:: Router's extraction against sign-off (ps, 99th percentile / worst)

   =======================================================  =============  =============
   Extraction                                               func FF hold   func SS setup
   =======================================================  =============  =============
   Default, as the ECO runs it                              6.10 / 11.65   25.64 / 38.35
   OpenROAD's defaults given explicitly                     6.10 / 11.65   25.64 / 38.35
   Resistors up to 3,000 ohm, as OpenROAD keeps long runs   6.63 / 12.94   27.24 / 38.69
   =======================================================  =============  =============

The first attempt gave OpenROAD's defaults explicitly: resistors of at
most 50 ohm, couplings under 0.1 fF grounded, a search of 10 tracks, 5
layers of context and exact pricing. It wrote a SPEF equal to the default
one. The second left
the total capacitance at 246.2 pF and read worse. Neither meets the bar,
and no option of the extraction reaches the capacitance, so the
extraction of ``eco/rcx.tcl`` stands in for the router's in the ECO's
timing.

6. Result
=========

The table below gives the router's timing with OpenROAD's parasitics and
gate inputs timed one at a time (``runs/correlation/inputs_one_at_a_time.txt``),
split into endpoints whose path starts and ends at registers or macros,
and paths from or to a port.

.. table:: OpenROAD's parasitics, inputs one at a time, against sign-off (ps)

   ========================  ======  ===============  =====  ==========
   Check and paths           Judged  99th percentile  Worst  Optimistic
   ========================  ======  ===============  =====  ==========
   func SS setup, registers      25             0.52   0.52       +0.21
   func SS setup, ports         106             2.80   2.85       +0.71
   func FF hold, registers    7,960             0.12   0.69       +0.69
   func FF hold, ports          103             0.59  17.54       -0.31
   func SS hold, ports            1             2.54   2.54       -2.54
   ========================  ======  ===============  =====  ==========

Shift mode reads as func mode, within 0.01 ps at the 99th percentile.
Register paths meet the bar. Port paths miss it, by 17.54 ps at worst on
ptw_req_asid[10] hold at FF (28.88 ps against 46.42 ps), because of the
reference pin of section 4. On the judged endpoints the ECO is never
more than 0.71 ps optimistic, so the residual costs margin but hides no
violation. Over all endpoints the largest optimistic difference is 8.82 ps
of setup at u_config.g_key_next[0].u_gate.u_cell/ENA, a clock gate enable
behind the reset synchronizer, which sign-off reads at 195.6 ps.

The recovery therefore decides in the router's timer with OpenROAD's
parasitics and gate inputs timed one at a time
(``tools/hooks/rec_timing.tcl``), where it is never more than 0.71 ps
optimistic, and takes its figures from OpenROAD's timer (section 7).

7. OpenROAD's timer for the ECO's figures
=========================================

``eco/recover_time.tcl`` times a DEF in OpenROAD, one mode and one corner
a session, with the project's SDC, propagated clocks, on-chip variation,
and recovery, removal and gated clock checks, and writes the endpoint
table that ``eco/compare.py`` reads. On 1.2's DEF with the SPEF of
``eco/rcx.tcl`` it first read func mode equal to sign-off, but timed only
6,052 of 28,380 endpoints in shift mode. The kit's clock gates have a
combinational arc from CLK to GCLK under the condition
``(ENA) + (!ENA * SE)``. Under shift mode's case analysis that condition
stopped the clocks at the 202 gates, and the registers behind them went
untimed. Sign-off's views of the SEQ libraries drop that condition on the
combinational arcs and keep it on the pulse-width checks.
``eco/recover.mk`` writes such copies of the SEQ libraries under
``build/rec/liberty/`` with one awk line, and they come out byte-equal to
sign-off's. With them, the table below gives the sessions on 1.2's
layout against sign-off.

.. table:: OpenROAD's timer on 1.2's layout against sign-off (ps)

   =============  ========  ======  ===============  =====
   Check          Matched   Judged  99th percentile  Worst
   =============  ========  ======  ===============  =====
   func SS setup    28,374     108             0.00   0.00
   func FF hold     28,370   8,041             0.00   0.00
   func SS hold     28,370       1             0.00   0.00
   shift SS setup   28,380       0                 -      -
   shift FF hold    28,380   8,041             0.00   0.00
   shift SS hold    28,380       1             0.00   0.00
   =============  ========  ======  ===============  =====

Every endpoint of both modes is equal to sign-off's within 0.01 ps. This
is the ECO's timing for the bar, and ``eco/rec_gate.py`` reads it.

8. After: the recovered database
================================

The bar applies to the recovered and rerouted database. The recovery
changed 50,545 cells' thresholds and removed 6,577 hold cells all over the
block, so every endpoint was taken as changed and judged, which is more
than the bar asks. The table below compares ``make rec-timing`` on run
q4's final DEF (commit 24d8b54, runs/recovery.rst) with ``signoff run
signoff/l2tlb_rec.toml --only electrical,slack,frozen -j 6`` on the same
DEF (``runs/correlation/after.txt``).

.. table:: ECO's timing of the recovered database against sign-off (ps)

   =============  ========  ======  ===============  =====
   Check          Matched   Judged  99th percentile  Worst
   =============  ========  ======  ===============  =====
   func SS setup    28,374  28,374             0.00   0.00
   func FF hold     28,370  28,370             0.00   0.00
   func SS hold     28,370  28,370             0.00   0.00
   shift SS setup   28,380  28,380             0.00   0.00
   shift FF hold    28,380  28,380             0.00   0.00
   shift SS hold    28,380  28,380             0.00   0.00
   =============  ========  ======  ===============  =====

The bar is met with no residual. The worst residual that the margins must
cover is therefore that of the router's timer, in which the recovery makes
its decisions: 0.71 ps optimistic on register paths of 1.2's layout
(section 6), under the 3 ps that the margins allow for (doc/spec.rst,
section 12.4). Its residual was not measured again on the recovered
layout. Sign-off read setup 5.01 ps and hold 10.30 ps on it.

9. Run times
============

The run times on the full design at four threads are given below.

.. table:: Run times

   =================================================  ==========
   Step                                               Wall time
   =================================================  ==========
   ``eco/rcx.tcl`` on the final DEF                   74 s
   Router's extraction in a loaded session            3.5-5.8 s
   Router session set up for endpoint timing          7.5 s
   Same, with the second read for shift mode          20-24 s
   ``write_endpoint_slacks``, six checks              1.7-3.8 s
   ``write_endpoint_slacks`` with 904 cells flagged   1.7 s
   ``signoff run ... --only slack -j 4``              609 s
   OpenSTA, one corner, for the timer swap            132-146 s
   =================================================  ==========

With the 904 cells that the hash ECO added passed as changed cells, 2,631
endpoints were flagged.

10. Not checked
===============

- The timer swap with OpenSTA in section 4 covered func FF hold and func
  SS setup. The other checks were compared with the router only.
- No change was made to ``flow/corners.tcl`` for the shift scenes, since
  it feeds the stage keys of 1.1. The recovery's sessions time one mode a
  session instead.
- TT was not compared, since the ECO does not time it.
