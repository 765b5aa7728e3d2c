.. ============================================================================
.. protocol_model.rst
.. Murphi models of the speculation protocol
.. ============================================================================

=========================================
Opossum-L2TLB speculation protocol models
=========================================

1 Design
========

The speculation protocol of the fill buffer is checked by two explicit-state
Murphi models in ``model/murphi``. The message model
(``l2tlb_message.m``) treats lookups, walker requests and answers, fill
answers, retire, squash, install, invalidation and rekey as atomic events in
any order, and turns every event that the receiving state does not expect
into an error. The cycle model (``l2tlb_pipeline.m``) clocks one bank's L2,
L3 and L4 stages together with the fill buffer, the way array, the metadata
word, the replacement log, the install engine and the page probe, one rule
firing per ``clk_core`` cycle.

Both models follow every translation copy with a ghost age. A copy is
unchanged when read from the walker. An accepted invalidation that covers
it makes it changed, and its ``inv_done`` makes it covered. A response, an
install or an array entry that carries a covered copy is an error.

The models are checked by rumur, whose generated C is compiled with
``cc -O2 -mcx16 -pthread``. Fields that a state does not use are undefined,
so that they do not multiply the states.

2 Message model
===============

2.1 Contents
------------

The model holds the following state.

==================  ==========================================================
Part                Contents
==================  ==========================================================
core                last retired tag, instructions in flight, one lookup per
                    tag (offered, accepted, pending, answered)
fill buffer         entries with request, epoch, tag, primary, state
                    (walking, waiting, filled, faulted) and retired,
                    squashed, answered and poisoned flags, credit count
walker              one outstanding walk per walk id
array               one set, one way per domain, large-page flag per domain
rekey               epoch and sweep busy per domain
invalidation        kind, domain, ASID, VPN, array step done
==================  ==========================================================

The environment offers a lookup as an instruction enters the window, and the
lookup transfers at once when an entry can be reserved, else it waits with
valid high. The walker answers any walk at any time with a fault, a 4 KB
page or a 2 MB page that covers both VPNs. The core retires the oldest
answered instructions and squashes any suffix of the window. Squash, retire,
invalidation, array step, sweep and ``inv_done`` are separate events, so
that each can fall between any two others.

2.2 Sizes
---------

The sizes below are the smallest at which two requests collide on an entry,
a way and a domain.

==================  =====  ==================================================
Item                Size   Note
==================  =====  ==================================================
fill entries        2      scalarset
domains             2      scalarset, one way each
ways                2      one set
VPNs                2      scalarset, both in one 2 MB page
ASIDs               1      scalarset
ROB tags            2      window of 2, equal to the tag count
epochs              2      wraps after two rekeys
disturbing events   1      one rekey or one invalidation per run
==================  =====  ==================================================

2.3 Properties
--------------

The model checks the properties below.

===========  =================================================================
Class        Check
===========  =================================================================
ownership    a walk answer finds its own entry walking; a fill answer finds
             its own lookup pending and owned by that entry; a pending lookup
             has exactly one entry; an entry in flight owns its lookup; a
             secondary waits on a walking primary; credit equals the
             accepted lookups
data         every response matches the request's domain, ASID and page; no
             response, install or array entry carries a covered translation;
             no valid way keeps a stale epoch once its sweep has ended; every
             unpoisoned entry holds its domain's current epoch; no buffer hit
             on a stale-epoch entry
order        install only after retire and after the entry answered; retire
             and squash by tag age
deadlock     from every state a state is reachable in which no lookup is
             accepted or pending (liveness), and no state is without a move
===========  =================================================================

3 Cycle model
=============

3.1 Contents
------------

The cycle model holds one bank with two ways in one set, two fill buffer
entries, the L3 register with its registered array result, the L4 response
register, the install engine, the metadata word with its pseudo-LRU bit, one
replacement log record and a page invalidation with its probe. In each
cycle the environment chooses who takes the bank slot (a lookup of either
VPN, the install engine, the probe or nobody), which walk answers, which
page is invalidated, which answered entry retires and whether the log
commits.

The cycle keeps the stated timing:

- L3 searches the fill buffer and allocates in the same cycle, so the next
  lookup sees the allocation.
- A walker answer in the allocation cycle reaches the secondary allocated in
  that cycle.
- The install reads the set in one bank slot and writes it in a later one,
  and its entry stays searchable until two cycles after the write.
- An invalidation poisons the buffer at acceptance, and the probe reads and
  clears the set in two later bank slots.
- ``inv_done`` waits for the probe's write, for the poisoned entries'
  responses and for the responses of lookups that read the array before the
  probe's write.

3.2 Properties
--------------

The cycle model checks the properties below.

===========  =================================================================
Class        Check
===========  =================================================================
ownership    a walk answers its own walking entry; a secondary waits on a
             walking primary; no second walk for a page that is walking
data         no response or array entry carries a covered translation; no
             miss on a page resident in the array; one copy of a page in the
             set
order        no metadata update is lost between an install and a log commit
deadlock     from every state a state is reachable with an empty fill buffer
             and no invalidation busy (liveness)
===========  =================================================================

4 Running the models
====================

``model/murphi/run_models.sh`` builds and checks both models with 4 threads
and a limit of 300 s each. It prints one PASS or FAIL line per model and
exits non-zero on a rumur or compiler error, a property violation, a
deadlock, a failed liveness property or a time-out. Its outputs go to
``build/model``. It does not run in CI.

The measured runs are listed below (rumur 2025.02.02, gcc 12.4, 4 threads).

==================  ===========  ========  ====================================
Model               States       Time      Result
==================  ===========  ========  ====================================
``l2tlb_message``   7,862,098    115 s     no error, liveness proved
``l2tlb_pipeline``  346,232      33 s      no error, liveness proved
==================  ===========  ========  ====================================

About 84 s of the message model's time is state exploration and the rest
the liveness proof. With a second liveness property (fill buffer drained and
``inv_done`` reached) the message model took 244 s and 299 s in two runs, too
close to the limit, so that property is checked in the cycle model only.

5 Limits of the models
======================

The message model leaves out the following, to stay within the time limit:

- a second ASID and the global bit, and therefore the ASID invalidation
  kind, which equals the domain kind with one ASID,
- more than one rekey or invalidation per run, so a rekey during an
  invalidation, a second invalidation and the epoch wrap after two rekeys
  are not reached (the epoch invariant of section 2.3 covers the wrap),
- way masks other than one way per domain, mask changes and their sweeps,
  victim choice and the replacement log,
- 1 GB pages, the lookup ports (a lookup is known by its ROB tag), the
  walker flush and every reset,
- a window of more than two instructions. The full buffer is reached with
  the oldest lookup waiting behind a younger lookup's entry and a retired or
  squashed entry, not behind two younger lookups.

The cycle model leaves out the other bank, so only one lookup reaches L3 in
a cycle, and it has one domain, one ASID and 4 KB pages. It has no rekey or
sweep, no retire order (any answered entry may retire), no squash, and only
the page invalidation with its probe. The bank slot wait of the engines is
not bounded, so the limit of three cycles is not checked, and a fill answer
takes any free L4 slot without the port's ready drop.

6 Rules settled by the models
=============================

The rules below were needed to make the models pass or to build them where
the specification says nothing. Each is written as the specification should
state it.

==  ==========================================================================
Id  Rule
==  ==========================================================================
S1  A request whose epoch is no longer current when it reaches L3 allocates
    its entry poisoned. It answers its own lookup and neither hits, accepts
    a merge nor installs.
S2  ``inv_done`` waits until every poisoned entry that has not answered has
    driven its response or been squashed, whatever its state (walking,
    waiting on a primary, filled or faulted).
S3  A response counts as sent in the cycle in which L4 drives it.
    ``inv_done`` rises no earlier than the cycle in which the last response
    of a poisoned entry, or of a lookup that read the array before the
    probe's write, is driven.
S4  The install's metadata update is the bank's one metadata
    read-modify-write. A log commit does not start while an install is in
    flight, nor in the cycle in which an install takes its read slot.
S5  A squash never drops a retired entry or a retired log record. By the age
    rule a retired tag has one of the largest ages, so any squash would
    otherwise drop every retired entry that waits to install.
S6  When a lookup waits for credit, a retired entry counts as older than
    every entry in flight when the oldest answered entry gives up its
    install.
S7  The walk answer of a poisoned primary fills the secondaries that merged
    before the poison. They are poisoned by the same match, and each answers
    its own lookup only.
S8  "No matching entry remains in the fill buffer" means that every matching
    entry is poisoned. Poisoned entries may remain until S2 is met.
S9  A squashed primary whose walk is still out keeps its slot, and its
    answer still fills its secondaries. ``inv_done`` does not wait for the
    squashed primary itself.
==  ==========================================================================

S1, S2, S3 and S5 close holes in the specification. Under the specification
as written, S1 and S2 fail the message model (section 7) and S3 fails the
cycle model. S4 concerns replacement only, because a lost pseudo-LRU update
costs hit rate and not a translation. S6 to S9 settle wording.

The same-cycle comparison of both ports' misses can meet two equal requests
only around a rekey. Equal requests select one bank under one key, and each
bank passes one lookup a cycle. A request that entered its port register
before the rekey can take the other bank and meet an equal request in L3.
The instruction port's miss is then stale and poisoned by S1, so the data
port's miss must walk by itself. This follows from the arbitration rule and
is not in the one-bank cycle model.

7 Counterexamples as testbench cases
====================================

The testbench covers the counterexamples as the table shows. Each case was
also run alone against the fault beside it, planted in a copy of the RTL
outside the repository and simulated without the RTL's assertions, and it
failed there.

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Case
     - Testbench cover
     - Planted fault and result
   * - 7.1
     - The directed stale-epoch case of ``+test=review``.
     - With stale entries searchable, four lookups after the rekey are
       answered by an entry of the old epoch.
   * - 7.2
     - Two cases of ``+test=invalidate``. Six lookups of one page share one
       walk, hits on their port hold the answers back, and the invalidation
       is accepted 1 to 8 cycles after the walker answer. The secondary of
       a squashed primary gets its answer 0 to 16 cycles after acceptance.
     - With ``inv_done`` ignoring filled entries that have not answered,
       two to four of the six answers leave after ``inv_done`` at every
       offset. With ``inv_done`` ignoring every poisoned entry, the
       secondary answers after ``inv_done`` for answers 13 to 16 cycles
       after acceptance.
   * - 7.3
     - Two cases of ``+test=invalidate``. The walker answers 0 to 16 cycles
       after acceptance, across the probe's write. A resident page is hit
       in every cycle across its invalidation, in eight phases.
     - With ``inv_done`` ignoring every poisoned entry, the answer leaves
       after ``inv_done`` for answers 14 to 16 cycles after acceptance.
       With ``inv_done`` one cycle before the last hit that read the set
       before the probe's write, hits with the old PPN leave after
       ``inv_done``.
   * - 7.4
     - The same-page misses of ``+test=review`` with answers in the merge
       cycle (finding R3).
     - Without the forward of the walker answer to an entry allocated in
       its cycle, a secondary is never answered.
   * - 7.5
     - Two cases of ``+test=invalidate``. An entry retires in cycle r and
       the invalidation is accepted in r - 4 to r + 8. In the other, the
       page is looked up in every cycle across its install, in four
       phases.
     - With poisoned entries allowed to install, the page hits with the
       old PPN after ``inv_done`` for r - 4 to r - 1. With the entry leaving
       the buffer in the install's write cycle, a lookup walks again in all
       four phases.

Some weaker faults pass, and they show the design's margin. In the
resident case, ``inv_done`` in the same cycle as the last old hit is
allowed by S3 and passes, and so does a copy without the three drain
cycles after the probe, because the probe's done pulse already comes two
cycles after its write. In the 7.5 case, a copy that only ignores the
install's cancel passes the whole ``+test=invalidate`` run. The probe and
the install share the bank's engine, so the probe reads the set only
after an accepted install has written it, and clears the entry. For the
same reason the copy in which poisoned entries install passes for
r + 0 to r + 8, and only an invalidation before the retire reaches an
install that writes after the probe. The cancel itself is therefore not
seen at the ports.

The same-cycle misses of both ports that section 6 describes are placed
on a rekey edge by ``+test=rekey``, once with each port's request stale.
A copy that merges the data port's miss onto a stale instruction port's
miss walks once instead of twice, and fails.

Each counterexample below is given as stimulus at the block's ports. A
lookup that transfers in cycle 0 is searched in L3 in cycle 4 and answered
in cycle 5. "Domain 1" has a nonzero key, and "A" is one of its VPNs.

7.1 Stale-epoch entry hits (S1)
-------------------------------

The message model found this with the specification's rule, in which a
stale request's entry is only kept from installing.

=====  =======================================================================
Cycle  Stimulus and check
=====  =======================================================================
0      ``ilk`` request VPN A, domain 1, ROB 1
1-3    REKEY bit 1 takes effect in one of these cycles (run each)
4      the lookup misses, ``ptw_req`` for A with id e
later  walker answers id e with PPN P
later  after ``ilk_rsp`` for ROB 1, ``dlk`` request VPN A, domain 1, ROB 2
check  a second ``ptw_req`` for A is issued for ROB 2; retiring ROB 1 does
       not increment INSTALLS
=====  =======================================================================

7.2 Filled entry answers after inv_done (S2)
--------------------------------------------

With ``inv_done`` waiting only for poisoned walking entries, a filled entry
whose response had not left when the invalidation was accepted answered
with the old page after ``inv_done``.

=====  =======================================================================
Cycle  Stimulus and check
=====  =======================================================================
0      ``ilk`` request VPN A, domain 1, ROB 1; miss, walk id e
w      walker answers id e with PPN P
w+1    ``inv_req`` page, VPN A, domain 1 (repeat for w+1 to w+8, and keep
       ``ilk`` requests valid so that the fill response waits for a slot)
check  ``ilk_rsp`` for ROB 1 is driven no later than the ``inv_done`` cycle;
       no response carries P for A after ``inv_done``
=====  =======================================================================

The message model also reaches the case through a secondary: ``ilk``
request VPN A ROB 5 walks, ``dlk`` request VPN A ROB 4 merges onto it, a
squash of ROB 5 drops the primary, then the page invalidation of A is
accepted and the walker answers. The response for ROB 4 must be driven no
later than ``inv_done``.

The stimulus above cannot reach the hazard in the RTL with one lookup. A
walker answer drops ready on both ports for one cycle, so the fill answer
finds a free response slot and leaves 6 cycles after the walker answer
even under hits in every cycle. A page probe takes 15 to 16 cycles from
acceptance to ``inv_done``, measured with a copy of the RTL whose
``inv_done`` ignores filled entries, so the response always leaves first.
The testbench therefore has six lookups of A on ``ilk`` merge onto one
walk. Their answers share the one free slot that the walker answer opens,
and the rest leave about one every 6 cycles behind the hits, the last 28
to 36 cycles after the walker answer. Five or six of them still wait at
acceptance, and with the faulty copy two to four leave after ``inv_done``
at every offset.

7.3 Poisoned response still in L4 at inv_done (S3)
--------------------------------------------------

The cycle model found this when ``inv_done`` counted a fill answer as sent
in the cycle that loads L4.

=====  =======================================================================
Cycle  Stimulus and check
=====  =======================================================================
0      ``ilk`` request VPN A, ROB 1; miss, walk id e
5      ``inv_req`` page, VPN A
p      the probe has written; walker answers id e in cycle p or p+1
check  the response for ROB 1 is driven no later than the ``inv_done``
       cycle. Repeat with A resident in the array and ``ilk`` hits to A every
       cycle across the invalidation: no hit response after ``inv_done``
=====  =======================================================================

7.4 Walker answer in the merge cycle
------------------------------------

Removing the forward of a walker answer to an entry allocated in the same
cycle leaves the secondary waiting on a filled primary, and its lookup is
never answered.

=====  =======================================================================
Cycle  Stimulus and check
=====  =======================================================================
0      ``ilk`` request VPN A, ROB 1
1      ``ilk`` request VPN A, ROB 2
4      ROB 1 misses, ``ptw_req`` for A with id e
5      walker answers id e (repeat with the answer in cycles 4 to 6)
check  one ``ptw_req`` for A, one response each for ROB 1 and ROB 2
=====  =======================================================================

7.5 Install against invalidation and lookups
--------------------------------------------

An install that writes after its entry was poisoned leaves the old page in
the array after ``inv_done``. A lookup that reads the set just before the
install's write must still hit the entry in the fill buffer.

=====  =======================================================================
Cycle  Stimulus and check
=====  =======================================================================
0      ``ilk`` request VPN A, ROB 1; walk answered with PPN P; response
r      ``rob_retire`` ROB 1
r+k    ``inv_req`` page, VPN A (run k = 0 to 8)
r+k    in a second run, ``ilk`` lookups of A every cycle from r to r+10
       instead of the invalidation
check  after ``inv_done`` a lookup of A walks again and never returns P;
       in the second run exactly one ``ptw_req`` for A
=====  =======================================================================

The lost metadata update of S4 is not visible at the ports. It needs an
assertion in the RTL that no log commit starts while an install is in
flight or starting.

8 Mutation check
================

Each model was copied with one rule broken and checked again. Every copy
failed, which shows that the properties can fail.

=================================================  ==========  ========================================
Broken rule                                        Model       Failing property
=================================================  ==========  ========================================
poisoned walking entries accept merges             message     fill answer after ``inv_done`` carries
                                                               an invalidated translation
``inv_done`` waits for walking entries only        message     same
stale request's entry not poisoned                 message     unpoisoned entry holds the current
                                                               epoch
install writes although its entry is poisoned      cycle       no invalidated translation in the array
                                                               after ``inv_done``
no forward of the walker answer when allocating    cycle       secondary waits on a walking primary
``inv_done`` ignores L4                            cycle       response after ``inv_done`` carries an
                                                               invalidated translation
log commit starts with an install read             cycle       metadata update lost
=================================================  ==========  ========================================

The run script was also given a broken copy of each model and printed FAIL
for both with exit status 1. Its time-out path was not exercised.
