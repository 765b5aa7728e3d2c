.. ============================================================================
.. design_review.rst
.. Review findings against the plan and their cover
.. ============================================================================

=============================
Opossum-L2TLB design review
=============================

1 Review
========

The plan of Opossum-L2TLB was reviewed twice before its RTL, each time
against the requirements alone and by working concrete cases through it.
The first review covered ordinary operation, limits, errors and mode
changes, and the budgets, and gave findings R1 to R13. The second gave
cases S1 to S6. Every case held against the plan, and the specification
now carries a fix for each. A finding stays open until the test or run
named for it passes.

Severity is high where a wrong translation, a hang or a missed target
follows, and medium where only the hit rate suffers. Tests are testbench
runs (``+test=NAME``). The message and pipeline models are the Murphi
models ``model/murphi/l2tlb_message.m`` and ``model/murphi/l2tlb_pipeline.m``.
Stage names are those of the specification, section 4.1.

2 Findings
==========

The table below lists every finding with its cover.

.. list-table::
   :header-rows: 1
   :widths: 5 7 32 32 24

   * - Id
     - Severity
     - Failing case
     - Fix in the specification
     - Covered by
   * - R1
     - high
     - Both ports sent four hits to one bank over two cycles. The bank was
       known only after the hash, so held requests queued behind each other
       and the last hit returned 7 to 8 cycles after its transfer.
     - The bank bit is a keyed parity computed before the port register,
       and arbitration happens in L0. A held request wins the next cycle
       (sections 4.1, 4.2, 5.3).
     - ``+test=review`` (same-bank bursts on both ports with installs
       pending), ``+test=workload`` (figure ``hit_latency_max``)
   * - R2
     - high
     - A 2 MB page was held as 4 KB entries of two of its VPNs in two
       hashed sets. A page invalidation probed only one set, and the other
       entry still hit with the old PPN.
     - A large-page install sets the domain's large-page flag, and while it
       is set a page invalidation sweeps the domain and compares under the
       stored size (sections 6, 8.3).
     - ``+test=invalidate``
   * - R3
     - high
     - The fill buffer was searched three stages before allocation. Two
       misses to one VPN a cycle apart both walked, and a merged miss could
       wait for ever or take a reused entry's answer.
     - Search, merge and allocation share L3. Same-cycle misses of both
       ports are compared, and a walker answer in that cycle is forwarded
       (sections 4.1, 7.1).
     - Pipeline model, ``+test=review`` (back-to-back misses on one and on
       both ports, a miss in the cycle of its primary's answer),
       ``+test=rekey`` (misses of one request on both ports in one L3
       cycle, placed on a rekey edge), ``+test=random``
   * - R4
     - high
     - A squash of tag 100 missed a lookup with tag 105 in flight. It
       allocated an unsquashed entry, answered the reissued tag 105 with
       the old page and installed at its retirement.
     - A squash removes lookups in L0 to L4, entries and log records. A
       removed lookup allocates, logs and answers nothing (section 7.2).
     - ``+test=review`` (a squash in the transfer cycle and in each stage,
       tag reissued, and squashes of a younger tag in every cycle around an
       older lookup's fill answer, also with the tags wrapped past 511),
       message model
   * - R5
     - high
     - A filled entry poisoned by a page invalidation still matched the
       search after ``inv_done`` and answered a later lookup with the old
       PPN.
     - Poisoned entries neither hit nor accept merges, and ``inv_done``
       waits for every lookup that read a cleared entry (section 8.3).
     - ``+test=invalidate`` (filled entries whose answers still wait
       behind hits when the invalidation is accepted), message model
   * - R6
     - high
     - A miss after ``inv_done`` merged onto a walk that had read the old
       PTE, was filled with the old PPN and installed it.
     - A miss that matches only poisoned entries walks again (sections
       7.1, 8.3).
     - ``+test=invalidate`` (a second walk and the new PPN), message model
   * - R7
     - high
     - A core reset alone left walk 3 outstanding. After init a new miss
       took entry 3, and the old walk's answer filled it with the wrong
       page.
     - After a core reset the block raises ``ptw_flush_req`` and issues no
       walk until ``ptw_flush_ack`` (section 2.3).
     - ``+test=reset`` (late answers to old walks from the walker model)
   * - R8
     - high
     - With 47 entries waiting to install, the credit rule freed the
       oldest entry before its response left. With 48 faulted entries
       nothing could be freed and the core hung.
     - A faulted entry is freed once it has answered, and only an answered
       entry that waits to install may give up its slot (section 7.1).
     - ``+test=buffer_full`` (also the order in which answered entries give
       up their installs), message model (deadlock check)
   * - R9
     - high
     - A core reset alone between an AXI write's data and its response
       cleared the slave's handshake state, so the response never came.
     - Only ``rst_axi_n`` clears AXI state. During a core reset or init
       the slave accepts nothing and ends accepted transfers with SLVERR
       (section 3.2).
     - ``+test=reset``, ``+test=axi``
   * - R10
     - high
     - At 62% a 485 x 121 um core left a 70 um center, and the padded
       fill buffer alone needed about 99% of it.
     - Banks packed to 190.48 um, center widened to 90.88 um, bank
       engines moved to the inner ends of the north strips. The padded
       fill buffer is checked against the center after the first
       synthesis (section 11).
     - Placement run record with the fill buffer region's padded density,
       floorplan check script
   * - R11
     - high
     - An LVT clock trunk over the 500 um reach took 355 to 405 ps before
       derate, above the 380 ps insertion target.
     - Trunk and tree levels use SLVT buffers on M6 and M7, padded to
       380 ps (section 12).
     - Clock tree run record, with insertion and skew from the project's
       clock script at every corner
   * - R12
     - high
     - The sixth cycle of the hit bound was kept both for a wire stage and
       for arbitration, and an install on a saturated bank either delayed a
       held lookup to 7 cycles or starved.
     - No wire stage is kept, so L2 and L3 close in one cycle each. Engines
       take slots as in S4 (sections 4.2, 13).
     - Routed timing of the L2 and L3 paths, ``+test=review`` (same-bank
       stream with installs pending)
   * - R13
     - medium
     - At peak, each bank's 990 array hits per 1,000 cycles each needed a
       two-slot metadata update, so at least half of the replacement
       records were dropped.
     - Retired records of one set and domain coalesce into one update, and
       ``LOG_DROPPED`` counts the rest (section 7.4). No limit on the
       dropped share is set.
     - ``+test=workload`` (dropped share from ``LOG_DROPPED``)
   * - S1
     - high
     - An ASID sweep cleared the large-page flag while another ASID's
       large-page entry stayed. A later page invalidation of another VPN in
       that page only probed, and the old entry still hit.
     - Only the end of a domain or all sweep clears the flag, and an ASID
       sweep leaves it set (section 8.3).
     - ``+test=invalidate`` (the sequence with two ASIDs)
   * - S2
     - high
     - A walk in flight returned a large page after a page invalidation
       of another VPN in it. The walking entry did not match, so it was not
       poisoned and served the old page after ``inv_done``.
     - A page invalidation poisons entries of the domain with equal
       VPN[35:18], any ASID or state, and ``inv_done`` waits for their
       answers (section 8.3).
     - ``+test=invalidate``, message model
   * - S3
     - high
     - The hash took two stages after arbitration, so the macros sampled
       the address three cycles after the port register, and a held hit
       took seven cycles from transfer to response.
     - Hash round one runs in L0 beside arbitration and round two in L1.
       The macros sample at the end of the second cycle, and a hit leaves
       in cycle 5, or 6 after a lost arbitration (section 4.1).
     - ``+test=workload`` (figure ``hit_latency_max``), ``+test=review``,
       L0 and L1 paths in the placement and routed timing runs
   * - S4
     - high
     - An install took the slot before two held requests, so one waited
       two cycles and its hit took 7. A stream of same-bank requests on both
       ports kept a held request present and starved installs and probes.
     - For a waiting engine both ports drop ready until the bank's port
       registers are empty. No accepted request is delayed, and the engine
       waits at most 3 cycles (section 4.2).
     - ``+test=review`` (same-bank streams with installs and page probes
       pending, asserting the hit bound and ``inv_done``)
   * - S5
     - high
     - Ways moved from domain 0 to domain 1 were still in domain 0's
       sweep footprint. A rekey of domain 0 took a way that held domain 1's
       entry, so domain 1 stalled or missed and could install a duplicate.
     - Masks are disjoint, removed ways are swept before reuse, and a
       conflicting ``WAYMASK`` write is refused. A rekey sweep touches only
       the domain's current ways (section 8.4).
     - ``+test=rekey`` (mask move, install, rekey, hits of the other
       domain within 6 cycles), ``+test=axi`` (refused writes)
   * - S6
     - high
     - A reset asserted asynchronously reached synchronously reset flops
       at an arbitrary time. Core flops cleared at different edges, and the
       running AXI slave could report a lost write as OKAY.
     - Both edges of each reset pass a two-stage synchronizer, and the
       minimum reset lengths include its delay (section 3.2).
     - ``+test=reset`` (minimum lengths, alone and together, in each cycle
       of an AXI transfer), sign-off timing of the reset paths, the
       four-state reset simulation

3 Budgets that held
===================

The first review also recomputed the pin counts on every edge, the bus
tracks on M4 to M7 with the reserved tracks and the power via stacks, the
stage budgets, hold at the macro inputs, the static IR drop and the
600-cycle sweep, and found no fault in them. It noted that a stage leaves
nearer 680 ps than 760 ps for logic and wire once the scan flop's
clock-to-output is counted, and every stage still fit. Section 13 of the
specification repeats these budgets for the pipeline as it now stands.

4 Review of the set hash change
===============================

The change of the set hash for release 1.2 (specification, section 5.3)
had one review before its ECO, against the requirements, the new section
5.3 and the ECO plan (``runs/eco_hash/plan.rst``). It worked cases through
ordinary operation, rekey, sweep, invalidation, mode changes and the
timing budget, and checked the algebra of section 5.3.2 numerically. The
table below lists its findings, H1 to H8, with their cover.

.. list-table::
   :header-rows: 1
   :widths: 5 7 32 32 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - medium
     - The first 1.2 hash folded bits 35:32 onto set bits 3:0. The wrap of
       the second ``chi`` step ties them to bits 1:0, so with zero keys
       VPNs 0, 2, 4, 8 and 10 shared bank 0, set 0, and 64 contiguous pages
       left 7 pages without a way under the reset masks (1.1: none).
     - Bits 35:32 fold onto set bits 7:4, which is wiring only
       (section 5.3).
     - ``+test=workload`` and ``+test=placement`` on the patched bench,
       collision script, figure 3 (runs c1 and c2)
   * - H2
     - medium
     - Copying the new cones back from the macro address pins leaves the
       routed hold buffers of those pins without a load, so the ECO removes
       them, and the install and engine address paths reach the macros
       short at FF.
     - The ECO places each new multiplexer where the old one stood and
       repairs hold at FF with new buffers only (``eco/hash_eco.tcl``).
     - ECO hold at FF on the macro address pins (runs/eco_hash/eco.rst)
       and the whole sign-off of run r13: hold 8.5 ps at FF, on a path
       that the ECO did not change (runs/signoff_r13.rst)
   * - H3
     - low
     - The stage table gave L1 250 ps of margin, where the added levels
       cost 67 to 100 ps at the table's own rates against 129.9 ps
       measured in run r11.
     - Section 13.3 restates the L1 row and its margin.
     - ECO setup at SS (runs/eco_hash/eco.rst) and the whole sign-off of
       run r13: setup 7.3 ps at SS (runs/signoff_r13.rst)
   * - H4
     - low
     - The plan did not say that new cells get the padding of their
       masters.
     - Padding is set by master before any legalization, new cells
       included.
     - Rule report of the ECO database
   * - H5
     - low
     - Section 15.1 still described the linear round two as the hash.
     - Section 15.1 now states the limit of release 1.1 and keeps the
       software rule for all 64 key bits.
     - Collision script on the 1.1 model (``make collision-bad``)
   * - H6
     - low
     - Section 5.3.2 named no script or run for its figures.
     - The figures name ``make collision`` and its run.
     - ``make collision``
   * - H7
     - low
     - A random ``D`` gives ``fold(L(.))`` rank 8 in about 88% of cases
       only, and rank 7 or lower otherwise.
     - Section 5.3.2 says most random ``D`` give rank 8.
     - Collision script, figure 1
   * - H8
     - low
     - No test caught a forced upper key bit.
     - The keyed collision steps fill a domain's ways with pages that
       collide under one key and not under a key that differs in bits
       63:36 only, domain 2's bit 55 among them.
     - ``+test=placement`` on the patched bench; mutant run of the ECO
       configuration

The review also checked, and found holding, the identity of section 5.3.2,
that ``fold(L(.))`` is not zero for any nonzero ``D`` in bits 35:8, the
rank of 2 for each single upper bit, the zero-key bank alternation, the
global entries, the key copies at rekey, the counter-driven sweeps, scan,
reset and the hit latency. It did not read the RTL, the bench or the ECO
scripts.

5 Review of the power recovery
===============================

The plan of the power and area recovery of release 1.3
(``runs/recovery_plan.rst``) and its scripts were reviewed once, by a
reviewer who had no part in them, against the requirements and the
release's targets. The review worked cases through ordinary operation,
the corners, shift mode, reset and the AXI clock at half rate, and the
margins, with figures from a development run of the recovery and short
timing sessions on its database. The plan was then fixed. Findings P1 to
P9 are listed below with their cover.

.. list-table::
   :header-rows: 1
   :widths: 5 7 32 32 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - high
     - The database writes instance names with escaped brackets, and the
       timer's path pins have none. A removal whose load had a bracket in
       its name could never be put back: hold162390 left the scan input
       of u_data_port.request_rob[4] at 7.67 ps at FF through every
       round. Swaps behind such names could not go back one by one.
     - Names are compared with the escapes taken off, and the timer's
       names are escaped before a database lookup.
     - ``make rec-gate`` (no margin miss at the end); the stage's
       put-back report (runs/recovery.rst)
   * - P2
     - high
     - Nothing failed when a margin miss stayed at the end.
     - ``eco/rec_gate.py`` compares the final timing with 1.2's on the
       same extraction and fails on a hold or setup margin miss that the
       recovery caused, and on the near-critical count.
     - ``make rec-gate``, shown to fail on the development database
   * - P3
     - high
     - Any HB cell counted as a hold cell, so slew buffers were removed:
       removing load_slew203612 left load_slew203376/A at 381.1 ps
       against the 320 ps limit.
     - Hold cells are the cells that the hold repair named ``hold*``,
       13,872 of them in 1.2.
     - ``signoff run --only slack,electrical`` on the final layout
   * - P4
     - high
     - Port buffers behind a slew buffer are not on the port's net, so
       input220 and input296 were swapped and removed.
     - Port buffers are also known by the flow's names (``input*``,
       ``output*``, ``scan_in_buffer*``, ``scan_out_buffer*``).
     - ``[frozen]`` and the stage's reports (runs/recovery.rst)
   * - P5
     - medium
     - The removal's prediction missed by more than its 1 ps guard:
       hold162390 was predicted at 10.39 ps or more and measured
       7.67 ps, because its driver got lighter and faster. The driver's
       other paths were not judged.
     - The guard is 3 ps, and every path from the driver must keep the
       margin and the guard too.
     - ``make rec-gate``
   * - P6
     - medium
     - In a session with both corners the router drops an arc that only
       the FF view of the RVT exclusive-or cells holds, and read hold up
       to 1.86 ps and setup up to 2.43 ps optimistic there.
     - Exclusive-or cells are not moved to RVT.
     - ``make rec-correlation``
   * - P7
     - medium
     - Setup fell after the hold rounds, with no cell of the path changed:
       u_instruction_port.req_ready D from 7.26 to 5.12 ps, and
       u_fill_buffer.entry_state[29][2] D from 21.25 to 16.70 ps. Nothing
       timed setup after the swaps.
     - ``signoff run --only slack`` on the layout after the swaps. The
       swaps keep every endpoint under 25 ps within 0.3 ps, and the
       drivers of removed cells need 35 ps of setup slack.
       ``eco/rec_gate.py`` fails on negative slack and lists the setup
       endpoints under the margin that lost more than 0.5 ps. Part of the
       loss is the SDC's reference register for port delays, which the
       rerouting can change (runs/recovery_plan.rst, section 9).
     - ``signoff run --only slack`` on the swaps' layout and ``make
       rec-gate`` (runs/recovery.rst)
   * - P8
     - medium
     - No step counted the setup endpoints within 20 ps at SS (21 in 1.2,
       36 in the development run, 42 allowed).
     - ``eco/rec_gate.py`` counts them and fails over twice 1.2's count.
       The first make-built run reached 53, and the swaps' protected band
       went from 20 to 25 ps.
     - ``make rec-gate``
   * - P9
     - low
     - A margin miss in shift mode was traced by its endpoint alone, so a
       removal further up its path was never put back.
     - The timing of each mode writes the pins of each miss's worst path,
       and the put-back reads them.
     - The stage's put-back report (runs/recovery.rst)

The review also checked, and found holding, the final timing's settings
against sign-off's, paths between ``clk_core`` and ``clk_axi``, reset
paths, the clock network's exclusion, chains of hold cells within a round,
endpoints in several path groups, fill and tap cells, and hold at SS,
which never binds.

6 Review of the fault repairs of release 1.4
=============================================

The four repairs of release 1.4 (fill buffer pick, poison in the acceptance
cycle, the mask sweep's ways in its start cycle, an invalidation joining
its own domain's rekey pass) and the registered per-domain sweep flags were
reviewed once, by a reviewer who had no part in them, against the interface
and the specification. The review worked cases cycle by cycle in throw-away
simulations: every invalidation kind accepted from three cycles before to
three after a walker answer, 80 invalidations joining a rekey pass at pairs
2 to 107 with a rekey edge in every cycle around the probe's decision, two
answers of one page hitting on both ports, resets in mid-sweep, and an
every-cycle comparison of the registered sweep flags with their former
combinational form. It found no serious or moderate fault. Findings R1 to
R3 are listed below with their cover.

.. list-table::
   :header-rows: 1
   :widths: 5 7 32 32 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - minor
     - A merged entry 0 waits on walk 39 while entry 1 holds walk 1's
       answer of the same page. A lookup that hits both gets walk 39's
       answer, which interface A8 did not allow (it named the lowest walk
       id).
     - A8 leaves the choice among hitting fill buffer entries free, as the
       ports cannot see entry indices.
     - ``buffer_versions`` program (either answer, composed for the
       requested VPN)
   * - R2
     - minor
     - The comment on the probe-or-sweep decision counted from the former
       poison cycle, one cycle late.
     - The comment counts from the acceptance.
     - none needed (comment only; the synthesized netlist is unchanged)
   * - R3
     - minor
     - The port budget table gave the walker and invalidation inputs a
       pin register path of 50 ps. The invalidation request now also sets
       the fill buffer's poison registers and the sweep flags, and the
       walker answer reaches the entries' state.
     - The table names the paths and gives the slack measured on the
       final layout (specification, section 13.4).
     - whole sign-off of the release (slack)
