..
   ----------------------------------------------------------------------------
   ci_fb5c1b3.rst
   CI run at commit fb5c1b3 in a clean clone on this machine
   ----------------------------------------------------------------------------

=========================
CI run at commit fb5c1b3
=========================

``bash .ci/run`` ran with an empty ``HOME`` in a clean clone of commit
fb5c1b3 (release 1.1), with ``build/`` linked to an empty cache folder, on
this machine and not on the CI service. All 17 steps passed in 1,129 s
(19 minutes), under the aim of 30 minutes:

::

   pass   flow                      933 s
   pass   ci-early                   87 s
   pass   equivalence                58 s
   pass   check-floorplan             2 s
   pass   check-floorplan-bad         1 s
   pass   check-clock                 5 s
   pass   check-clock-bad             1 s
   pass   check-rules                 6 s
   pass   check-rules-bad             1 s
   pass   check-route                 1 s
   pass   check-route-bad             0 s
   pass   scan-shift                  6 s
   pass   scan-shift-bad             22 s
   pass   x-check                     1 s
   pass   x-check-bad                 2 s
   pass   x-check-netlist             3 s
   pass   ci-function               424 s
   17 passed, 0 failed in 1129 s

The flow took 933 s against 802 s at commit 6e175ca (runs/ci_6e175ca.rst).
The extra time was not broken down by stage; this flow adds the ECO
stage's trunk reroute with a repair round, and more hold cells. Its final
DEF, less its comment lines, equals that of run r11. The
CI service's time for this commit is not yet on record.
