..
   ----------------------------------------------------------------------------
   collision.rst
   Collision figure runs c1 and c2
   ----------------------------------------------------------------------------

==================================
Runs c1 and c2: collision figures
==================================

``make collision`` runs ``scripts/collision_figures.sv`` on the reference
model of the patched copy, and ``make collision-bad`` on the model of
release 1.1, which must fail. Each figure takes at least 10,000 page pairs
that collide (same bank bit and set index) under the first key, from a
fixed seed. Figure 3 counts, without a bar, the pages of a contiguous
window beyond two in one bank and set.

1 Run c1: first fold
====================

The first 1.2 hash folded bits 35:32 of the second ``chi`` step onto set
bits 3:0, as 1.1 folds its round two. It met both bars (worst upper-bit
key pair 1.59%, worst single bit 25.18% on bit 45). The design review
(finding H1) then showed that contiguous pages crowd into few sets, and
figure 3, added for it, measured that on this model:

.. code-block:: text

   64 pages from VPN 0x400, zero keys             7
   512 pages from VPN 0x400, zero keys           90
   64 pages, 200 random keys and bases         1.08 mean, 15 worst
   512 pages, 200 random keys and bases       45.01 mean

The wrap-around of ``chi`` ties bits 35:34 to bits 1:0, and on set bits
3:0 they cancel, so with zero keys VPNs 0, 2, 4, 8 and 10 share bank 0,
set 0.

2 Run c2: bits 35:32 onto set bits 7:4
======================================

The fold of the final 1.2 hash (specification, section 5.3) passes:

.. code-block:: text

   Figure 1: 100 key pairs that differ in bits 63:36 only
     colliding pairs under the first key      1000326
     of which collide under the second key       4646
     share, all key pairs                       0.46 %
     share, worst key pair (pair  12)           1.72 %   bar 5.00 %
   Figure 2: 20 keys, each against every single-bit flip
     bits 63-56   25.02  24.96  25.02  25.15  25.08  25.17  25.08  24.97
     bits 55-48   24.98  24.92  24.83  25.02  24.93  25.04  25.17  24.98
     bits 47-40   25.18  24.99  25.08  24.91  24.91  24.97  25.01  24.95
     bits 39-32   25.23  25.04  25.16  25.02   4.76   4.66   3.70   2.18
     bits 31-24    2.31   2.26   2.05   2.46   8.91   8.08   8.82   9.33
     bits 23-16    8.37   8.53   7.96   8.68   8.62   7.78   8.63   9.30
     bits 15- 8    9.19   7.93   8.16   7.66   8.52   8.74   8.53   8.95
     bits  7- 0   10.00   9.84   8.87  10.01   8.49   8.93   7.92   8.82
     worst bit 39                              25.23 %   bar 50.00 %
   Figure 3: contiguous windows, pages beyond two in a bank and set (reported)
     64 pages from VPN 0x400, zero keys             0
     512 pages from VPN 0x400, zero keys           31
     64 pages, 200 random keys and bases         0.01 mean, 1 worst
     512 pages, 200 random keys and bases       23.32 mean
   COLLISION PASS

The 1.1 model fails, as ``collision-bad`` requires:

.. code-block:: text

   Figure 1: 1000319 of 1000319 pairs still collide, 100.00 %
   Figure 2: bits 63 to 36 at 100.00 %, bits 35 to 0 at 12.39 to 12.65 %
     worst bit 36                             100.00 %   bar 50.00 %
   Figure 3: 0, 4, 0.18 mean (2 worst), 28.25 mean
   COLLISION FAIL

At zero keys, 512 contiguous pages leave 31 pages beyond two ways with the
1.2 hash and 4 with the 1.1 hash. With random keys the 1.2 hash leaves
fewer (23.3 against 28.3 on average). The hit rate of such a workload was
not measured.

The script also fails when the simulator command is unset, the model file
is missing, the build fails or the model lacks the hash functions.
