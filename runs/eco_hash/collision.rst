==============================
Run c1: collision figures
==============================

``make collision`` and ``make collision-bad`` on the reference model of
release 1.2 (the patched copy) and of release 1.1. Each figure takes at
least 10,000 page pairs that collide (same bank bit and set index) under
the first key, from a fixed seed.

The 1.2 model passes:

.. code-block:: text

   Figure 1: 100 key pairs that differ in bits 63:36 only
     colliding pairs under the first key      1000337
     of which collide under the second key       4366
     share, all key pairs                       0.44 %
     share, worst key pair (pair  14)           1.59 %   bar 5.00 %
   Figure 2: 20 keys, each against every single-bit flip
     bits 63-56   25.17  25.04  25.01  25.03  25.03  24.97  25.03  24.91
     bits 55-48   24.86  24.91  25.03  24.66  25.14  24.91  25.08  24.99
     bits 47-40   25.01  25.02  25.18  24.89  25.14  24.90  25.03  24.95
     bits 39-32   25.13  25.07  25.02  25.05   2.12   2.08   2.17   2.21
     bits 31-24    2.20   2.38   2.92   4.39   8.59   8.52   8.90   8.12
     bits 23-16    8.38   9.57   8.32   9.34   8.88   8.35   8.57   8.96
     bits 15- 8    7.25   8.01   9.18   9.68   8.57   8.92   9.53   9.63
     bits  7- 0    8.93   8.64   8.19   7.62   8.02  10.16   9.01   8.89
     worst bit 45                              25.18 %   bar 50.00 %
   COLLISION PASS

The 1.1 model fails, as ``collision-bad`` requires:

.. code-block:: text

   Figure 1: 1000319 of 1000319 pairs still collide, 100.00 %
   Figure 2: bits 63 to 36 at 100.00 %, bits 35 to 0 at 12.39 to 12.65 %
     worst bit 36                             100.00 %   bar 50.00 %
   COLLISION FAIL

The script also fails when the simulator command is unset, the model file
is missing, the build fails or the model lacks the hash functions.
