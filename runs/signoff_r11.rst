..
   ----------------------------------------------------------------------------
   signoff_r11.rst
   Release 1.1: make signoff in a clean clone
   ----------------------------------------------------------------------------

==============================================
Release 1.1: make signoff in a clean clone
==============================================

1. Run
======

Run r11 is ``make signoff THREADS=8 SIGNOFF_JOBS=10`` in a clean clone of
commit f7d99b7, with ``build/`` linked to an empty cache folder. It ran
synthesis, every layout stage, the whole sign-off and the project's own
checks, and exited with 0 after 4,515 s (75 minutes). Its final DEF, less
its comment lines, equals that of run h8 (runs/trunk_steps.rst), so the
flow of the commit repeats exactly at eight threads. The sign-off ended as
below:

::

   PASS  slack        36 of 36 items passed, 945 s
   PASS  ir           2 of 2 items passed, 1080 s
   PASS  drc          3 of 3 items passed, 1299 s
   PASS  routing      6 of 6 items passed, 1402 s
   PASS  clocks       16 of 16 items passed, 3348 s
   PASS  sdc          21 of 21 items passed, 3348 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS l2tlb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone has no locked limits beside it, so the sign-off compared no
lock there (``lock`` not applicable). The checkout's limits file is the
one that the sign-off of run h4 compared. signoff/pending is empty.

2. Figures
==========

The table below sets the whole sign-off figures of run r11 against those
of run h4.

.. table:: Whole sign-off figures

   ==============================  ====================  =====================
   Figure                          Run h4 (release 1.0)  Run r11 (release 1.1)
   ==============================  ====================  =====================
   Setup slack, func SS            7.2 ps                6.1 ps
   Hold slack, worst corner        1.2 ps (FF)           12.7 ps (FF)
   Hold slack, SS and TT           21.1 and 11.3 ps      26.8 and 25.1 ps
   Clock latency, clk_core         389.4 ps              386.2 ps
   Clock skew, sign-off's figure   54.7 ps               58.2 ps
   Port register skew, worst mode  29.0 ps               29.2 ps
   Port register skew, func SS     25.6 ps               29.0 ps
   Clock slew, TT                  34.8 ps               32.8 ps
   Static drop, VDD / VSS          1.283 / 1.277%        1.284 / 1.278%
   Power, SS                       133.6 mW              133.6 mW
   Wire length                     1,275,970 um          1,291,405 um
   Cell area                       11,779.7 um2          12,000.2 um2
   Cells after routing (flow)      105,294               107,643
   SLVT share (flow)               17.1%                 14.4%
   ==============================  ====================  =====================

Every figure meets its limit. Hold at FF gains 11.5 ps from the 20 ps
repair margin (runs/hold_margin.rst), which adds 2,349 cells (LVT cells up
by 4,816, SLVT cells down by 2,467). Four figures are worse than in run
h4: setup at SS by 1.1 ps, the sign-off's own clock skew figure by 3.5 ps,
the worst port register skew by 0.2 ps (3.4 ps in func mode at SS, against
a limit of 43.5 ps), and the drop by 0.001 point on each rail (8.09 and
8.05 mV against 8.08 and 8.04 mV). The worst setup path now runs from
``ilk_req_vpn[31]`` to the instruction port's ready register. The
project's clock check, which holds the 60 ps skew limit, reads 0.4 ps less
at SS and 2.2 ps more at FF than in run h4.

3. Project checks
=================

``make signoff`` ran ``check-floorplan``, ``check-clock``, ``check-rules``,
``check-route``, ``scan-shift``, ``x-check``, ``x-check-netlist`` and
``equivalence`` after the sign-off, and all passed. The rule report is
clean:

::

   pass   trunk_layers                 0 wires below M6 away from pins, on 0 of 469 trunk nets; 28858 um of trunk on M6/M7
   pass   leaf_layers                  0 wires above M5 on 0 of 992 leaf nets
   pass   reserved_M6                  0 of 258726 signal shapes within spacing of a reserved track, on 0 nets
   pass   reserved_M7                  0 of 129247 signal shapes within spacing of a reserved track, on 0 nets
   pass   padding                      0 of 42565 padded cells without a free site beside them
   CHECK PASS

.. table:: Project checks, runs h4 and r11

   ==================================  ========================  ===============================
   Check                               Run h4                    Run r11
   ==================================  ========================  ===============================
   check-clock, clk_core skew SS / FF  55.0 / 37.8 ps            54.6 / 40.0 ps
   check-clock, clk_core insertion SS  385.5 ps                  380.2 ps
   check-rules, trunk_layers           OPEN, 17 wires on 3 nets  pass, 0 wires on 469 trunk nets
   check-route, flow setup SS          1.4 ps                    1.4 ps
   check-route, flow hold SS / FF      21.1 / 10.1 ps            29.4 / 20.0 ps
   scan-shift                          8 of 8 chains             8 of 8 chains
   equivalence                         pass                      pass
   ==================================  ========================  ===============================

4. Views
========

``make handoff`` ran in the same clone after the sign-off, and the views
were read back with runs/readback/readback.sh (runs/handoff_readback.rst).
The drop map is runs/drop_map_r11.png and the layout picture runs/layout.png.

5. Not checked
==============

- runs/signoff.csv still holds the figures of run h4, because run r11 ran
  without ``--record``. The figures above are taken from its report.
- The macros' timing and power are estimates, as the sign-off notes,
  because their views are typical only.
- The trunk reroute converged in the fourth and last pass on this layout
  (runs/trunk_steps.rst), so a later change to the flow may leave steps.
