.. ============================================================================
.. verification.rst
.. Testbench, reference model and test plan
.. ============================================================================

==================================
Opossum-L2TLB verification plan
==================================

1 Testbench
===========

The block is verified at its ports by one self-checking testbench
(``tb/l2tlb_tb.sv``, top ``l2tlb_tb``) around the top level ``l2tlb``. The
testbench was written from the specification and the interface description
alone, and it never reads a signal inside the design. A reference model
(``model/l2tlb_model.sv``, package ``l2tlb_model``) serves as its
scoreboard. The test programs are in ``tb/l2tlb_tb_tests.svh``.

Every bench process runs on the rising edge of ``clk_core``. It first
samples all ports for the cycle that ends at that edge and hands the events
to the model in a fixed order (responses, transfers, retire and squash,
walks, invalidations), and it then drives the inputs of the next cycle.
Inputs that carry no valid request are driven with random values, so that
the design is seen to ignore them. The test programs run on the falling
edge and steer the drivers through queues and settings.

The testbench has the parts below.

======================  ======================================================
Part                    Behaviour
======================  ======================================================
Clocks                  ``clk_core`` at the period given by ``+period_ns``,
                        ``clk_axi`` at half rate, rising with every other
                        rising edge of ``clk_core``
L1 drivers              one per port, with directed requests and streams from
                        a page pool at a set rate
ROB                     allocates tags in order, skips tags of instructions
                        without lookups, retires only answered tags and
                        squashes at random or on demand, reissuing the tags
Walker                  samples the page table when it accepts a walk, answers
                        after a random delay in any order, can hold or time
                        answers, and answers walks of an earlier reset before
                        it acknowledges the flush
Invalidation requester  one request at a time, of every kind
AXI4-Lite master        one transfer at a time, address and data in either
                        order, random ready on the response channels, random
                        waits that a test can switch off so that a write's
                        timing repeats
Resets                  asserted and released between clock edges at the
                        minimum lengths, alone and together
Watchdogs               per lookup, per AXI transfer, per invalidation, for a
                        ready held low and for the whole run
======================  ======================================================

2 Reference model
=================

The model keeps a page table with versions. A page is named by its domain,
its base at its size and its ASID, or no ASID for a global page. Sizes,
global pages and faults follow from a seeded hash, so that every run sees
4 KB, 2 MB and 1 GB pages. A test remaps a page by raising its version,
as an operating system would before it invalidates.

Hit or miss is free to the design, so the model checks each response
against the rules that hold either way. A response that a walk of the same
request explains carries that walk's answer. Any other response is a hit
and carries a translation of the page that a walker returned and that no
completed invalidation, rekey or core reset has withdrawn since. The
checks are listed below.

================================  ============================================
Check                             Rule
================================  ============================================
One response per lookup           on its own port with its tag, none for a
                                  squashed lookup, none after a core reset
Hit                               at most 6 cycles, never a fault, a version
                                  of the page that is still allowed
Fill answer                       the answer of a walk of the same request,
                                  not poisoned before the lookup reached L3,
                                  within 8 cycles of the walker answer for
                                  each answer already waiting on the port
Fault                             ppn, size, perm and attr are zero
Invalidation                      after ``inv_done`` no response carries a
                                  covered translation that the walker
                                  returned before acceptance, and a poisoned
                                  walk's answer serves only its own lookups
Rekey                             a lookup that transfers after the
                                  ``REKEY`` response never hits an entry
                                  walked before the rekey
Walks                             unique ids, payload held until transfer,
                                  each matching an accepted lookup, none
                                  while ``ptw_flush_req`` is high or before
                                  the flush after a core reset
Flush                             ``ptw_flush_req`` falls in the cycle after
                                  the acknowledge
Invalidation port                 ready low from acceptance through
                                  ``inv_done``, high otherwise, ``inv_done``
                                  within 600 cycles of acceptance and the
                                  last poisoned walk answer
Reset and init                    ready, responses, walks, flush request and
                                  AXI address ready low, ports ready within
                                  264 cycles of the release
AXI                               response within 4 AXI cycles, held until
                                  taken, ``axi_wready`` only after the
                                  address, SLVERR for a transfer cut by a
                                  core reset, every output low in an AXI
                                  reset
Registers                         reset values, SLVERR cases, strobes, mask
                                  and rekey refusals, sweep status windows,
                                  counters inside the window of each read
================================  ============================================

The workload run also fails below two lookups a cycle on disjoint banks,
because that rate is the specification's peak.

A directed lookup can also demand a hit (no walk, at most 6 cycles) or a
new walk (answered by a walk issued after it transferred). The tests use
these where the specification fixes the outcome, for example a page that
was installed in a set with a free way and not invalidated since.

3 Runs
======

The bench has the runs below. Each one starts with a power-on reset at the
minimum lengths and ends when every lookup, walk, invalidation and AXI
transfer has finished. Review findings and cases are those of the design
review.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Run
     - Covers
     - Findings
   * - ``+test=workload``
     - Bank-disjoint hits on both ports every cycle for 1,200 cycles;
       same-bank bursts on both ports with array hits, fill buffer hits
       on large pages and installs pending; two rekeys under load with
       the sweep time from the ``REKEY`` response to ``STATUS``; the
       dropped share of replacement records
     - R1, R12, R13, S3
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - Random traffic on a shared pool with misses, merges, faults, large
       pages, retire and squash, walker stalls, remaps with page, ASID,
       domain and all invalidations, and rekeys (seed 2)
     - R3, R4, R5
   * - ``+test=invalidate``
     - Every kind of invalidation: a page probe under same-bank traffic,
       pages in the array and filled in the buffer, a walk in flight,
       two 4 KB entries of one 2 MB page, a 1 GB page, global pages under
       another ASID, ASID and domain selectivity, back-to-back
       invalidations under traffic; the protocol model's cases around
       ``inv_done``: six lookups sharing one walk whose answers still wait
       behind hits at acceptance, a secondary of a squashed primary, a
       walker answer across the probe's write, a resident page hit in
       every cycle, and an install met by a page invalidation from four
       cycles before its retire to twelve after, or by lookups in every
       cycle
     - R2, R5, R6, S1, S2, S4
   * - ``+test=rekey``
     - Rekey under traffic, refusals during the sweep, a second domain
       joining the pass, lookups of the swept domain during the sweep,
       placement and the bank rule under the new key, mask refusals, a way
       removed from a domain, ways moved between domains and hits of the
       receiving domain during the other's rekey; misses of one request on
       both ports in one L3 cycle with either port's request stale, placed
       on a rekey edge that the ready pattern locates
     - R3, S5
   * - ``+test=review``
     - A lone hit in exactly 5 cycles, same-bank pairs with the arbitration
       order from reset, same-bank streams on both ports with installs and
       a page probe pending, three pages in one set of two ways;
       back-to-back misses to one request on one and on both ports; a miss
       at each offset from its primary's walker answer; a squash in each
       cycle of a lookup's life with the tag reissued; squashes of a
       younger tag in every cycle around an older lookup's fill answer, on
       both ports, with the tags in order and wrapped past 511
     - R1, R3, R4, R12, S3, S4
   * - ``+test=buffer_full``
     - The fill buffer full of walking, filled and faulted entries while
       the oldest instruction waits to look up, a buffer of faults only,
       the number of misses accepted with every walk held (two or one
       fewer than ``FILL_ENTRIES``), one full batch of misses that
       must all install, and 80 answered misses with retirement held, of
       which the oldest must give up their installs first
     - R8
   * - ``+test=axi``
     - Reset values, unmapped and read-only addresses, ignored address
       bits, strobes on masks and keys (the key is checked through the bank
       rule), refused and multiple rekeys, counters under traffic
     - R9, S5
   * - ``+test=reset``
     - Core reset alone in mid-traffic with walks, a sweep and an
       invalidation running and late answers to old walks; AXI reset alone
       in mid-traffic; both together; a core reset in each of 10 cycles of
       an AXI write and of an AXI read; an AXI reset in each of 12 cycles
       of a ``WAYMASK`` write; accesses from the first cycle after each
       reset
     - R7, R9, S6
   * - ``+test=reset +seed=7 +verilator+rand+reset+2``
     - The reset run from a random start state
     - R7, R9, S6
   * - ``+test=review +seed=3``
     - The review run on another seed, with other pages and banks
     - R1, R3, R4
   * - ``+test=placement``
     - For every domain and bank, two pages in one set hit from both of
       its ways, and a third replaces the one used least recently, with
       either page touched last; an ASID invalidation clears both ways of
       a set and keeps a page of another ASID; another domain's pages hit
       during a way mask sweep; an entry does not hit a lookup that
       differs from it in one ASID bit or in the domain; sixteen hits
       in sixteen sets of bank 1 held in the replacement log while misses
       pass the bank, each of which must still decide the next victim;
       for every domain and bank, two merged misses of one global page
       install twice, and ``INSTALLS`` must rise by one because the
       second install finds the equal entry and skips its write
     - none

Three runs end with the programs below, each after a core reset at the
minimum length, so that it starts from the reset masks, keys and
large-page flags and an empty array. Each program can also be run alone
as ``+test=`` and its name.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Program
     - Covers
     - Run
   * - ``poison_timing``
     - A request's entry is walking, or filled and answered but not retired.
       A lookup of its request on the instruction port and a miss of
       another page of its 1 GB region on the data port, in the other
       bank, transfer in cycle t. A page invalidation under another ASID,
       which matches the entry on VPN[35:18], is accepted in cycle t + 1
       to t + 4. Up to t + 3 the lookup must walk, the other page's entry,
       allocated after acceptance, must take a merge from a second miss,
       and both new entries must install (``INSTALLS`` rises by two). At
       t + 4 that entry is allocated in the acceptance cycle, so it must be
       poisoned, and the second miss must walk again.
     - ``+test=invalidate``
   * - ``rekey_invalidate``
     - An ASID, a domain and a sweeping page invalidation of domain 0,
       each accepted 40 cycles after the response of the domain's
       ``REKEY`` write, must join the rekey pass and raise ``inv_done``
       within 600 cycles. Pages filled after the rekey must walk again
       where the kind covers them and hit where it does not. Page probes
       of domains 1 to 3 are then accepted in each cycle from the issue of
       a ``REKEY`` write of their domain to its response, so that the
       rekey edge falls before, inside and after the probe's first cycles,
       and each must end within 600 cycles.
     - ``+test=rekey``
   * - ``mask_handover``
     - Way 2 is handed from domain 1 to domain 3. In eight rounds a
       ``WAYMASK`` write removes a way of one domain and starts a mask
       sweep, while a page of the other domain sits in a way that it keeps.
       A page probe of that page is accepted from 3 cycles after the
       write starts to 4 cycles before, and must clear the page. The
       second of two installs of one request, whose first copy is in that
       way, retires from 1 cycle before the write starts to 6 after, and
       must skip its write. Lookups of domain 3 in way 2 of both banks, on
       both ports in every cycle across a write that removes a way of
       domain 0, must all hit.
     - ``+test=rekey``
   * - ``buffer_versions``
     - Two misses in one 2 MB or 1 GB page, one on each port, walk
       separately with retirement held, and the page is remapped between
       the two walker answers, with either answer first. Lookups of two
       other VPNs of the page on both ports then hit both entries, and
       each response must carry one of the two answers whole, with its
       PPN for its own VPN.
     - ``+test=buffer_full``

4 Figures
=========

The workload run prints the figures below, which the locked goals bound.

=========================  ===================================  ==========
Figure                     Measured                             Goal
=========================  ===================================  ==========
``lookups_per_kcycle``     transfers on both ports over 1,200   1980 or
                           cycles of bank-disjoint hits         more
``hit_latency_max``        longest response without a walk,     6 or less
                           over the whole run
``sweep_cycles_max``       ``REKEY`` response to ``STATUS``     600 or
                           showing the sweep done, two rekeys   less
                           under full load
``log_dropped_pct``        ``LOG_DROPPED`` over ``ARRAY_HITS``  none
=========================  ===================================  ==========

5 Mutation check
================

Sign-off draws 30 mutants over all modules and 20 more in control logic,
and the bench must catch 26 and 14 of them. In the function checks of the
sign-off command on commit b875bff, the runs of section 3 catch 27 of 30
(90.0%) and 18 of 20 (90.0%), and they cover 1,158 of 1,158 lines and
399 of 399 branches of the RTL. The directed cases below catch mutants
that change behaviour at the ports in one narrow case.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Mutant
     - Change
     - Caught by
   * - 0
     - bit 55 of domain 2's key stuck at 1
     - ``+test=placement``: the keyed steps find that bit 55 changes which
       pages share a set, and a page expected to walk is answered as a hit
   * - 16
     - one entry never counts as older in one bit of the oldest-entry
       search
     - ``+test=buffer_full``: a younger answered entry gives up its install
       and the oldest one installs
   * - 22
     - the global bit of the compare key of bank 1's ways 2 and 3 stays
       zero in an install read
     - ``+test=placement``: the second install of one global page in
       domain 1 rewrites the equal entry, and ``INSTALLS`` rises by two
   * - 24
     - the data port's miss waits on a wrong entry when both ports miss one
       request in one cycle
     - ``+test=rekey``: the data port's lookup is never answered
   * - 96
     - the data port's waiting answer is hidden by a squash of a younger
       tag when the tags are wrapped
     - ``+test=review``: the answer leaves 40 cycles after its walker
       answer
   * - 99
     - one record of bank 1's replacement log is loaded in every cycle
       except its own
     - ``+test=placement``: a page that was touched last is replaced

Mutants 13, 26, 28, 92 and 103 survive. The table gives the reason that
no port-level test sees them.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Mutant
     - Change
     - Reason
   * - 13
     - one bit of the walk queue's pointer stuck at 0
     - One entry walks later in the round, and the order of walks is free
       with no bound on when a walk is issued.
   * - 26
     - reset value of the invalidation's domain register
     - Every accepted invalidation loads the register before anything reads
       it.
   * - 28
     - bit 3 of the sweep's pair counter inverted
     - Sets are visited in another order, and the order of a pass is
       free. A simulation of the sweep engine alone, with rekeys, mask
       sweeps and invalidations started at random, showed every set read
       and then written once in each compare pass and cleared once in each
       write-only pass, also for sweeps that join a running pass.
   * - 92
     - bank 1's install offer withdrawn when it is not taken at once
     - The offer returns at the bank's next turn, so an install starts a
       cycle or two later, which is seen only in the ready pattern of
       engine waits that the bench cannot predict.
   * - 103
     - one way's read flag stuck at 1 in bank 0
     - After a cycle without a read the macro model's output is random and
       never matches a lookup. A false hit needs a lookup of domain 3 whose
       compare follows the sweep's read of its own page's set in that way,
       which the bench cannot aim at because the sweep's order is free.

6 Limits of the checks
======================

The model cannot see which way or which fill buffer entry served a hit, so
a hit that returns a still allowed version from the wrong place passes. A
late hit whose page had a walk of the same request answered two or more
cycles after its transfer is taken for a fill answer, so the 6-cycle bound
is not checked for it. Ready is checked to be low where the specification
demands it, but high only in idle pairs, at the invalidation port, after
reset and through the number of misses that a full buffer accepts. The counters ``ARRAY_HITS``, ``BUFFER_HITS``, ``INSTALLS``
and ``LOG_DROPPED`` are checked against bounds and against exact
install counts in directed phases, not against an exact hit count. A
write cut by an AXI reset is checked only where its timing decides the
outcome, more than four AXI cycles from the handover. The replacement
check of the placement run assumes that the tree pseudo-LRU state chooses
the less recently used of two sibling ways, which holds for the reset
masks that the run uses. Counters are not run
to their wrap at 2^32, and scan is not exercised here.

The order in which answered entries give up their installs is checked
only with every entry answered long before the credit runs short, not for
an entry that answered in the cycles just before an eviction. The
same-cycle misses of both ports need the ``REKEY`` write to take the same
number of cycles to its edge each time. The ready pattern shows whether
each pair met the edge, and the run fails if three tries miss it. The
shared-walk and install cases of the invalidation run also fail when the
design's timing stops them from reaching their scenario, and
``poison_timing``, ``rekey_invalidate`` and ``mask_handover`` fail when a
request misses its planned cycle. The install's
cancel of a poisoned entry is not seen at the ports, because the page
probe follows any accepted install in the bank's engine and clears the
entry. In the secondary and walker-answer cases around ``inv_done``, the
check for the old PPN compares with the translation from before the
remap, which no walk returned, so only the model's check of every hit
against withdrawn translations covers those cases after ``inv_done``.

7 Four-state check
==================

7.1 Bench
---------

A second, short testbench (``tb/l2tlb_xcheck_tb.sv``, top
``l2tlb_xcheck_tb``) checks that no control output is unknown after reset.
It runs in four states, with every register, latch and macro word unknown
at the start and no zero or random initial value. Every input is known
from time zero, and ``scan_mode`` and ``scan_en`` are held at 0. Both
resets are low from time zero for exactly their minimum lengths
(4 ``clk_core`` and 4 ``clk_axi`` cycles). The run then covers init,
lookups on both ports with walks, fill answers, hits and installs, a
squash, AXI reads and writes with an SLVERR, a rekey and its sweep, and a
page, an ASID and an all invalidation. A core reset alone follows, with a
walk and an AXI read outstanding, and then an AXI reset alone in the
middle of a write, each at the minimum length and each followed by the
same traffic.

``scripts/port_checks.tcl`` takes the ports from the declarations of the
top level and writes the variables, the inputs to drive and the outputs to
check as includes, so a new port is covered without an edit to the bench.
From the release of the power-on resets to the end of the run, every
output is read at each falling edge of ``clk_core`` by the rules below.

=======  ============================================  =========================
Class    Outputs                                       Rule
=======  ============================================  =========================
Control  names of the ``ilk_``, ``dlk_``, ``rob_``,    never X or Z
         ``ptw_``, ``inv_`` and ``axi_`` interfaces
         ending in valid, ready, req, ack or done,
         and ``scan_out`` (14 outputs)
Data     every other output, qualified by the valid    X or Z only while its
         output whose stem is the longest prefix of    valid is low, which is
         its name (``ilk_rsp_ppn`` by                  counted as a note
         ``ilk_rsp_valid``, ``axi_rdata`` by
         ``axi_rvalid``), 19 outputs
=======  ============================================  =========================

In the RTL run every clock gate enable is also read at each rising edge of
its clock. The gate model that ``scripts/clock_gate_model.tcl`` makes from
the Liberty holds its latch on an unknown enable, where the cell passes the
unknown on, so an unknown enable would otherwise go unseen. A wait for a
ready, a response, an invalidation or an AXI transfer that runs past 1,000
cycles fails the run.

7.2 Targets
-----------

The check runs at two levels, and once on a design that must fail, as the
table shows. Each takes a few seconds.

===================  ==========================================  =================
Target               Design                                      Passes when
===================  ==========================================  =================
``x-check``          RTL with the macro models and the clock     no unknown
                     gate model
``x-check-bad``      RTL in which ``scripts/drop_reset.tcl``     the run fails on
                     has removed the reset of ``ptw_req_valid``  ``ptw_req_valid``
``x-check-netlist``  netlist of the last flow stage (or          no unknown
                     ``XCHECK_NETLIST``) with the PDK's cell
                     models, without timing
===================  ==========================================  =================

The PDK has Verilog models of its RVT cells only. The netlist run renames
the LVT and SLVT cells of a copy of the netlist to their RVT twins, which
have the same functions.

7.3 Results
-----------

The runs below were made on the RTL of this revision and on a placed
netlist of an earlier build.

===================  ==========================================================
Target               Result
===================  ==========================================================
``x-check``          pass, 5,230 cycles, 22 responses, 14 walks, 9
                     invalidations
``x-check-bad``      fails as required: ``ptw_req_valid`` and the walk payload
                     unknown from cycle 8 on
``x-check-netlist``  fails: ``scan_out[7:6]`` unknown in every cycle, because
                     chains 6 and 7 end on replacement log ROB tag flops
                     (``u_bank0.u_log.g_record[8].rob[6]`` and
                     ``g_record[14].rob[2]``), which have no reset and are
                     loaded only by a replacement record
===================  ==========================================================

7.4 Limits
----------

The check tells known from unknown only. Levels, handshakes and the
protocol are the main testbench's. Data outputs are not required to be
known while their valid is low. After power-on the response fields of both
lookup ports and the walk request payload stay unknown until they are
first loaded (cycles 8 to 284 of the run), so the low level that section
3.2 of the specification gives for every core output during reset and
init is met by the control outputs only.

An ``if`` or ``case`` on an unknown condition takes one branch in RTL
simulation, so the RTL run can hide an unknown. The netlist run, whose
cell models pass unknowns on, covers this. It runs without timing, so
glitches and unknowns from timing checks are not seen. The resets are
asserted at one phase of the clocks, from one start state, and the cycles
before the power-on resets release are not checked. Scan mode is not
exercised.

8 Scan shift test
=================

8.1 Bench
---------

``make scan-shift`` simulates the layout netlist in shift mode. By default
it takes the final netlist (``build/l2tlb/final/l2tlb.v``) with the chain
order and chain report that the stitch stage writes
(``reports/scan_order.txt``, ``reports/scan_chains.txt``). ``SCAN_NETLIST``,
``SCAN_ORDER`` and ``SCAN_CHAINS`` select any other stage netlist and its
order files. ``scripts/scan_shift_bench.tcl`` reads the three files and
writes the chain table and the design instance that the bench
``tb/scan_shift_tb.sv`` includes.

The bench holds ``scan_mode`` and ``scan_en`` high and both resets
released, and every other input low. ``clk_core`` and ``clk_axi`` run in
phase at the 10 ns shift period of the shift constraints. Each chain gets
its own pseudo-random stream on its ``scan_in`` bit, which changes on the
falling edge, for 64 shifts more than twice the longest chain. The netlist
starts from an unknown state and runs in four states on the kit's cell
models, with the RVT model standing in for each LVT and SLVT cell. Flop
and latch outputs change 10 ps after the clock edge, and clock cells have
no delay, so a flop whose clock arrives some delta cycles late still takes
the old bit. The macros run on ``model/fakeram_256x128.sv`` and
``model/fakeram_256x64.sv``.

8.2 Expected output
-------------------

The chain table is derived from the netlist and the order file as follows.

==================  ==========================================================
Entry               Source
==================  ==========================================================
Chains              chain numbers in the order, which must equal the width of
                    ``scan_in`` and ``scan_out``
Shifts              flops of the chain in the order
Inversion           parity of the flops that drive the chain from ``QN``,
                    which every SDFH flop does
Lockup latches      ``scan_lockup_<chain>_<n>`` latches in the netlist
==================  ==========================================================

After n rising edges, ``scan_out`` of a chain must show the bit that
entered its ``scan_in`` n minus its shift count edges earlier, inverted
when the inversion parity is odd. Every edge from the shift count to the
end is compared in four states, which is at least the longest chain plus
65 bits (1,599 for the chains of section 8.4), so a whole load of every
chain is unloaded. A lockup latch is transparent while its launching
clock is low, so with both clocks in phase it adds no shift. The test
fails on any mismatch or unknown bit.

Before the simulation, the generator also fails when a scan flop of the
netlist is missing from the order or listed twice, when a flop of the order
is not in the netlist, when the flop or latch count of a chain differs from
the chain report, when a chain has not exactly one lockup latch for each
change of domain in the order, or when a lockup latch is not transparent
while its clock is low.

8.3 Faulty netlists
-------------------

``make scan-shift-bad`` runs the same test on four copies of the netlist
that ``scripts/netlist_break_scan.tcl`` makes, each with one fault at the
middle flop of chain 0. Each target passes only when the bench itself
reports failed chains. On the placed netlist of an earlier flow run, the
results were as follows.

==========  ==========================================  =====================
Fault       Change                                      Chains failed
==========  ==========================================  =====================
``swap``    scan inputs exchanged with chain 1          0 and 1
``break``   scan input left open                        0 (unknown from 1534)
``skip``    flop bypassed, chain one short              0
``invert``  inverter added on the scan input            0 (every bit)
==========  ==========================================  =====================

8.4 Results
-----------

The test was run on the placed netlist of that flow run and on the clock
tree and global route netlists written from the same run, with its order
files.

==============  ======  =======  =========================================
Netlist         Chains  Result   Run time
==============  ======  =======  =========================================
``6_dplace.v``  8       pass     6 s, of which about 3 s simulation
``7_cts.v``     8       pass     6 s
``8_groute.v``  8       pass     6 s
==============  ======  =======  =========================================

The faulty copies take 22 s for all four. A run peaks below 1 GB.

The three netlists have the chains below, and every bit matched.

=====  =====  =======  =========  ============
Chain  Flops  Latches  Inversion  Bits checked
=====  =====  =======  =========  ============
0      1,534  1        even       1,599
1      1,533  1        odd        1,600
2      1,534  0        even       1,599
3      1,534  1        even       1,599
4      1,533  1        odd        1,600
5      1,534  1        even       1,599
6      1,533  0        odd        1,600
7      1,534  0        even       1,599
=====  =====  =======  =========  ============

8.5 Limits
----------

The test checks the order, length and polarity of the chains, not their
timing. Setup and hold in shift mode, including the hold margin that the
lockup latches give, are left to the shift mode timing sign-off. A copy
of the placed netlist with the lockup latches of chains 0 and 1 replaced by
buffers passed the simulation, and only the generator's latch count failed
it. ``scan_en`` stays high throughout, so no
capture cycle is run, and the functional inputs of the scan flops, the
switching of ``scan_en`` and the reset bypass of ``scan_mode`` are not
exercised. ``clk_axi`` is not run at half rate. The domain of each flop is
taken from the order file and not traced in the netlist, and the order
files must come from the same flow run as the netlist.

The clock gates run on the kit's own model. With the model that
``scripts/clock_gate_model.tcl`` writes from Liberty, every chain stayed
unknown, because that model keeps its latch unknown while the enable is
unknown, even with the test enable high.
