.. ============================================================================
.. spec.rst
.. Opossum-L2TLB block specification
.. ============================================================================

=============================
Opossum-L2TLB specification
=============================

1 Design
========

Opossum-L2TLB is the second-level TLB of the secure client core. It answers
two lookup ports, one for instruction and one for data L1 TLB misses, from
4,096 entries held in two banks of eight ways. Each way is one 256x128 SRAM
macro, and each bank has one 256x64 macro for replacement state and set
epochs. Misses go to the page walker, and their answers wait in a fully
associative speculative fill buffer until the ROB retires the instruction
that asked. Up to four security domains are isolated by way masks and by a
set index hashed under each domain's 64-bit key. Keys, way masks and rekey
control sit behind an AXI4-Lite slave.

The block is implemented flat, as one level (``l2tlb``), on ASAP7 at
1.15 GHz. The fill buffer size is the parameter ``FILL_ENTRIES`` (range 16
to 56), set to 40 (section 13.2).

2 Ports
=======

All ports except ``axi_*`` are sampled and driven on the rising edge of
``clk_core``. The ``axi_*`` ports belong to ``clk_axi``. Every output is
driven from a register.

2.1 Lookup ports
----------------

The instruction port uses the prefix ``ilk_`` and the data port ``dlk_``.
Both ports have the signals below.

====================  =====  =====  ==========================================
Signal                Dir    Width  Meaning
====================  =====  =====  ==========================================
``*_req_valid``       in     1      request present
``*_req_ready``       out    1      block accepts a request this cycle
``*_req_vpn``         in     36     virtual page number (4 KB pages)
``*_req_asid``        in     16     address space identifier
``*_req_domain``      in     2      security domain
``*_req_rob``         in     9      ROB tag of the instruction
``*_rsp_valid``       out    1      response present (no ready, always taken)
``*_rsp_rob``         out    9      ROB tag of the request answered
``*_rsp_ppn``         out    40     physical page number of the requested VPN
``*_rsp_size``        out    2      page size (0: 4 KB, 1: 2 MB, 2: 1 GB)
``*_rsp_perm``        out    4      permissions {user, execute, write, read}
``*_rsp_attr``        out    8      attributes, bit 0 is the global bit
``*_rsp_fault``       out    1      the walker reported a fault
====================  =====  =====  ==========================================

A request transfers in a cycle in which valid and ready are both high.
Ready never depends on valid in the same cycle. On a fault response, ppn,
size, perm and attr are zero.

2.2 Retire and squash
---------------------

The ROB sits across the core, so these inputs have the longest budget.

======================  =====  =====  ========================================
Signal                  Dir    Width  Meaning
======================  =====  =====  ========================================
``rob_retire_valid``    in     1      retire this tag and every older one
``rob_retire_tag``      in     9
``rob_squash_valid``    in     1      squash this tag and every younger one
``rob_squash_tag``      in     9
======================  =====  =====  ========================================

2.3 Page walker
---------------

The walker answers every request exactly once, in any order and after any
delay of at least one cycle. Its answers have no ready.

======================  =====  =====  ========================================
Signal                  Dir    Width  Meaning
======================  =====  =====  ========================================
``ptw_req_valid``       out    1      walk request
``ptw_req_ready``       in     1      walker accepts
``ptw_req_vpn``         out    36
``ptw_req_asid``        out    16
``ptw_req_domain``      out    2
``ptw_req_id``          out    6      walk id, the fill buffer entry index
``ptw_rsp_valid``       in     1      walk answer
``ptw_rsp_id``          in     6
``ptw_rsp_ppn``         in     40     4 KB frame of ``ptw_req_vpn``
``ptw_rsp_size``        in     2      0: 4 KB, 1: 2 MB, 2: 1 GB (3 never)
``ptw_rsp_perm``        in     4
``ptw_rsp_attr``        in     8      bit 0 is the global bit
``ptw_rsp_fault``       in     1
``ptw_flush_req``       out    1      flush of earlier walks requested
``ptw_flush_ack``       in     1      no answer to an earlier walk can arrive
======================  =====  =====  ========================================

The walker does not share ``rst_core_n``. The block raises ``ptw_flush_req`` from the start of a
core reset and keeps it high until it samples ``ptw_flush_ack`` high after
the reset, so the flush can end during init. It issues no walk and ignores every walk answer
while ``ptw_flush_req`` is high, and lowers it in the cycle after the
acknowledge. An acknowledge outside a flush is ignored.

2.4 Invalidation
----------------

======================  =====  =====  ========================================
Signal                  Dir    Width  Meaning
======================  =====  =====  ========================================
``inv_req_valid``       in     1
``inv_req_ready``       out    1      low from acceptance until after inv_done
``inv_req_kind``        in     2      0: page, 1: ASID, 2: domain, 3: all
``inv_req_vpn``         in     36     page kind only
``inv_req_asid``        in     16     page and ASID kinds
``inv_req_domain``      in     2      page, ASID and domain kinds
``inv_done``            out    1      one-cycle pulse, invalidation complete
======================  =====  =====  ========================================

2.5 Configuration, clocks, resets and scan
------------------------------------------

The AXI4-Lite slave has a 12-bit address and 32-bit data: ``axi_awvalid``,
``axi_awready``, ``axi_awaddr[11:0]``, ``axi_awprot[2:0]``, ``axi_wvalid``,
``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bvalid``,
``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``,
``axi_araddr[11:0]``, ``axi_arprot[2:0]``, ``axi_rvalid``, ``axi_rready``,
``axi_rdata[31:0]``, ``axi_rresp[1:0]``. The prot inputs are ignored.

==================  =====  =====  ============================================
Signal              Dir    Width  Meaning
==================  =====  =====  ============================================
``clk_core``        in     1      core clock, 869.565 ps
``clk_axi``         in     1      AXI clock, 1739.13 ps, rising with every
                                  other rising edge of ``clk_core``
``rst_core_n``      in     1      core domain reset, active low
``rst_axi_n``       in     1      AXI domain reset, active low
``scan_mode``       in     1      scan test mode
``scan_en``         in     1      scan shift enable
``scan_in``         in     8      chain inputs
``scan_out``        out    8      chain outputs (tied low in the RTL)
==================  =====  =====  ============================================

3 Clocks and resets
===================

3.1 Clocks
----------

``clk_axi`` is produced outside the block from the same source as
``clk_core`` at half its rate, and its rising edges coincide with every
other rising edge of ``clk_core``. The two domains are related, so paths
between them are timed as ordinary synchronous paths and no synchronizer
stands between them. A value that crosses from ``clk_axi`` to ``clk_core``
is held for two core cycles, and the core side acts on it once.

3.2 Resets
----------

Both resets are active low and asynchronous at the pins. Each passes a
two-stage synchronizer in its own domain on both its edges, so the internal
reset asserts and releases on a clock edge and every flop of the domain
takes it in the same cycle. Every flop is reset synchronously, because the
kit's scan flops have no asynchronous reset. In scan mode the synchronizer
output follows the pin, so the resets are controllable.

The minimum reset lengths below cover the synchronizer and one cycle of
internal reset.

===============  ==========================  =================================
Reset            Minimum low time            Internal reset follows the pin
===============  ==========================  =================================
``rst_core_n``   4 ``clk_core`` cycles       2 to 3 ``clk_core`` cycles later
``rst_axi_n``    4 ``clk_axi`` cycles        2 to 3 ``clk_axi`` cycles later
===============  ==========================  =================================

A core reset alone clears the configuration registers to their reset
values, the fill buffer, the replacement log, the engines, the lookup
pipeline and the counters. It then runs the init sequence, which writes
every set of every macro to zero in 256 cycles, both banks in parallel,
while the walker flush of section 2.3 runs. The lookup and invalidation ports
are not ready from the start of the internal reset until init ends. While
the core domain is in reset or init, the AXI slave holds ``axi_awready``
and ``axi_arready`` low, and a transfer that it had accepted before ends
with SLVERR (a write may or may not have been applied before the reset,
which clears the registers in either case). A response that was already
presented when the core reset began keeps its value until it is taken.
Core-domain valid, ready, request and done outputs other than
``ptw_flush_req`` are low during reset and init. The payload outputs of the
lookup responses and of the walk request have no reset and may be unknown
until first loaded, while their valid is low.

An AXI reset alone clears the slave's handshake state and keeps the
configuration. During it every AXI output is low. A write whose address
and data had both been handed to the core domain before the internal AXI
reset asserts is applied whole. Any other write is not applied.

Both resets together have both effects. The ROB, the L1 TLBs and the
invalidation requester share ``rst_core_n``.

4 Lookup pipeline
=================

4.1 Stages
----------

A lookup passes five stages after the cycle in which it transfers. The
bank bit is computed between the input pins and the port register, so the
port register holds each request with its bank.

=====  =======================================================================
Stage  Work
=====  =======================================================================
L0     port register with bank bit, key and epoch; bank arbitration; hash
       round one; fill buffer credit
L1     hash round two; set address, way enables and lookup key driven along
       the bank; the macros sample the address at the end of L1
L2     macro read; each way compares its own tag and registers hit and data
L3     hit data OR-reduced along the bank; fill buffer searched by both
       ports; merge; a miss allocates its entry in this cycle; an array hit
       logs its replacement update
L4     response register, which drives the ``*_rsp_*`` pins
=====  =======================================================================

A request that transfers in cycle 0 loads the port register at the end of
cycle 0. The macros sample its set address two cycles later, at the end of
cycle 2. A hit, in the array or in the fill buffer, is driven on the
response pins in cycle 5. The hit latency is counted from the request's
transfer cycle to its response cycle, and is at most 6.

4.2 Bank arbitration and ready
------------------------------

Each bank serves one lookup a cycle, so the peak is two lookups a cycle
when the ports select different banks. When both port registers hold new
requests for the same bank, the instruction port wins if the data port won
the last such conflict, and the data port otherwise. The loser holds in its
port register for one cycle and wins the next cycle against any other
request. No accepted request waits more than one cycle, so the worst hit
latency is six cycles.

Ready is registered. It is low in a cycle when any of the following holds:

- the port register will still be occupied (its request lost arbitration).
  The prediction leaves out the squash of the transfer cycle, because the
  squash inputs arrive late (section 13.4), so ready may also be low for a
  loss that such a squash removes,
- fewer than three fill buffer entries are free of reservation,
- a fill response waits on the port and the port opens a response slot,
- an install, a probe or an engine access waits for a bank slot (both
  ports drop ready until no request for that bank remains in the port
  registers, and then the engine takes the slot),
- ``ptw_rsp_valid`` was high in the previous cycle, whatever port the
  answer serves, and also when the answer is ignored or its entry is
  squashed (both ports),
- the core domain is in reset or init.

Installs, probes and sweeps never delay an accepted request, and each
waits at most three cycles for its slot.

5 Entries and hashing
=====================

5.1 Entry word
--------------

Every way macro word holds one entry. Bits not listed are written zero.

===========  ==========  =====================================================
Bits         Field       Meaning
===========  ==========  =====================================================
0            valid
36:1         vpn         VPN that missed
52:37        asid
53           global      copy of attr bit 0
55:54        domain
57:56        epoch       domain epoch at install
59:58        size        page size as returned by the walker
99:60        ppn         4 KB frame of vpn
103:100      perm
111:104      attr
127:112      spare       zero
===========  ==========  =====================================================

5.2 Metadata word
-----------------

The metadata macro of each bank holds one word for each set. For domain
``d`` (0 to 3), bits ``9d+6:9d`` hold the 7-bit tree pseudo-LRU state and
bits ``9d+8:9d+7`` the set epoch. Bits 63:36 are zero.

5.3 Bank bit and set hash
-------------------------

Let ``V`` be the 36-bit VPN and ``K`` the 64-bit key of the request's
domain. The bank bit is a keyed parity:

``bank = V[0] xor (xor of all bits of V & K[35:0])``

The set index is a keyed hash in two rounds. Each round has one nonlinear
step ``chi``, which maps a 36-bit word ``X`` to

``chi(X)[i] = X[i] xor (not X[(i+1) mod 36] and X[(i+2) mod 36])`` for
i = 0 to 35.

Round one, in stage L0, is ``M = chi(V xor K[35:0])``. Round two, in stage
L1, is ``N = chi(M xor K[63:28])``, and the set index folds ``N``:

``set[j] = N[j] xor N[j+8] xor N[j+16] xor N[j+24]`` for j = 0 to 3,

``set[j] = N[j] xor N[j+8] xor N[j+16] xor N[j+24] xor N[j+28]`` for
j = 4 to 7.

Bits 35:32 of ``N`` fold onto set bits 7:4. The wrap-around of ``chi``
ties ``N[35:34]`` to bits 1:0, so on set bits 3:0 low VPN bits would cancel,
and with zero keys VPNs 0, 2, 4, 8 and 10 would share one set.

With every key at its reset value of zero, consecutive VPNs alternate
banks. The set index hashes the VPN alone, so a global entry is found from
every ASID.

The collision figures of section 5.3.2 compare this hash with the set hash
of release 1.1. That hash has the same bank bit and round one, and folds
``B = M xor K[63:28]`` without the second ``chi`` step:

``set[j] = B[j] xor B[j+8] xor B[j+16] xor B[j+24] xor B[j+32]`` for
j = 0 to 7, where ``B[j+32]`` counts only for j below 4.

Its round two is linear, so key bits 63:36 enter only as a constant XORed
into the set index. They move every page of a domain by the same XOR and
never change which pages collide.

5.3.1 Users of the hash
~~~~~~~~~~~~~~~~~~~~~~~

The functions are computed at the places below, each from the key bits
that its own stage holds.

=====================  =====  ====================  ==========================
Place                  Stage  Computes              Key bits held
=====================  =====  ====================  ==========================
Lookup port            L0 in  bank bit              35:0 of every domain
Arbiter                L0     round one             63:0 of the request
Bank                   L1     round two, fold       63:28, registered at L0
Sweep engine probe     own    bank bit (own copy    63:0 of every domain
                              of the parity),
                              round one, round two
Reference model        none   bank bit, set index   63:0
=====================  =====  ====================  ==========================

The lookup and the probe call the same two round functions, so a page
invalidation probes the set in which a lookup of that page reads. The
probe forms the bank parity from four registered 9-bit parts, which give
the same bit as the lookup port's parity.

5.3.2 Why every key bit counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two pages collide under a key when they have the same bank bit and the
same set index. Take two keys ``K`` and ``K'`` of one domain that agree in
bits 35:0 and let ``D = (K xor K')[63:28]``, which is zero in bits 7:0 and
not zero elsewhere. Both keys give every page the same bank bit and the
same ``M``. With ``B = M xor K[63:28]``,

``chi(B xor D) xor chi(B) = D xor L(B) xor c``, with
``L(X)[i] = D[i+2] and X[i+1] xor D[i+1] and X[i+2]`` (indices mod 36),

where ``c`` depends on ``D`` only. ``L`` is linear in ``X``. Two pages
with words ``B1`` and ``B2`` that collide under ``K`` therefore still
collide under ``K'`` exactly when ``fold(L(B1 xor B2)) = 0``.

If ``D[p]`` is 1, then ``L`` maps the unit word at bit ``p-1`` to bit
``p-2``, plus bit ``p-3`` when ``D[p-2]`` is 1. The fold sends any two
adjacent bits to different set bits (bit 31 to set bit 7, bit 32 to set
bit 4), so ``fold(L(.))`` is not zero, and some pairs that collide under
``K`` are split under ``K'``. The collision groups differ for every
nonzero ``D``. Most random ``D`` give ``fold(L(.))`` rank 8, so about 1 in
256 colliding pairs still collide, and a few give rank 7 or 6. A single
flipped bit gives rank 2, so about a quarter of them still collide. Key bits 35:0
enter round one ahead of both nonlinear steps and the bank bit.

The script ``scripts/collision_figures.sv`` (``make collision``) measures
the figures below on the reference model's own functions with a fixed
seed. ``make collision-bad`` restores the hash of release 1.1 in a copy of
the model, by taking back the model's part of ``eco/hash.patch``, and
passes only when that copy fails the bars. The figures are those of run c2
(runs/eco_hash/collision.rst).

=======================================================  ========  ==========  ========
Figure                                                   Bar       Design      1.1 hash
=======================================================  ========  ==========  ========
Key pairs differing in bits 63:36 only (100 pairs,       <= 5%     0.46%       100%
1,000,326 colliding pairs), share still colliding
The same, worst key pair                                 <= 5%     1.72%       100%
Single flipped key bit (20 keys, 200,063 colliding       <= 50%    25.23%      100%
pairs a bit), worst bit                                            (bit 39)    (36)
Single flipped bit, bits 63:36                                     24.8-25.2%  100%
Single flipped bit, bits 35:28                                     2.1-4.8%
Single flipped bit, bits 27:0                                      7.7-10.0%
=======================================================  ========  ==========  ========

Chance is 1 in 256 (0.39%), because an upper-bit rekey leaves the bank bit
as it was (section 15.1).

The script also reports, without a bar, the pages of a contiguous window
beyond the two ways that the reset masks give a domain in a bank and set.

=================================================  ========  ========
Window                                             Design    1.1 hash
=================================================  ========  ========
64 pages from VPN 0x400, zero keys                 0         0
512 pages from VPN 0x400, zero keys                31        4
64 pages, 200 random keys and bases, mean (worst)  0.01 (1)  0.18 (2)
512 pages, 200 random keys and bases, mean         23.3      28.3
=================================================  ========  ========

6 Translation
=============

The array holds 4 KB entries. A 2 MB or 1 GB page is installed as the 4 KB
entry of the VPN that missed, with its size kept, and sets the domain's
large-page flag. The fill buffer keeps the walker's answer as returned and
matches any VPN inside the page.

An array entry hits a lookup when it is valid, its VPN equals the lookup's
VPN, its domain equals the lookup's domain, its ASID equals the lookup's or
it is global, and its epoch is the domain's current epoch. A fill buffer
entry hits a lookup when it is filled and neither poisoned, faulted nor
squashed (a squash reaches the entries a cycle late, section 7.2), its
domain matches, its ASID matches or its attr bit 0 is set, and its VPN
matches under its size (all 36 bits for 4 KB, bits 35:9 for 2 MB, bits 35:18
for 1 GB). When several entries hit, the one with the lowest index gives the
whole translation, because two walks of one page can return different
answers when the page table changes between them. An array hit takes
precedence over the fill buffer.

The response PPN is always the 4 KB frame of the requested VPN. For a
large page, its low 9 (2 MB) or 18 (1 GB) bits come from the requested VPN
and the rest from the stored PPN.

``WAYMASK[d]`` names the ways that domain d reads and replaces in both
banks. Only those macros are enabled for its lookups. The victim is the
lowest invalid or stale way in the mask, else the domain's pseudo-LRU
choice in that set. A set epoch that differs from the domain's epoch marks
the domain's pseudo-LRU state in that set as zero. Which way is replaced is
not visible at the ports except through the hit rate.

7 Speculation
=============

7.1 Fill buffer
---------------

The fill buffer holds ``FILL_ENTRIES`` entries and is searched by both
ports in L3 every cycle. An entry holds the request (VPN, ASID, domain),
its epoch, bank and set, ROB tag and port, the walker's answer, and a state
(walking, waiting on a primary, filled, faulted) with retired, squashed,
answered and poisoned flags. The walk id is the entry index.

- Credit. Each lookup reserves an entry when it transfers, and a hit
  returns the reservation in L3. A miss allocates its reserved entry in L3.
- Merge. A miss whose request (VPN, ASID, domain) equals that of a walking,
  unpoisoned entry takes its own entry, waits on that primary and is filled
  with its answer. A miss that matches only poisoned entries walks again.
  Misses of both ports in one cycle are compared, and the data port's miss
  merges onto the instruction port's. A walker answer in that cycle is
  forwarded to the entries it allocates.
- Answer. A filled or faulted entry answers on its own port in a free
  response slot. The first answer waiting on a port leaves within eight
  cycles of its walker answer, and further ones at least one every eight
  cycles.
- Freeing. A faulted entry is freed once it has answered. A filled entry is
  freed when it has installed or cannot install. A filled entry of a domain
  whose mask is empty is freed once it has answered, so a second lookup of
  its request walks again. While a port holds ready low for credit, the
  oldest entry that has answered and waits only to install gives up its
  install and is freed, at most one every three cycles. Retired entries go
  first. An entry never gives up its slot before it has answered.

7.2 Retire and squash
---------------------

The age of a tag is ``(tag - last_retired - 1) mod 512``, where
``last_retired`` is the last retired tag (511 after a core reset). At most
512 instructions are in flight. A retire of tag ``r`` marks every entry and
log record whose tag's age is at most that of ``r`` as retired, and sets
``last_retired`` to ``r``. A squash of tag ``s`` drops every lookup in L0
to L4, entry and log record whose tag's age is at least that of ``s``. When
both are valid in one cycle, the retire is applied first. A squash never
drops a retired entry or log record. The core retires a tag only after each
lookup carrying it or an older tag has been answered, never squashes a
retired tag, and may reuse a squashed tag at once.

A squash in cycle c removes every younger lookup whose response would
leave after cycle c, and a response driven in cycle c itself is still
sent. A lookup that transfers in cycle c is removed too, and a lookup
held in its port register in cycle c leaves the register at the end of
that cycle. The retire and
squash inputs are also registered, and entries and log records follow one
cycle later, so in the cycle after a squash a lookup in L3 may still hit a
filled entry that it covers, and a miss squashed in its L3 cycle still
walks.

A lookup squashed before its L3 cycle allocates nothing, logs nothing and is
not answered. A miss squashed in its L3 cycle allocates its entry squashed.
A squashed entry sends no answer. Every new primary walks exactly once, even
if it is squashed or poisoned before its request leaves, and a walk request
holds its payload until the walker accepts it. A squashed walking entry is
freed when its walk returns, and the answer still fills the entries that
merged onto it.

7.3 Install
-----------

A retired, filled entry installs into its bank and set. The install reads
the masked ways of the set and the metadata word, skips the write if an
equal valid entry is present, chooses the victim and writes the way and the
metadata, in two bank slots. Faulted, squashed, poisoned and stale-epoch
entries never install, and an install drops its write if the entry has
become poisoned or stale by its write slot. Installs of a domain wait while
any sweep covers its ways. An install in flight when such a sweep starts
drops its write, even for an entry that the sweep does not match, and its
entry is freed. An install is dropped if the domain's mask is empty. Each
bank has at most one install and one metadata read-modify-write in flight.

An entry remains searchable in the fill buffer until every lookup that read
the array before its write has passed L3.

7.4 Replacement log
-------------------

Each bank has its own log of 16 records, in which array hits record set,
way, domain and ROB tag. Retired records of one set and domain coalesce, and
one metadata read-modify-write commits them in order. An install's metadata
write is the bank's one read-modify-write in flight, so a commit never
overlaps an install. A squash drops the younger records. A full log drops a
new record and counts it in ``LOG_DROPPED``. The log does not compare a new
record with those it holds, so a dropped record is a lost update, even where
it repeats one that waits in the log. Records coalesce only when a commit
takes every retired record of the head's set and domain. Replacement is a
hint, so a dropped record costs hit rate only (section 15.2).

8 Rekey, sweep and invalidation
===============================

8.1 Rekey
---------

Software writes ``KEY_NEXT[d]`` and then sets bit d of ``REKEY``. The block
then switches ``KEY[d]`` to ``KEY_NEXT[d]``, increments ``EPOCH[d]``
(mod 4), poisons every fill buffer entry of d and starts d's sweep, all at
one clock edge. The write ends with SLVERR and nothing changes while a rekey
sweep of d runs or is pending, or while an ASID, domain, all or sweeping
page invalidation covers d. A mask sweep refuses none. A write that names
several domains is refused whole if any of them is refused, and a write that
names none changes nothing and ends with OKAY. A request takes the key and
epoch of domain d in the cycle in which it enters the port register. A
request whose epoch is no longer current when it reaches L3 does not hit the
array, and it allocates its entry poisoned, so the entry answers its own
lookup and never hits, merges or installs.

8.2 Sweep
---------

The sweep engine visits every set of both banks in parallel. For each set
it reads the ways of the domain's mask and writes zero to those that hold
the domain under a stale epoch, in two cycles a set. A pass of 256 sets
takes 512 cycles, and the sweep ends within 600 cycles of the rekey. The
engine has its own set address bus in each bank and owns the swept ways
while it runs, so the other domains' ways keep serving lookups at full
rate. The domain's own lookups skip the array during its sweep, and its
installs wait until the sweep ends. A domain rekeyed during another's
sweep, and an invalidation sweep of any domain, join the running pass at
its current set and leave after a full circle.

8.3 Invalidation
----------------

One invalidation runs at a time. Every kind poisons the matching fill
buffer entries in the acceptance cycle, including entries allocated or
filled in that cycle. A walker answer in the acceptance cycle counts as
given before it. Searches and merges see the poison from the next cycle
on. A poisoned entry neither hits, nor accepts a merge, nor installs, and
a walk in flight answers its own requester only.

=========  ===========================================  ======================
Kind       Array                                        Fill buffer poisoned
=========  ===========================================  ======================
page       probe the set of the VPN, hashed under the   entries of the domain
           domain's key, and clear entries of the       with equal VPN[35:18],
           domain with that VPN and the ASID or global  any ASID or state
           (a sweep of the domain's ways comparing
           under the stored size while the large-page
           flag is set)
ASID       sweep of the domain's ways, clearing         entries of the domain
           entries with the ASID that are not global    with the ASID
domain     write-only sweep of the domain's ways        entries of the domain
all        write-only sweep of every way                every entry
=========  ===========================================  ======================

A large-page install sets the domain's large-page flag. Only the end of a
domain or all sweep clears it. An ASID sweep leaves it set.

``inv_done`` rises once no matching entry remains in the array or the fill
buffer, every lookup that read a cleared entry has left L4, and every
poisoned entry that was walking or held an unsent answer has had its answer
and sent its response or been dropped. The matching fill buffer entries are
those poisoned at acceptance. An entry allocated after the acceptance cycle
is not poisoned by the invalidation and does not delay ``inv_done``, unless
a later rekey poisons it. After ``inv_done``, no response carries a
translation that the invalidation covered, unless the walker returned it
after the invalidation was accepted.

8.4 Way masks
-------------

The four masks must be disjoint. A ``WAYMASK`` write ends with SLVERR and
changes nothing if the new masks overlap, if it adds to one domain a way
that another domain's mask holds before the write, or while any sweep is
pending or runs.
Ways that a write removes from a domain are swept write-only before any
mask may take them again. A rekey sweep therefore touches only the domain's
current ways. From its start cycle the mask sweep owns exactly the ways
that the write removed, and the ways that each domain keeps or has taken go
on serving lookups, installs and probes. The mask sweep takes 256 cycles,
and up to 600 while a rekey or invalidation sweep shares the pass, because
such a pass takes two cycles a set.

9 Configuration registers
=========================

The registers live in the core domain. Addresses are byte offsets, and
every register is 32 bits. Address bits 1:0 are ignored. An access to an
unmapped address or a write to
a read-only register ends with SLVERR, and such a read returns zero. Byte
strobes select the bytes written.

========  ===============  ====  ========  ===================================
Offset    Name             Acc   Reset     Content
========  ===============  ====  ========  ===================================
0x000     STATUS           RO    0         bit 0 init done, bit 1 set while
                                           any rekey, mask or invalidation
                                           sweep is pending or running, not
                                           for a page probe, bits 5:2 rekey
                                           sweep busy by domain, bit 6 mask
                                           sweep busy, bit 7 invalidation
                                           busy, bit 8 walker flush pending
0x004     REKEY            RW    0         write 1 to bit d (3:0) to rekey
                                           domain d; reads rekey sweep busy
0x008     WAYMASK          RW    C0300C03  bits 8d+7:8d are domain d's mask
0x00C     EPOCH            RO    0         bits 2d+1:2d are domain d's epoch
0x010     KEY_NEXT0_LO     WO    0         domain 0 next key bits 31:0
0x014     KEY_NEXT0_HI     WO    0         domain 0 next key bits 63:32
0x018     KEY_NEXT1_LO     WO    0
0x01C     KEY_NEXT1_HI     WO    0
0x020     KEY_NEXT2_LO     WO    0
0x024     KEY_NEXT2_HI     WO    0
0x028     KEY_NEXT3_LO     WO    0
0x02C     KEY_NEXT3_HI     WO    0
0x040     LOOKUPS          RO    0         accepted lookups, both ports
0x044     ARRAY_HITS       RO    0
0x048     BUFFER_HITS      RO    0
0x04C     WALKS            RO    0         walk requests issued
0x050     LOG_DROPPED      RO    0         replacement records dropped
0x054     INSTALLS         RO    0         entries written into the array
========  ===============  ====  ========  ===================================

Write-only registers read as zero with OKAY. Counters wrap at 2^32. The
keys themselves (``KEY[d]``) cannot be read. The slave handles one read
and one write at a time, and a write is applied once both its address and
its data have arrived, in one core cycle.

10 Scan and clock gating
========================

Scan is full, in eight balanced chains. Flops are swapped to scan flops
after the floorplan and stitched by location after global placement. A
chain passes between the clock domains only through a lockup latch and
never ends on a synchronizer's first stage. ``scan_en`` opens every clock
gate, and ``scan_mode`` bypasses the reset synchronizers. In functional
mode both are low.

Clock gates (``l2tlb_clock_gate``) gate every register group with its own
enable: fill buffer entries, key and mask registers, log records, way hit
registers and pipeline stages. SRAMs sit behind ``l2tlb_sram_256x128`` and
``l2tlb_sram_256x64``, and reset synchronizers behind ``l2tlb_sync_reset``.

11 Floorplan
============

11.1 Outline
------------

The outline follows from a starting utilization of 62%, taken as the
standard cells after synthesis and scan plus the macros, over the core
area. Padding is not counted in it. The standard cell area is an estimate
until the first synthesis, and the outline is fixed at RTL freeze. The
derivation is given below.

=================================  ==============  ===========================
Quantity                           Value           Basis
=================================  ==============  ===========================
256x128 macro                      1,404.48 um2    16.72 x 84.00 um, LEF
256x64 macro                       702.24 um2      16.72 x 42.00 um, LEF
Macro area                         23,876 um2      16 + 2 macros
Scan flops                         12,000          estimate
Scan flop area                     4,370 um2       0.3645 um2 each (25 sites)
Other cells                        73,000          estimate
Other cell area                    8,100 um2       0.111 um2 each, estimate
Standard cell area                 12,500 um2      about 85,000 instances
Core area needed                   58,670 um2      (23,876 + 12,500) / 0.62
Core height                        120.96 um       448 rows of 0.27 um
Core width                         483.84 um       8,960 sites of 0.054 um
Core area                          58,525 um2      4.00 to 1
Utilization                        62.2%           estimate
=================================  ==============  ===========================

The RTL froze at commit dfb5d8f, and the outline is fixed from that
commit's netlist. The floorplan stage counts 9,512.5 um2 of standard cells
with every flop at the size of its scan twin, which with the macros gives
the outline below at a starting utilization of 62.0%. The die keeps a
margin of 1.35 um (five rows) around the core, and the macros stand 42 nm
above the core's south edge so that their pins lie on the M4 tracks.

=================================  ==============  ===========================
Frozen outline                     Value           Basis
=================================  ==============  ===========================
Standard cell area                 9,512.5 um2     netlist of dfb5d8f, scan size
Core                               468.18 x        426 rows, 8,670 sites
                                   115.02 um
Core area                          53,850 um2      62.0% utilization
Die                                470.88 x        core and 1.35 um margins,
                                   117.72 um       4.0 to 1
Die area                           55,432 um2
=================================  ==============  ===========================

From the freeze on, an RTL change needs a reason from a report, a review or
a failing test.

The floorplan stage sets the frozen outline. Release 1.4's netlist counts
9,405.2 um2 of cells at scan size, which fills 61.8% of the frozen core.

The pins sit on the die edge and the macros stand flush with the south
core edge. Coordinates below are in um from
the die origin at the south-west corner.

11.2 Regions
------------

The block holds four regions from west to east. Each bank has four facing
pairs of way macros and its metadata macro at the inner end, all flush with
the south edge.

=====================  ================  =======  ============================
Region                 x (um)            Width    Content
=====================  ================  =======  ============================
Configuration column   0 to 12.00        12.00    AXI slave and registers,
                                                  reset synchronizers, scan
                                                  and clock entry
Bank 0                 12.00 to 202.48   190.48   four way pairs, metadata
                                                  macro at the east end
Center                 202.48 to 293.36  90.88    lookup ports, hashes, fill
                                                  buffer, responses, walker
                                                  and invalidation logic
Bank 1                 293.36 to 483.84  190.48   mirror of bank 0
=====================  ================  =======  ============================

A pair places a way macro in MY on the west and one in R0 on the east, so
that both face their pins across a channel. Pairs stand back to back with
no gap, because no pins lie on those edges and no row fits between them.
The bank width is 4 x (16.72 + 10.00 + 16.72) + 16.72 = 190.48 um. The
metadata macro faces the center (MY in bank 0, R0 in bank 1).

==========================  ================  ================================
Area                        Size (um)         Content
==========================  ================  ================================
Channel (8)                 10.00 x 84.00     compare logic, hit registers
                                              and hold buffers of two ways
North strip (2)             173.76 x 36.96    bank buses, bus drivers and
                                              repeaters
Inner end (2)               16.72 x 78.96     bank arbiter, install and
                                              metadata engine, log, sweep
                                              logic
==========================  ================  ================================

The north strip is 120.96 - 84.00 = 36.96 um high. The inner end stands
above the metadata macro (42.00 um high) and joins the north strip.

11.3 Center check
-----------------

The center is the densest region. The estimate below is checked against
the first synthesis before the outline is frozen.

====================================  ============  ==========================
Content                               Area (um2)    Basis
====================================  ============  ==========================
Fill buffer flops, padded             2,680         6,816 scan flops (48 x 142
                                                    bits), 27 sites each
Fill buffer logic, padded             3,590         31,000 cells, 0.100 um2,
                                                    15% padding, estimate
Fill buffer at 70% local density      8,960
Ports, hashes and responses at 70%    1,130         6,000 cells, estimate
Walker and invalidation ports at 70%  210           1,000 cells, estimate
Total                                 10,300
Center                                10,993        90.88 x 120.96
====================================  ============  ==========================

The estimate fills 94% of the center, so the check is expected to bind. If
the first synthesis shows that the center's content needs more than its
area, the channels narrow to 8.00 um. Each bank is then 182.48 um wide and
the center 106.88 um (12,928 um2, 80% of it used). A channel holds about
210 um2 of padded cells, which is 25% of a 10.00 um channel and 31% of an
8.00 um one, and the vertical bus drops then use more
of the M5 and M7 tracks over the macros (section 11.6).

11.4 Pins
---------

Pins sit on M4 on the west edge and on M5 on the north and south edges, so
no pin lies on M6 or M7. They are spaced at four tracks (0.192 um). North
and south pins stand over the center, because the macros reach the south
edge and the L0 and L4 registers face the north pins.

=========  =================================================  ======  ========
Edge       Ports                                              Pins    Span
=========  =================================================  ======  ========
North      ``ilk_`` (130), ``dlk_`` (130), ``rob_`` (20)      280     53.8 um
South      ``ptw_`` (126), ``inv_`` (59)                      185     35.5 um
West       ``axi_`` (112), clocks, resets and scan (22)       134     25.7 um
=========  =================================================  ======  ========

Both clocks enter at mid-height on the west edge (y = 60.48 um).

11.5 Reserved tracks
--------------------

One track in four on M6 and on M7 is reserved for the core's routing over
the block. Tracks are numbered from the die origin on each layer's grid.
Track k of M6 (horizontal) lies at y = 0.016 + 0.064 k um, and track k of
M7 (vertical) at x = 0.016 + 0.064 k um. A track is reserved when k mod 4
is 3, that is at 0.208 + 0.256 n um.

==========  ==========  ========  ========  ========
Layer       Direction   Tracks    Reserved  Usable
==========  ==========  ========  ========  ========
M6          horizontal  1,890     472       1,418
M7          vertical    7,560     1,890     5,670
==========  ==========  ========  ========  ========

No metal of the block lies on a reserved track, supplies included. The
reserved tracks are routing obstructions in the block's database, and via
stack pads on M6 and M7 stand on other tracks.

11.6 Bus tracks
---------------

Each bank carries about 294 bus wires between the center and its ways. The
count is an estimate from the signal list below.

==========================  =====  ==========================================
Bus                         Wires  Content
==========================  =====  ==========================================
Set address                 8      lookup, install and probe slots
Sweep address and control   14     the engine's own set bus
Way controls                16     chip and write enables
Lookup key                  56     VPN, ASID, domain, epoch
Write data                  128
Return data                 56     hit and the OR-reduced translation
Way status                  16     valid and stale flags for installs
Total                       294
==========================  =====  ==========================================

The buses run east and west on M4 in the north strip and on M6 over the
macros, where M5 to M7 are free. They drop to each channel on M5 and M7
over the pair. The table gives the capacity with the reserved tracks taken
out.

================================  ========  ========  ========  =====  =======
Resource                          Tracks    Reserved  Usable    Wires  Use
================================  ========  ========  ========  =====  =======
M4, north strip (36.96 um)        770       0         770       294    38%
M6, north strip                   577       144       433       0      spare
M6, over the macros (84.00 um)    1,312     328       984       294    30%
M5 and M7, over one pair          1,583     170       1,413     260    18%
================================  ========  ========  ========  =====  =======

A pair and its channel are 43.44 um wide, which gives 905 M5 tracks and
678 M7 tracks. The power via stacks over the macros take an estimated 3%
of the M6 tracks there (section 12.2), which the table leaves out.

11.7 Macro supply
-----------------

The macros' VDD and VSS pins are M4 stripes across their width, every
0.768 um. M8 straps run east and west over each macro, each laid over one
of the macro's M4 stripes of its net, and via stacks join the two along
the overlap. No strap lies on M2 to M7. With a strap of each net every
5.376 um (seven stripes) and stacks about every 2 um, a 256x128 macro has
about 15 straps and 120 stacks on each net.

12 Clock and power
==================

12.1 Clock tree
---------------

``clk_core`` enters at mid-height on the west edge. The trunk rises in the
configuration column to the north strip and runs east on M6 to the center,
with its buffers in the strip, because no cell can stand over the macros.
From the center a balanced tree on M6 and M7 reaches the final buffer
level in each north strip and channel. Final buffer nets use M2 to M5.
Macro clock pins join the register tree. ``clk_axi`` is balanced to the
same insertion.

The targets are below. Insertion and skew are measured by the project's
clock script over every sink, macro clock pins included.

=========================  ===========================================
Target                     Value
=========================  ===========================================
Insertion delay            380 ps mean at SS, within 20 ps
Skew                       60 ps over every sink
Trunk and tree layers      M6 and M7 only, above the final level
Trunk wire                 least width; twice the spacing in global routing
=========================  ===========================================

The reach from the west edge to bank 1's outer channel is about 500 um. An
LVT line over it takes 355 to 405 ps before derate, which exceeds the
insertion target before the final level is counted. SLVT buffers on M6
and M7 take about 0.33 ps/um, or about 165 ps for the reach. The final
level and its nets add about 100 ps, and the rest up to 380 ps is padded
at the root. All three figures are estimates.

A trunk net is every clock net above the final buffer level, so the nets
into the clock gates are trunks too. Trunk wires keep the least width of
M6 and M7, because the width tables of both layers step from 32 nm
straight to 160 nm. Global routing keeps twice the spacing beside them, so
that signal wires leave them room. Detailed routing takes the least
spacing, because with twice the spacing the trunks could not pass the
supply stacks' pads on their tracks and stepped round them on M5 and M4.
Like every signal wire, a trunk keeps the layer's spacing from the reserved
tracks, which the rule report checks.

The tree builder balances gated branches coarsely. The flow's last stage
(``make eco``) repairs the routed and extracted database. In it, every leaf
buffer or clock gate whose earliest register comes more than 29 ps before
the mean arrival gets one buffer at its clock input, in two passes around
the stage's first repair round.

In the north strip the fill buffer's trunks run side by side on M6 among
the signal wires. Where a trunk changes M6 track and a long signal wire
holds the M7 column of the jog, the router steps through M5 instead. The
last stage finds every trunk wire below M6 that lies more than 0.5 um from
a pin of its net, and reroutes that trunk together with the signal nets
that have wires on M5 to M7 near the step, clearing 1 um further in each
pass, up to four passes. A repair round follows, since the reroute moves
the fill buffer's clocks by a few picoseconds.

A final buffer net stays on M2 to M5, under the macros. Where placement
puts a register on one side of a macro and the tree its final buffer on
the other, the net runs round the macro's end and the register's clock pin
sees a slow edge. The recovery's last step (section 12.3) therefore times
every register clock pin at SS on its own extraction. A register over
50 ps moves, with nothing else, to the nearest free site within 80 um of
its final buffer from which a straight line to the buffer crosses no
macro and no channel fence that it does not belong to. Its nets are routed
again and the layout is extracted again, and the step fails if any
register clock pin is still over 50 ps. Sign-off's bar is 60 ps at TT.
OpenROAD's timer read run r17's one slow pin at 97.8 ps at SS, where
sign-off read 92.4 ps at TT, so the step's bar keeps about 10 ps under
sign-off's.

12.2 Power grid
---------------

Power uses M1 rails and straps on M8 and M9 only, joined by via stacks.
M9 straps run north and south, one pair every 10.8 um, and every 5.4 um
over the center. Every M9 strap is a supply pin of the block over its full
length. Stacks join each M9 strap to every M1 rail of its net that it
crosses. M8 straps join the M9 straps and feed the macros (section 11.7).

The static drop budget is 2% of 0.63 V, or 12.6 mV on each rail at SS. The
current is 51 mW of macros (16 x 3.0 mW and 2 x 1.5 mW, 81 mA) and an
estimated 40 mW of standard cells, which the workload's power run
replaces. The budget is shared along the path to a standard cell and
along the path to a macro as below.

=========================  ==========  ==========  ===========================
Part                       Cell path   Macro path  Estimate
=========================  ==========  ==========  ===========================
M9 and M8 straps           5.0 mV      5.0 mV      measured only
Via stacks                 3.2 mV      2.0 mV      3.1 mV to a rail (32 uA
                                                   over 98 ohm), 1.6 mV to a
                                                   macro (4.76 mA over 120
                                                   stacks of 40 ohm)
M1 rail between stacks     3.2 mV                  3.0 mV over 10.8 um
Margin                     1.2 mV      5.6 mV
Total                      12.6 mV     12.6 mV
=========================  ==========  ==========  ===========================

The rail estimates take three times the average current density, as in
the fill buffer, and the via and rail resistances of the flow's RC
settings. Over the center the 5.4 um strap pitch cuts them to about 1.6 mV
and 0.8 mV. The sign-off drop uses the kit's own resistances.

12.3 Padding and threshold voltage
----------------------------------

Every cell with five or more signal pins, scan flops and clock gates
included, gets one site (0.054 um) of padding on each side. A scan flop
grows from 25 to 27 sites and a five-pin gate such as AO22 from 9 to 11.
Padding adds an estimated 960 um2, or about 8% of the standard cell area,
and up to 15% in the fill buffer.

LVT is the base. Timing repair and the clock tree may use SLVT, up to 25%
of instances. The clock tree needs an estimated 2,000 SLVT buffers, which
is 2.4% of the instances.

The data path also uses RVT. A recovery stage on the flow's final database
(``build/l2tlb/final``) moves each combinational cell of the data path to
the highest threshold that its setup slack at SS allows, SLVT to LVT and
then LVT to RVT, in place and with the same footprint. It then removes the
hold cells that the hold margin of section 12.4 does not need, moves any
register with a slow clock pin beside its final buffer (section 12.1), and
writes ``build/rec/final``. The clock tree,
registers, latches, clock gates, macros and port buffers keep their
threshold. At SS an SLVT cell leaks about 6.4 times as much as its LVT twin
(BUFx2: 71.3 against 11.1 nW), and LVT about 7 times as much as RVT. The
RVT exclusive-or cells stay at LVT, because their FF view has an arc that
the SS view lacks (tools/README.rst). SLVT stays within 25% of instances.

12.4 Timing repair and margins
------------------------------

Every layout session lets repair trade area for slack more freely (area
per period 20) and lets timing-driven placement rebuild cones of logic,
but keeps the buffer at every port. The flow runs at 7 threads, because its results repeat exactly only at a
fixed thread count.

The flow repairs hold to a margin of 20 ps in every stage. Half of it
covers the wires still to come and the loss when the block is timed flat
in the core. The other half covers sign-off's own extraction, which reads
hold at FF up to 9.6 ps lower than the flow's on the same wires, mostly
through a later ``clk_core`` capture on the long trunks.

The recovery times its changes on the extraction that sign-off runs, and
its timing must agree with sign-off's within 3 ps at every endpoint that a
change reaches (runs/correlation.rst). When the block is timed flat in the
core, hold inside it reads 4 to 6 ps worse than in the block alone. Both
margins of the recovery are the sum of the two allowances, so they hold
for any timing that meets the correlation bar.

==================  =========  ==========================================
Margin              Value      Applies to
==================  =========  ==========================================
Hold                9 ps       every endpoint that a removal or a swap
                               reaches, at FF and SS, func and shift
Setup, for swaps    9 ps       every endpoint at SS, or its slack before
                               the swaps where that was less
==================  =========  ==========================================

A hold cell is removed only when the predicted slack of every path
through it, and of every path from its driver, stays 3 ps above the hold
margin. The 3 ps cover the driver, which gets faster when the cell's
input and wire loaded it more than the moved loads do.

13 Size and timing
==================

13.1 Cell estimate
------------------

The estimate below is for ``FILL_ENTRIES`` = 48. Every figure is an
estimate until the first synthesis.

=================================================  ==========
Unit                                               Cells
=================================================  ==========
Fill buffer, 48 entries, two search ports          38,000
16 way slices (compare, hit registers)             7,000
Two ports, hashes and responses                    6,000
Two bank arbiters and bus drivers                  3,000
Install, metadata, replacement log, retire         6,500
Sweep and invalidation                             1,500
AXI slave and configuration                        4,000
Hold buffers at macro inputs                       8,000
Scan, clock tree and repair                        10,000
Total                                              84,000
=================================================  ==========

The hold buffers follow from 2,356 macro inputs (138 on each 256x128
macro and 74 on each 256x64) and the macros' 50 ps hold time plus skew,
which takes about three buffers an input at the fast corner, or about
7,100 cells.

13.2 Fill buffer size
---------------------

``FILL_ENTRIES`` is set to the value in 16 to 56 whose instance count
comes nearest 85,000, and it must also pass the center check of section
11.3. The instance count is taken after detailed placement, with scan flops
and timing repair and without taps, because the clock tree and hold buffers
add only a few thousand cells. The full design was synthesized and placed
at four sizes, each with its own outline at 62% starting utilization, as
below (run ``fill_entries`` in runs/).

==============  ================  ================  ============  ===========
Entries         Synthesized       Placed            Center        Placed
                cells             instances         worst bin     worst slack
==============  ================  ================  ============  ===========
28              56,876            65,819            0.667         +33 ps
32              61,186            71,548            0.650         +30 ps
40              71,303            82,590            0.661         +43 ps
48              81,294            93,972            1.020         +16 ps
==============  ================  ================  ============  ===========

Each entry costs about 1,400 placed instances with its share of the search
and merge logic, well above the plan's 790. At 48 entries the padded center
exceeds its 70% density limit, and the block is 9,000 instances over the
estimate. 40 entries give 82,590 instances, the nearest to 85,000, and pass
the center check, so ``FILL_ENTRIES`` is 40. Misses stall when 40 walks and
answers are outstanding instead of 48.

13.3 Stage budgets
------------------

Each stage has the time below for logic and wire. The figures use the
Liberty of the LVT scan flop at SS with 40 ps input slew and 6 fF load,
and are estimates.

====================================  ==========
Item                                  Time (ps)
====================================  ==========
Period                                869.6
Setup uncertainty                     -25.0
Scan flop clock to output             -95.0
Scan flop setup                       -30.0
OCV, 5% of data and unshared clock    -45.0
Left for logic and wire               674.6
====================================  ==========

A path that ends at a macro has the macro's setup of 55 ps (50 ps
derated by 10%) in place of the flop's, and a path that starts at a macro
has its read of 240 ps (218 ps derated) in place of the clock to output.

=====  ===========================================  =========  =====  ======
Stage  Path                                         Estimate   Left   Margin
=====  ===========================================  =========  =====  ======
L0     port register, hash round one (100 ps) in    230        675    445
       parallel with arbitration and credit
       (200 ps), wire in the center (30 ps)
L1     hash round two (300 ps), 200 um of           450        650    200
       buffered drive (150 ps), to macro address
L2     compare (200 ps) and channel wire (20 ps)    220        530    310
       after the macro read
L3     fill buffer search (450 ps), merge and       600        675    75
       allocation (150 ps), in parallel with the
       OR along the bank (300 ps)
L4     response register to the north pins          60         305    245
=====  ===========================================  =========  =====  ======

The second ``chi`` step of round two puts one AND-NOT and one XOR level
ahead of the fold, which at the table's rates of 33 to 50 ps a level
costs 67 to 100 ps of the 300 ps. As routed, the flow's own timing meets
setup at SS on every path, L1 included (worst slack 1.4 ps in runs r17 and
r18).

L3 is the critical stage, with no spare cycle behind it. The hit bound
leaves no room for a wire stage, so it must close in one cycle as
placed and routed.

13.4 Port budgets
-----------------

The port budgets leave the time below inside the block, after 25 ps (50 ps
for AXI) of uncertainty, setup or clock to output, and OCV. The last column
gives the worst slack of each group in ps, at SS in func mode, on the final
layout of release 1.4 (OpenROAD's timer on OpenROAD's extraction,
``make rec-port-slack`` on the layout of run r18).

=============================  =======  =====  ==============  =====  ======  =======
Port                           Budget   Left   Path            Est.   Margin  Slack
=============================  =======  =====  ==============  =====  ======  =======
Lookup request in              390 ps   410    parity and      340    70      9.9
                                               ready
Lookup response out            435 ps   305    pin wire        60     245     80.7
Retire and squash in           480 ps   320    squash kill     240    80      10.6
Walker, invalidation in        350 ps   450    ready, entry    50     400     7.6
                                               state, poison
Walker, invalidation out       350 ps   390    pin wire        60     330     91.0
AXI in (on ``clk_axi``)        700 ps   940    pin register    50     890     569.2
AXI out (on ``clk_axi``)       700 ps   874    pin wire        60     814     789.6
=============================  =======  =====  ==============  =====  ======  =======

The input paths of the invalidation, lookup and squash ports are the
tightest. An accepted invalidation sets the fill buffer's poison registers
and the sweep's per-domain flags at its acceptance edge, and its worst path
runs from the invalidation kind to those flags. A walker answer reaches the
entries' state and both ports' registered ready, which is low in the cycle
after every answer. The estimate of 50 ps counts the pin register alone,
so that row's margin does not hold for these paths. Their measured slack
is in the last column. A request's bank parity (280 ps with the domain's
key select) feeds both the port register and the conflict check that sets
the registered ready for the next cycle (60 ps). The squash path reaches
the response register, because a squash stops a response due in the next
cycle. Entries and log records take the registered squash a cycle later.

14 Verification
===============

14.1 Models
-----------

The fill, merge, retire, squash, install, invalidation and rekey protocol
is model-checked in Murphi before its RTL. The message model
(``model/murphi/l2tlb_message.m``) treats an unexpected message as an
error, and the pipeline model (``model/murphi/l2tlb_pipeline.m``) steps
the bank pipeline cycle by cycle with the stalls and bypasses of section
4. Both run at two entries, one set, two ways and two domains, and check
ownership, data, order and deadlock. ``make model`` runs them outside CI.
Each counterexample becomes a testbench case. A SystemVerilog reference
model of the specification predicts every response for the testbench.

14.2 Testbench runs
-------------------

The self-checking testbench is written from the specification and the
interface document by an author other than the RTL's. Its runs are below.

========================  ====================================================
Run                       Content
========================  ====================================================
``+test=workload``        bank-disjoint hits on both ports every cycle, a
                          rekey under full load, the figures of section 14.3
``+test=random``          random traffic on every port, seeds 1 and 2
``+test=invalidate``      every kind of invalidation against walks, fills,
                          installs and large pages
``+test=rekey``           rekeys in flight, joined sweeps, way mask moves
``+test=buffer_full``     the fill buffer full of walking, filled and
                          faulted entries
``+test=reset``           each reset alone and together, at minimum length,
                          in each cycle of an AXI transfer
``+test=review``          the cases of the design review
``+test=axi``             register access, refused writes, response codes
``+test=placement``       replacement choices seen through later hits and
                          misses
========================  ====================================================

``+test=placement`` ends with keyed steps, so that the bench keeps its
twelve runs. For each domain, with known keys, it fills the domain's two
ways of a bank and set with pages that the model says collide under one
key and not under a key that differs in bits 63:36 only (domain 2's bit 55
among them), installs a third, and checks at the ports which page was
evicted. It then places pages under random keys, before and after such a
rekey, and checks that each page invalidation removes exactly the page
that a lookup would hit, which ties the sweep engine's probe to the
lookup's bank and set. These steps fail on the RTL of release 1.1 and with
bit 55 of domain 2's key held at 0 or at 1.

14.3 Figures
------------

The workload run prints the figures below. The locked goals bound the
first three.

============================  =========  =====================================
Figure                        Goal       Measured as
============================  =========  =====================================
``lookups_per_kcycle``        >= 1980    transfers per 1,000 cycles, both
                                         ports
``hit_latency_max``           <= 6       cycles from transfer to response,
                                         worst hit of the run
``sweep_cycles_max``          <= 600     cycles from the ``REKEY`` response
                                         to the first read showing the
                                         sweep done
``log_dropped_pct``           none       ``LOG_DROPPED`` over ``ARRAY_HITS``
                                         at the end of the run, in percent
============================  =========  =====================================

The sweep figure includes the polling of ``REKEY`` over AXI, so it is an
upper bound on the sweep's own length.

14.4 Sign-off and the project's checks
--------------------------------------

Sign-off runs under ``signoff/l2tlb.toml`` on the recovered database
(``build/rec/final``, section 12.3) and measures most targets. The project's own scripts cover
the rest, as the table shows.

=========================================  ===================================
Target                                     Measured by
=========================================  ===================================
Testbench on RTL and netlists, coverage,   sign-off
mutants, equivalence, clock crossings
Setup and hold in both modes at SS and     sign-off
FF, 5% OCV, port budgets, port-register
skew, slew, capacitance and fanout
Placement, routing, power grid, static     sign-off
IR drop, DRC and LVS
Workload figures (section 14.3)            testbench, judged by sign-off
Clock insertion 380 ps and skew 60 ps      project clock script
over every sink
Trunk layers, reserved tracks, padding     project rule report on the final
                                           database
SLVT share                                 project script
Utilization, keep-outs, pin sides, macro   floorplan check script (CI)
orientation, chains, routing layers
Scan shift through every chain             project scan simulation
No control output unknown after reset      project four-state simulation
=========================================  ===================================

The block is implemented flat as one level, so timing across a hierarchy of
hardened levels does not apply, and no level shares its IR-drop limit with
another inside the block. At the chip, the block's 2% static drop adds to
the drop of the levels above it.

15 Limits
=========

15.1 Key bits of the bank bit
-----------------------------

The bank bit takes key bits 35:0 only. A rekey that changes bits 63:36
alone keeps every page in its bank and splits colliding pairs through the
set index only (section 5.3.2). Software must therefore draw all 64 key
bits at every rekey (doc/integration.rst).

15.2 Replacement log drops
--------------------------

The workload run reports ``log_dropped_pct`` as 59.3 in the sign-off of
release 1.3 (run r14). Every dropped record is a lost update and not a
coalesced duplicate, because a full log discards the record without
comparing it (section 7.4). A lost update leaves the set's pseudo-LRU tree
for the domain as the last kept record of that set and domain left it.
Until the next kept record, an install into that set may then evict the way
that was hit most recently. Under the reset way masks each domain has two
ways in a bank, so the evicted entry is the more recent of the domain's two
pages in that set.

Whether a loss changes the order depends on what the record repeats. The
counts below were taken on the RTL of commit dfb5d8f, which has the set
hash of release 1.1, with the workload run at seed 1. That run gives the
figures of run z's sign-off (2000, 6, 522 and 57.8). The present hash puts
the workload's pages in other sets, and the counts were not taken again
with it. A monitor bound into each bank's log, in a scratch build of the
testbench outside the repository, sorted every dropped record against the
previous record of the same bank, set and domain that reached the log. It
also kept two pseudo-LRU trees for each set and domain, one updated by
every record and one by the kept records only.

=================================================  =======  =======  =======
Count                                              Bank 0   Bank 1   Both
=================================================  =======  =======  =======
Records that reached the log (array hits)          2,736    2,252    4,988
Records kept                                       1,160    945      2,105
Records dropped                                    1,576    1,307    2,883
Dropped, same way as the previous record           1,393    1,288    2,681
Dropped, another way than the previous record      168      0        168
Dropped, first record of its set and domain        15       19       34
Dropped while an equal record waited in the log    450      557      1,007
Commits                                            953      859      1,812
Kept records that joined another record's commit   207      86       293
=================================================  =======  =======  =======

The drops are 57.8% of the records, and 62.6% (1,753 of 2,800) in the
phase of two hits a cycle on disjoint banks. Of the dropped records, 2,681
(93.0%) repeat the way of the previous record of their set and domain, so
the tree already holds that way as the most recent one, unless the
previous record was dropped too. Another 34 (1.2%) are the first record of
their set and domain, whose way the install has already marked. The
remaining 168 (5.8%) are lost updates that change the order. All of them
fall in bank 0, in the two sets in which one domain held two pages of the
working set. In every other set each domain held one page, and its other
way is the invalid way that is chosen as victim whatever the tree holds.

In those two sets, the victim from the kept records differed from the
victim from every record for 2,010 set-cycles of the 4,425-cycle run, at
most 114 cycles in a row. One of them ended the run with its two ways in
the reverse order. The trees leave out installs and rekeys and take each
record when it reaches the log rather than when it commits, so they
compare the effect of the drops alone. Up to the rekeys the workload
installs pages only into sets with a free way, so no eviction there depends
on the tree, and every lookup that it expects to hit does hit. The cost in
hit rate under traffic that evicts was not measured.
