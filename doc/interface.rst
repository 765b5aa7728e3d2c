.. ============================================================================
.. interface.rst
.. Behaviour at the ports and registers
.. ============================================================================

=============================
Opossum-L2TLB interface
=============================

1 Design
========

Opossum-L2TLB answers translation lookups from the instruction and data L1
TLBs, sends its misses to the page walker, and holds the walker's answers
until the ROB retires or squashes the instructions that asked. Software
configures it over an AXI4-Lite slave. The rules below are those that can
be observed at the ports and registers, and a testbench checks the block
against them without looking inside. Where a rule leaves the order or the
timing free, the testbench must accept every outcome that the rule allows.

The block has the interfaces below. Every output is driven from a register.
Input and output delays are the specification's port budgets.

====================  ====================  ========  =====  ======  ======
Interface             Prefix                Clock     Edge   Input   Output
====================  ====================  ========  =====  ======  ======
Instruction lookup    ``ilk_``              clk_core  north  390 ps  435 ps
Data lookup           ``dlk_``              clk_core  north  390 ps  435 ps
Retire and squash     ``rob_``              clk_core  north  480 ps
Page walker           ``ptw_``              clk_core  south  350 ps  350 ps
Invalidation          ``inv_``              clk_core  south  350 ps  350 ps
Configuration         ``axi_``              clk_axi   west   700 ps  700 ps
Clocks and resets     ``clk_``, ``rst_``              west
Scan                  ``scan_``             shift     west
====================  ====================  ========  =====  ======  ======

A signal is said to be in cycle c when the rising edge of ``clk_core`` that
ends cycle c samples it. Cycles are ``clk_core`` cycles unless stated.

2 Lookup ports
==============

2.1 Signals
-----------

The instruction port uses the prefix ``ilk_`` and the data port ``dlk_``.
Both have the signals below.

====================  =====  =====  ==========================================
Signal                Dir    Width  Meaning
====================  =====  =====  ==========================================
``*_req_valid``       in     1      request present
``*_req_ready``       out    1      block accepts a request this cycle
``*_req_vpn``         in     36     virtual page number of a 4 KB page
``*_req_asid``        in     16     address space identifier
``*_req_domain``      in     2      security domain
``*_req_rob``         in     9      ROB tag of the instruction
``*_rsp_valid``       out    1      response present, always taken
``*_rsp_rob``         out    9      ROB tag of the request answered
``*_rsp_ppn``         out    40     4 KB frame of the requested VPN
``*_rsp_size``        out    2      0 for 4 KB, 1 for 2 MB, 2 for 1 GB
``*_rsp_perm``        out    4      permissions {user, execute, write, read}
``*_rsp_attr``        out    8      attributes, bit 0 is the global bit
``*_rsp_fault``       out    1      the walker reported a fault
====================  =====  =====  ==========================================

2.2 Requests
------------

A request transfers in a cycle in which ``*_req_valid`` and ``*_req_ready``
are both high. Ready is registered and never depends on valid in the same
cycle. A request that has not transferred may be withdrawn or changed, and
the block acts on transfers only.

Ready is low in every cycle in which one of the following holds, and high
in every other cycle:

- the port register will still be occupied, because its request lost bank
  arbitration. The prediction leaves out the squash of the transfer cycle,
  so ready may also be low for a loss that such a squash removes,
- fewer than three fill buffer entries are free of reservation,
- a fill answer waits on the port and the port opens a response slot for
  it,
- an install, a page probe or a sweep access waits for a bank slot, and a
  port register still holds a request for that bank (both ports are not
  ready then),
- ``ptw_rsp_valid`` was high in the previous cycle, whatever port the
  answer serves, and also when the answer is ignored or its entry is
  squashed (both ports are not ready then),
- the core domain is in reset or init.

When both port registers hold new requests for one bank, the instruction
port wins if the data port won the last such conflict, and the data port
wins otherwise. The first conflict after a core reset goes to the data
port. The loser stays in its port register and wins the next cycle against
any other request. The bank is the keyed parity of the VPN under the key of
the request's domain (specification, section 5.3), so the testbench can
predict every conflict from the keys it wrote.

A request that a squash removes in its transfer cycle takes no part in
arbitration. A request in its port register in the squash cycle still
takes part in that cycle's arbitration and counts for the alternation, and
it leaves the register at the end of the squash cycle.

2.3 Responses
-------------

Every request that transfers and is not squashed gets exactly one response,
on its own port. A squashed request gets none. A port drives at most one
response a cycle, and ``*_rsp_valid`` has no ready. Responses may leave in
any order, and ``*_rsp_rob`` names the request answered.

The latency of a response is counted from the request's transfer cycle to
the response cycle. The bounds below apply.

====================================  ========================================
Response                              Bound
====================================  ========================================
Hit in the array or the fill buffer   5 cycles, or 6 after a lost arbitration
First fill answer waiting on a port   8 cycles after its walker answer
Further fill answers on that port     at least one every 8 cycles
====================================  ========================================

A miss has no latency bound of its own, because the walker may answer after
any delay. Whether a lookup hits or misses is not visible otherwise, except
through the rules of section 8. Replacement is never visible, except
through the hit rate.

2.4 Response content
--------------------

A response carries the walker's answer for a walk of the same domain whose
page contains the requested VPN, with the same ASID or with the global bit
set. The table below gives the fields.

=========  ===================================================================
Field      Value
=========  ===================================================================
ppn        4 KB frame of the requested VPN. For a 2 MB page, bits 8:0 come
           from the requested VPN, and for a 1 GB page bits 17:0 do. The
           other bits come from the walker's PPN.
size       size as the walker returned it
perm       permissions as the walker returned them
attr       attributes as the walker returned them
fault      1 if the walker reported a fault, and then ppn, size, perm and
           attr are zero
=========  ===================================================================

A response never carries a translation that a completed invalidation
covered, unless the walker returned it after the invalidation was accepted
(section 5.3).

3 Retire and squash
===================

3.1 Signals
-----------

The ROB drives the inputs below. They have no handshake.

======================  =====  =====  ========================================
Signal                  Dir    Width  Meaning
======================  =====  =====  ========================================
``rob_retire_valid``    in     1      retire this tag and every older one
``rob_retire_tag``      in     9
``rob_squash_valid``    in     1      squash this tag and every younger one
``rob_squash_tag``      in     9
======================  =====  =====  ========================================

3.2 Age
-------

The age of a tag t is ``(t - last_retired - 1) mod 512``, where
``last_retired`` is the last retired tag. It is 511 after a core reset, so
tag 0 is then the oldest. A smaller age means an older instruction.

3.3 Rules
---------

A retire of tag r marks every entry and replacement record whose tag is at
most as old as r as retired, and sets ``last_retired`` to r. A retired, filled entry
may then install. A squash of tag s removes every lookup, entry and
replacement record whose age is at least that of s and that is not
retired. When both are valid in one cycle, the retire is applied first.

A squash in cycle c removes every covered lookup whose response would leave
after cycle c. A response driven in cycle c itself is still sent. A lookup
that transfers in cycle c is removed too. A removed lookup logs no
replacement record and is not answered. It allocates no entry and issues no
walk, except a miss removed in its L3 cycle, which allocates its entry
squashed and still walks. A squashed entry sends no answer, but a lookup in
L3 in cycle c+1 may still hit a filled entry that the squash covers
(section 8.3 gives each case).

The ROB keeps the rules below.

- At most 512 instructions are in flight.
- A tag retires only after every lookup carrying it or an older tag has
  been answered.
- A retired tag is never squashed. When a retire and a squash are valid in
  one cycle, the retired tag is older than the squashed one.
- A squashed tag may be reused by a new lookup at once.

4 Page walker
=============

4.1 Signals
-----------

The walker port has the signals below.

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
``ptw_rsp_size``        in     2      0 for 4 KB, 1 for 2 MB, 2 for 1 GB
``ptw_rsp_perm``        in     4
``ptw_rsp_attr``        in     8      bit 0 is the global bit
``ptw_rsp_fault``       in     1
``ptw_flush_req``       out    1      flush of earlier walks requested
``ptw_flush_ack``       in     1      no answer to an earlier walk can arrive
======================  =====  =====  ========================================

4.2 Walk requests
-----------------

A walk request transfers in a cycle in which ``ptw_req_valid`` and
``ptw_req_ready`` are both high. Once raised, ``ptw_req_valid`` stays high
with the same payload until the request transfers. Every miss that does not
merge onto a walking entry issues exactly one walk, even if it is squashed
or poisoned before the walk leaves. A merged miss issues none. An id is not
used again until the walker has answered it. ``WALKS`` counts the requests
that transfer.

4.3 Walk answers
----------------

The walker answers every request exactly once, in any order, at least one
cycle after the request transfers. Answers have no ready and are taken in
the cycle in which ``ptw_rsp_valid`` is high. Size 3 is never returned. An
answer fills the entry with its id and every entry that merged onto it.
Each of those answers its own lookup unless it is squashed.

4.4 Flush
---------

The walker does not share ``rst_core_n``. The block raises
``ptw_flush_req`` from the start of a core reset and keeps it high until it
samples ``ptw_flush_ack`` high after the reset, which can happen during
init. It lowers the request in the cycle after the
acknowledge. While ``ptw_flush_req`` is high the block issues no walk and
ignores every walk answer. An acknowledge outside a flush is ignored.
Lookups are accepted during the flush, and their misses walk once it ends.

5 Invalidation
==============

5.1 Signals
-----------

The invalidation requester drives the port below.

======================  =====  =====  ========================================
Signal                  Dir    Width  Meaning
======================  =====  =====  ========================================
``inv_req_valid``       in     1
``inv_req_ready``       out    1      low from acceptance until after inv_done
``inv_req_kind``        in     2      0 page, 1 ASID, 2 domain, 3 all
``inv_req_vpn``         in     36     page kind only
``inv_req_asid``        in     16     page and ASID kinds
``inv_req_domain``      in     2      page, ASID and domain kinds
``inv_done``            out    1      one-cycle pulse, invalidation complete
======================  =====  =====  ========================================

5.2 Handshake
-------------

An invalidation transfers, and is accepted, in a cycle in which
``inv_req_valid`` and ``inv_req_ready`` are both high. Once raised, valid
stays high with the same fields until it transfers. One invalidation runs
at a time. Ready is registered, falls in the cycle after acceptance and
rises in the cycle after the ``inv_done`` pulse. It is high in every other
cycle in which the core domain is out of reset and init.

5.3 Effect and completion
-------------------------

Every kind poisons the matching fill buffer entries in the acceptance
cycle, including an entry that is allocated or filled in that cycle. A
walker answer in the acceptance cycle therefore counts as returned before
acceptance. A poisoned entry never hits, never accepts a merge and never
installs. It still answers its own lookup, unless squashed. The kinds act
as the table shows.

=========  ===========================================  ======================
Kind       Array                                        Fill buffer poisoned
=========  ===========================================  ======================
page       entries of the domain with that VPN and      entries of the domain
           with the ASID or global are cleared (a       with equal VPN[35:18],
           probe of the hashed set, or a sweep of the   any ASID or state
           domain's ways while its large-page flag is
           set)
ASID       entries of the domain with the ASID that     entries of the domain
           are not global are cleared                   with the ASID
domain     every entry of the domain is cleared         entries of the domain
all        every entry is cleared                       every entry
=========  ===========================================  ======================

``inv_done`` rises once no matching entry remains in the array or the fill
buffer, every lookup that read a cleared entry has been answered or removed,
and every poisoned entry that had not answered has sent its response or been
dropped. The matching fill buffer entries are those poisoned at acceptance.
An entry allocated after the acceptance cycle is not poisoned by the
invalidation and does not delay ``inv_done``, unless a later rekey poisons
it. After ``inv_done``, no response carries a translation that the
invalidation covered, unless the walker returned it after acceptance.

``inv_done`` rises within 600 cycles after the later of its acceptance and
the last walker answer to any poisoned entry, including one that a rekey
poisoned. It never rises without an accepted invalidation.

6 Configuration
===============

6.1 AXI4-Lite slave
-------------------

The slave has a 12-bit address and 32-bit data on ``clk_axi``:
``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``, ``axi_awprot[2:0]``,
``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``,
``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``,
``axi_arready``, ``axi_araddr[11:0]``, ``axi_arprot[2:0]``, ``axi_rvalid``,
``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``.

The slave keeps the AXI4-Lite rules of each channel. Its ready outputs are
registered and never depend on valid in the same cycle. It raises
``axi_wready`` only after it has accepted the write's address. It handles
one read and one write at a time. A write is applied once its address and
data have both arrived, in one core cycle. The prot inputs and address bits
1:0 are ignored. Byte strobes select the bytes written.

Responses are OKAY (0) or SLVERR (2). A read with SLVERR returns zero data.
The cases below end with SLVERR:

- an access to an unmapped address,
- a write to a read-only register,
- a refused ``REKEY`` or ``WAYMASK`` write (section 6.3),
- a transfer accepted before a core reset whose response had not been
  presented when the reset began (section 7.3).

When the core domain is out of reset and init, ``axi_bvalid`` rises within
4 ``clk_axi`` cycles after the write's address and data have both been
accepted, and ``axi_rvalid`` within 4 ``clk_axi`` cycles after the read's
address has. A presented response keeps its value until it is taken. A
read of a register in the cycle in which a write to it is applied returns
either the old or the new value.

6.2 Registers
-------------

The registers live in the core domain. Addresses are byte offsets, and every
register is 32 bits.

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
                                           domain d, reads rekey sweep busy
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
0x040     LOOKUPS          RO    0         requests transferred, both ports
0x044     ARRAY_HITS       RO    0         array hits
0x048     BUFFER_HITS      RO    0         fill buffer hits
0x04C     WALKS            RO    0         walk requests transferred
0x050     LOG_DROPPED      RO    0         replacement records dropped
0x054     INSTALLS         RO    0         entries written into the array
========  ===============  ====  ========  ===================================

Write-only registers read as zero with OKAY. The keys themselves
(``KEY[d]``) cannot be read, and every key resets to zero. Bits not listed
read as zero.

6.3 Register behaviour
----------------------

A ``REKEY`` write names the domains whose bits are 1. It ends with SLVERR
and changes nothing while a rekey sweep of any named domain runs or is
pending, or while an ASID, domain, all or sweeping page invalidation covers
one. A mask sweep refuses none. Otherwise, at one core edge and for each
named domain d, ``KEY[d]`` takes ``KEY_NEXT[d]``, ``EPOCH[d]`` increments
(mod 4), every fill buffer entry of d is poisoned and d's sweep starts. The
sweep ends within 600 cycles of that edge. A write that names no domain, or
whose strobe 0 is low, changes nothing and ends with OKAY. A ``KEY_NEXT``
write is always accepted and acts only at the next rekey of its domain.

Software must write all 64 bits of ``KEY_NEXT[d]`` with fresh random values
before each rekey of domain d. The bank of a page depends on key bits 35:0
only, and in release 1.1 the pages that share a set depend on them alone
(``doc/spec.rst``, sections 5.3 and 15.1).

A ``WAYMASK`` write ends with SLVERR and changes nothing if the resulting
masks overlap, if it adds to one domain a way that another domain's mask
holds before the write, or while any sweep is pending or runs (``STATUS``
bit 1). The checks apply to the masks after the strobes. Ways that a write removes from a domain are swept
write-only in 256 cycles, and up to 600 while a rekey or invalidation sweep
shares the pass. ``STATUS`` bit 6 is set meanwhile. A domain with an empty
mask never hits the array and installs nothing. A filled entry of a domain
whose mask is empty is freed once it has answered, so a second lookup of its
request walks again.

The counters wrap at 2^32 and clear only at a core reset. They count the
events below.

===============  =============================================================
Counter          Counts
===============  =============================================================
LOOKUPS          request transfers, squashed ones included
ARRAY_HITS       array hits of lookups that a squash has not removed by the
                 end of their L3 cycle
BUFFER_HITS      fill buffer hits of lookups that a squash has not removed by
                 the end of their L3 cycle, when the array did not also hit
WALKS            walk request transfers
LOG_DROPPED      replacement records dropped because the log was full
INSTALLS         array writes by installs, skipped writes excluded
===============  =============================================================

7 Clocks, resets and scan
=========================

7.1 Clocks and scan
-------------------

The clock, reset and scan pins are listed below.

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
``scan_out``        out    8      chain outputs
==================  =====  =====  ============================================

In functional mode ``scan_mode`` and ``scan_en`` are low. In scan mode the
synchronized resets follow their pins.

7.2 Reset lengths
-----------------

Both resets are asynchronous at the pins and pass a synchronizer on both
edges, so each domain enters and leaves reset at one of its own clock edges.

===============  ==========================  =================================
Reset            Minimum low time            Internal reset follows the pin
===============  ==========================  =================================
``rst_core_n``   4 ``clk_core`` cycles       2 to 3 ``clk_core`` cycles later
``rst_axi_n``    4 ``clk_axi`` cycles        2 to 3 ``clk_axi`` cycles later
===============  ==========================  =================================

7.3 Core reset
--------------

A core reset alone returns every register of section 6.2 to its reset value
and clears the keys, the fill buffer, the replacement log, the engines, the
lookup pipeline and ``last_retired`` (511). No lookup or invalidation that
was accepted before it is answered. The init sequence then writes every set
of every macro to zero in 256 cycles while the walker flush runs.

During the internal core reset and init, the core domain's outputs are
held as the table shows.

=======================================  =====================================
Output                                   Level
=======================================  =====================================
``*_req_ready``, ``inv_req_ready``       low
``*_rsp_valid``, ``inv_done``            low
``ptw_req_valid``                        low
``ptw_flush_req``                        high until the acknowledge
``axi_awready``, ``axi_arready``         low
=======================================  =====================================

The lookup and invalidation ports are ready again, and ``STATUS`` bit 0
reads 1, no later than 264 cycles after ``rst_core_n`` rises. That bound
covers 3 cycles of synchronizer, 256 of init and the registered handshakes.

An AXI transfer that the slave had accepted before the internal core reset,
and whose response had not been presented by then, ends with SLVERR. Such a
write may or may not have been applied before the reset, and it is never
applied after. A response already presented keeps its value until it is
taken.

7.4 AXI reset
-------------

An AXI reset alone clears the slave's handshake state and keeps every
register. While it lasts, every ``axi_*`` output is low. A write whose
address and data had both been handed to the core domain before the
internal AXI reset asserted is applied whole, and any other write is not
applied. The slave owes no response for a transfer that began before the
reset, because the AXI master shares ``rst_axi_n``. The core domain keeps
serving lookups, walks and invalidations.

7.5 Both resets
---------------

Both resets together have both effects. The ROB, the L1 TLBs and the
invalidation requester share ``rst_core_n``, and the AXI master shares
``rst_axi_n``. No port accepts a transfer while the logic behind it is in
reset. In the first cycle after each reset ends, and after init for the
core domain, a transfer is accepted as in normal operation.

8 Meeting requests
==================

8.1 Lookups and bank slots
--------------------------

The table below gives the outcome wherever lookups meet each other or an
engine on one bank, set or request. A request means its VPN, ASID and
domain.

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - Case
     - Requests that meet
     - Outcome
   * - A1
     - Both ports, different banks, one cycle
     - Both pass arbitration. Each hit answers in 5 cycles.
   * - A2
     - Both ports, one bank, one cycle
     - One wins by the rule of section 2.2. The loser's port drops ready
       for one cycle, and its hit answers in 6 cycles.
   * - A3
     - A held request and a new request of the other port for its bank
     - The held request wins. The new one is held for one cycle.
   * - A4
     - An install, page probe or sweep access and requests for its bank
     - Both ports drop ready until no request for that bank remains in the
       port registers. The engine then takes the slot, within 3 cycles.
       No accepted request is delayed by it.
   * - A5
     - Two misses of one request on one port in successive L3 cycles
     - The second merges onto the first. One walk is issued, and each
       lookup gets one response with its answer.
   * - A6
     - Misses of one request on both ports in one L3 cycle
     - The data port's miss merges onto the instruction port's. One walk.
   * - A7
     - A miss whose request matches only poisoned entries
     - It walks again, and its answer is not shared with them.
   * - A8
     - A lookup that hits the array and the fill buffer, or several fill
       buffer entries
     - The array hit is returned and counted. Otherwise one hitting entry
       gives the whole translation, and which one is free. The entries may
       hold different walker answers of one page.
   * - A9
     - A lookup and an install to one set
     - The lookup hits, in the array if it reads the set after the write,
       in the fill buffer otherwise. It never misses the entry.
   * - A10
     - Two installs of one request
     - The second finds the equal entry and skips its write.
   * - A11
     - An install and a replacement log commit to one set
     - Order free. Only the replacement choice can differ.
   * - A12
     - A hit response and a fill answer due on one port
     - The port drops ready for one cycle to open a slot. The fill answer
       keeps the bound of section 2.3.
   * - A13
     - A lookup whose credit finds no free entry
     - Ready stays low. The oldest entry that has answered and waits only
       to install gives up its install and is freed. If every entry is
       walking, ready stays low until a walker answer frees one.

8.2 Lookups and invalidation probes
-----------------------------------

A page invalidation with the large-page flag clear probes the set of its
VPN. The table gives its outcome for lookups of that set.

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - Case
     - Requests that meet
     - Outcome
   * - P1
     - A lookup that reads the set before the probe clears it
     - It may hit and return the old translation. It is answered before
       ``inv_done``.
   * - P2
     - A lookup that reads the set after the clear
     - It misses in the array. It hits in the fill buffer only an entry
       that the invalidation did not poison, else it walks.
   * - P3
     - A probe and an install of a matching entry
     - The entry is poisoned, so the install drops its write at its write
       slot. An entry written before acceptance is cleared by the probe.

8.3 Retire and squash
---------------------

The table gives the outcome of a squash that covers a lookup transferring
in cycle 0 with no lost arbitration. After a lost arbitration every stage
from L1 on comes one cycle later.

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - Squash cycle
     - Lookup is in
     - Outcome
   * - 0
     - transfer
     - Removed. No response, entry, walk or replacement record.
   * - 1
     - L0
     - Removed, as above.
   * - 2
     - L1
     - Removed, as above.
   * - 3
     - L2
     - Removed, as above.
   * - 4
     - L3
     - A hit's response, due in cycle 5, is not sent, and its replacement
       record is dropped. A miss allocates its entry squashed and its walk
       is still issued, as in cycle 5.
   * - 5
     - L4, response on the pins
     - A hit's response is sent and its replacement record is dropped. A
       miss's entry, allocated in cycle 4, is squashed. Its walk is still
       issued, and it sends no answer.
   * - 6 or later
     - a walking entry
     - No answer. The entry is freed when its walk returns. Entries that
       merged onto it are filled and answer unless squashed.
   * - 6 or later
     - a filled entry not yet answered
     - No answer. The entry is freed.
   * - 6 or later
     - an answered entry, not retired
     - Freed without install.
   * - any
     - a retired entry or record
     - Unaffected.

Retire and squash meet in the cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - Case
     - Requests that meet
     - Outcome
   * - Q1
     - Retire r and squash s in one cycle
     - The retire is applied first, and ages are then taken from r. Tags
       up to r retire, and tags from s on are squashed.
   * - Q2
     - A squash and a fill answer leaving in the same cycle
     - The answer is sent, as a response driven in the squash cycle.
   * - Q3
     - A squashed tag reused by a new lookup
     - The new lookup is served normally. The squashed entry with that tag
       neither answers it nor merges with it.

8.4 Walker answers
------------------

The table gives the outcome of a walker answer that meets another event in
one cycle.

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - Case
     - Answer meets
     - Outcome
   * - W1
     - A squash that covers its entry
     - The entry sends no answer and is freed. A lookup in L3 in the next
       cycle may still hit it (section 3.3). Merged entries that the squash
       does not cover are filled and answer.
   * - W2
     - A miss of the same request in L3 (a merge)
     - The miss either merges and is filled in that cycle, or hits the
       filled entry. Either way it gets one response with the answer, no
       second walk is issued, and the response leaves within 8 cycles of
       the answer. Which path it takes is free.
   * - W3
     - Acceptance of an invalidation that matches the entry
     - The entry is poisoned (section 5.3). It and its merged entries
       answer their own lookups before ``inv_done``, and none hits or
       installs later.
   * - W4
     - A rekey of the entry's domain
     - The entry is poisoned, and it answers its own lookups as in W3.
   * - W5
     - A fault
     - The entry and every entry merged onto it answer with the fault and
       zero fields, and none installs.
   * - W6
     - A flush, or the internal core reset
     - The answer is ignored.

8.5 Invalidation
----------------

The table gives the outcome of each kind of invalidation against the work
in progress. Poisoning is that of section 5.3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - Case
     - Invalidation meets
     - Outcome
   * - I1
     - Walking entries it matches
     - Poisoned. Each answer fills its entry and the merged ones, which
       answer their own lookups before ``inv_done``. Later misses walk
       again (A7).
   * - I2
     - Filled entries it matches, answered or not
     - Poisoned. An unanswered entry answers before ``inv_done``. None
       hits, accepts a merge or installs.
   * - I3
     - A walk that returns a large page after a page invalidation
     - The walking entry matched on VPN[35:18], any ASID, so it is
       poisoned and cannot serve another VPN of the page.
   * - I4
     - Installs of matching entries
     - Dropped at the write slot. Installs of entries it does not match go
       on, except that installs of a domain wait while a sweep covers the
       domain's ways. An install in flight when the sweep starts drops its
       write, as in K5, and its entry is freed.
   * - I5
     - Lookups during an ASID, domain or all sweep
     - Lookups of a covered domain skip the array and are served by the
       fill buffer or a walk. Other domains keep full rate.
   * - I6
     - The large-page flag
     - A page invalidation sweeps while the flag is set. The end of a
       domain or all sweep clears the flag, and an ASID sweep leaves it
       set.
   * - I7
     - The replacement log
     - Unaffected. A record naming a cleared way still commits, and only
       the replacement choice can change.
   * - I8
     - A running rekey sweep of any domain, its own included
     - An invalidation sweep joins the pass at its current set and leaves
       after a full circle.
   * - I9
     - A core reset
     - The invalidation is dropped and ``inv_done`` never rises for it.

8.6 Rekey and way masks
-----------------------

The table gives the outcome of a rekey or a way mask change against the
work in progress. The rekey takes effect at one core edge before the
``REKEY`` write's response is presented.

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - Case
     - Change meets
     - Outcome
   * - K1
     - Lookups of the domain that entered the port register before the
       rekey edge
     - They keep the old key and epoch, and a request that transfers in
       the cycle of the edge does too. They do not hit the array. A miss
       allocates its entry poisoned. It answers its own lookup and never
       hits, accepts a merge or installs. Every translation returned is
       still correct.
   * - K2
     - Lookups of the domain after the edge
     - New key and epoch. While the domain's sweep runs they skip the
       array.
   * - K3
     - Lookups of other domains
     - Unaffected, at full rate and within the hit latency bound.
   * - K4
     - Fill buffer entries of the domain
     - All poisoned at the edge, including one allocated or filled in that
       cycle.
   * - K5
     - Installs of the domain
     - An install in flight drops its write. New installs wait until the
       sweep ends.
   * - K6
     - A rekey sweep of the same domain, running or pending, or an ASID,
       domain, all or sweeping page invalidation that covers the domain
     - SLVERR, and nothing changes. A mask sweep refuses no rekey.
   * - K7
     - A running sweep of another domain
     - The domain joins the pass at the current set and leaves after a
       full circle, within 600 cycles.
   * - K8
     - ``KEY_NEXT`` writes to the domain
     - The rekey takes the value written by the completed writes. A write
       during the sweep is accepted and acts at the next rekey.
   * - K9
     - A ``WAYMASK`` write with entries present
     - Ways removed from a domain are swept write-only, so its entries in
       them are lost. Entries in the ways it keeps stay. A lookup in
       flight at the change may or may not hit an entry in a removed way.
       Lookups that transfer after the write's response use the new masks.
   * - K10
     - An install whose victim way leaves the domain's mask before its
       write
     - The install drops its write.
   * - K11
     - A ``WAYMASK`` write while any sweep is pending or runs, or one that
       overlaps or takes another domain's way
     - SLVERR, and nothing changes.
   * - K12
     - A ``REKEY`` write that names several domains
     - All rekey at one edge, or, if K6 refuses any of them, the write is
       refused whole.

8.7 Resets and AXI transfers
----------------------------

The table gives the outcome of each reset against an AXI transfer in each
of its phases, and against the rest of the traffic.

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - Case
     - Reset meets
     - Outcome
   * - X1
     - Core reset, a write not yet accepted
     - ``axi_awready`` stays low until init ends. The write then proceeds
       normally.
   * - X2
     - Core reset, a write whose address was accepted and data not
     - The data is accepted, and the write ends with SLVERR without being
       applied.
   * - X3
     - Core reset, a write whose address and data were accepted and whose
       response was not presented
     - SLVERR. The write may or may not have been applied before the
       reset, never after, and the registers reset in either case.
   * - X4
     - Core reset, a write response presented
     - The response keeps its value until taken.
   * - X5
     - Core reset, a read accepted and its data not presented
     - SLVERR with zero data.
   * - X6
     - Core reset, read data presented
     - The data keeps its value until taken.
   * - X7
     - AXI reset, a write handed to the core domain whole before the
       internal AXI reset
     - Applied whole. No response is sent.
   * - X8
     - AXI reset, any other write, including one in the two core cycles of
       its crossing that was not yet handed over
     - Not applied.
   * - X9
     - AXI reset, a read
     - Dropped. A read has no side effect.
   * - X10
     - Core reset alone in mid-traffic
     - Lookups, fill answers and invalidations in flight are dropped.
       The walker flush runs from the reset, and late answers to earlier
       walks are ignored.
   * - X11
     - AXI reset alone in mid-traffic
     - Lookups, walks and invalidations go on. The registers keep their
       values.
   * - X12
     - Both resets, in any order and overlap
     - Both effects. The slave accepts nothing until its own reset has
       ended and the core domain has left init.
   * - X13
     - Core reset during the walker flush
     - The flush starts again with the new reset.
