..
   ----------------------------------------------------------------------------
   ci_6e175ca.rst
   CI run at commit 6e175ca in a clean clone on this machine
   ----------------------------------------------------------------------------

=========================
CI run at commit 6e175ca
=========================

``bash .ci/run`` ran with an empty ``HOME`` in a clean clone of commit
6e175ca, with ``build/`` linked to an empty cache folder, on this machine
and not on the CI service. All 17 steps passed in 1,011 s (17 minutes),
under the aim of 30 minutes:

::

   pass   flow                      802 s
   pass   ci-early                   90 s
   pass   equivalence                63 s
   pass   check-floorplan             2 s
   pass   check-floorplan-bad         1 s
   pass   check-clock                 7 s
   pass   check-clock-bad             1 s
   pass   check-rules                 7 s
   pass   check-rules-bad             1 s
   pass   check-route                 0 s
   pass   check-route-bad             1 s
   pass   scan-shift                  5 s
   pass   scan-shift-bad             26 s
   pass   x-check                     1 s
   pass   x-check-bad                 2 s
   pass   x-check-netlist             2 s
   pass   ci-function               405 s
   17 passed, 0 failed in 1011 s

The flow to the GDS took 802 s at eight threads and gave run h4's layout.
The function checks (lock, design, bench, coverage and mutants) ran beside
it at four threads in 405 s.

.. table:: CI time by commit

   ==============  ===========  ==========================================
   Commit          CI time      Where
   ==============  ===========  ==========================================
   dfc5e08         3,582 s      CI service; function checks ahead of flow
   193b5bc         2,697 s      CI service; function checks beside flow
   6e175ca         1,011 s      this machine, clean clone; flow 802 s
   ==============  ===========  ==========================================

Its final DEF, less its comment lines, equals run h4's. The flow took
2,940 s at dfc5e08; the stage times of that run were not kept, so where
the time went is not on record. Detailed routing took 177 s in run h3,
whose routing run h4 carries. The CI service's own time for this commit is
not yet on record.
