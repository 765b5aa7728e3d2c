..
   ----------------------------------------------------------------------------
   signoff_e12.rst
   Whole sign-off of ECO run e12
   ----------------------------------------------------------------------------

===============================
Run e12: whole sign-off of 1.2
===============================

``signoff run signoff/l2tlb_eco.toml -j 10`` in the checkout, on the ECO
database of run e12 (``make eco`` at commit 5e0960d, with the except list
of commit 8cb4552). It took 3,825 s. It was not a clean checkout and not
``make signoff``, and it ran without ``--record``.

Every check of the design passed. The run failed only on ``record``,
because ``runs/signoff.csv`` has no row for the new configuration, which
only a run with ``--record`` writes:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 481 s
   PASS  gatesim      24 of 24 items passed, 679 s
   PASS  lvs          7 of 7 items passed, 686 s
   PASS  slack        36 of 36 items passed, 904 s
   PASS  equiv        6 of 6 items passed, 955 s
   PASS  rtl          7 of 7 items passed, 1282 s
   PASS  ir           2 of 2 items passed, 1315 s
   PASS  drc          3 of 3 items passed, 1504 s
   PASS  mutants      2 of 2 items passed, 1563 s
   PASS  routing      6 of 6 items passed, 1650 s
   PASS  clocks       16 of 16 items passed, 3808 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for l2tlb_eco: run once with --record, and commit it
   SIGNOFF FAIL l2tlb_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The figures below set the ECO beside release 1.1 (run r11).

==============================  ==============  ==============
Figure                          e12             r11
==============================  ==============  ==============
Setup, func, SS                 3.1 ps          6.1 ps
Hold, func, FF                  8.5 ps          12.7 ps
Hold, func, SS                  41.6 ps         26.8 ps
clk_core arrival, SS            391.9 ps        386.2 ps
Static drop                     1.28% (8.09 mV) 1.28% (8.09 mV)
Power                           133.9 mW        133.6 mW
Wire length                     1,308,791 um    1,291,405 um
Placed cells                    102,681         99,640
Mutants caught                  90.0%, 85.0%    86.7%, 85.0%
Coverage, lines and branches    100%, 99.75%    100%, 99.75%
log_dropped_pct                 59.3            57.8
cells_added / removed           3,503 / 462     none
cells_resized / moved           0 / 0           none
nets_rerouted                   11,991          none
==============================  ==============  ==============

The worst hold path at FF runs from the sweep engine's set register
through a copied way multiplexer to a way macro's address pin (8.5 ps),
where the flow read 16.3 ps. The worst setup path is unchanged logic of
1.1 (``rob_squash_tag[8]`` to ``u_response.buffer_hit_event[0]``), which
moved from 6.1 to 3.1 ps with the rerouted neighbours. ``log_dropped_pct``
changes because the new hash places the workload's pages in other sets.

The ``record`` item stays listed in ``signoff/pending`` until the clean
``make signoff SIGNOFF_ARGS=--record`` of release 1.2 writes the rows.
