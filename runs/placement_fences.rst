..
   ----------------------------------------------------------------------------
   placement_fences.rst
   Placement, clock tree and global route trials of the current RTL
   ----------------------------------------------------------------------------

==========================================
Placement fences and global routing trials
==========================================

1. Starting point
=================

At d0ae7f0 the tree closed to -14.7 ps at SS, and global routing lost over
200 ps (-232.9 ps, run groute_d0ae7f0). The worst path ran from
``u_bank0.u_way6``'s macro through its compare logic to ``probe_match``:

::

   59.1   32.8  239.8  707.6 ^ u_bank0.u_way6.u_ram.u_macro/rd_out[37]
    1.7   25.8  207.1  914.8 v u_bank0.u_way6._0449_/Y (INVx1_ASAP7_75t_L)

The macro pin stands at x = 160.46 um, on the channel between ways 6 and 7,
but the three gates that read it stood at x = 120 um, in the channel of ways
4 and 5. Counted after detailed placement, the channels held up to 190 um2
of top-level and install cells each, and the ways' own logic spilled into
the neighbouring channels.

2. Changes and results
======================

Each trial ran the flow from synthesis to global routing on 4 to 8 threads.
The figures below are SS setup slack from the stage reports, and the share
of the die that the router reports above what detailed routing can fill.

.. table:: Trials in order

   =====  ==========================================  ==========  ==========  ===================
   Run    Change against the run before               Tree        Global      Global route
   =====  ==========================================  ==========  ==========  ===================
   a      each channel a fence for its two ways;      -40.5 ps    -89.8 ps    7.2% over, routed
          reset bypass terms kept apart
   b      key and sweep copies for each way pair      -221.5 ps   -193.3 ps   10.6% over, routed
          under the shared L2 gate; delay cells
          barred outside hold repair; SLVT
          repeaters at global routing
   c      each pair's key copy under its own gate     -73.7 ps    -66.2 ps    10.4% over, routed
   rcx    c with estimates from the extraction        -103.5 ps   --          23 M6 edges short
          rules
   d      c with macro clocks matched to the          -91.8 ps    --          148 edges short
          registers' arrival; scan_out gated
   e      d with the configuration, sweep,            -306.3 ps   --          30% over
          install, metadata and log logic fenced
          at bank 0's inner end
   f1     d with install, metadata and log fenced     -208.8 ps   --          21% over
          at each inner end, key copies in the
          channels
   f2     f1 at a placement density of 0.55           -179.4 ps   --          9.7% over, failed
   g      d with the key copies regrouped in the      -285.4 ps   --          10.9% over, failed
          RTL (same logic)
   h      g with three in four macro supply           -248.7 ps   -128.5 ps   15.8% over, routed
          stacks removed
   =====  ==========================================  ==========  ==========  ===================

Run c reproduced exactly when it was run again from its commit (c2c5109) at
eight threads. The channel fences are kept. The fences at the inner ends
sent more wires across the block, not fewer, and were dropped.

Two findings came from these runs. First, the key and sweep broadcast from
the bank's inner end to eight ways took 111 ps at global routing, and is now
registered at each way pair. Second, the macros' clock buffer was a copy of
the nearest leaf buffer, and where that buffer drove only clock gates it sat
levels higher in the tree. The macros were then clocked up to 200 ps before
the registers at SS. The macro buffer is now copied from the leaf buffer
whose registers' arrival is nearest to the register mean, and the macros
land within 30 ps of that mean (trial on the placement of run c: 356 to 386
ps against a mean of 354 ps).

3. Not settled
==============

The runs differ by more than their changes explain: run g differs from d
only in register names, and lost 190 ps at the tree. Slack at these stages
moves by tens of picoseconds with small netlist changes. Each run was made
once.
