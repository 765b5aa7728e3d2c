..
   ----------------------------------------------------------------------------
   plan.rst
   Plan of the set hash ECO
   ----------------------------------------------------------------------------

==========================================
ECO plan: set hash of release 1.2
==========================================

1 Change
========

Round two of the set hash gains a second ``chi`` step ahead of the fold
(specification, section 5.3). The change is one function of
``rtl/l2tlb_pkg.sv``, which the bank (stage L1) and the sweep engine's
probe both call. The bank bit, round one, the port register and every other
register stay as in release 1.1, and no register or stage is added.

The change goes as one patch, ``eco/hash.patch``, against the RTL, the
reference model and the testbench of release 1.1. ``make`` applies it to a
copy in ``build/eco/src``, which ``eco/design.json`` lists. The frozen RTL,
testbench, constraints and flow scripts are not edited, so ``make flow``
still rebuilds the database of release 1.1.

2 Steps
=======

The ECO is a scripted stage on the final database of release 1.1.

1. The patched RTL is synthesized by the flow's own synthesis rule and
   script. This netlist is the ECO's ``files.synth``.
2. ``eco/cones.py`` simulates the routed netlist of 1.1 and the new
   netlist on the same 4,096 random patterns, with registers, macros and
   input ports as shared free inputs. Endpoints whose patterns differ have
   changed. The new cone of each is copied back from the endpoint until a
   net of the new netlist has the patterns of a routed net, which then
   stands for it. The edit list names the copied cells, their nets and the
   endpoint pins that move.
3. ``eco/hash_eco.tcl`` opens the routed database, removes the fill, and
   applies the edit list. Logic that no longer reaches a load is removed,
   back to registers, ports and macros. The copied cells start at the mean
   of their pins, join the channel fence of the ways that they drive, and
   are legalized with every cell of the start database LOCKED. The changed
   nets are routed incrementally.
4. Repair sizes the new cells and adds buffers only. Every cell of the
   start database is dont_touch, so no start cell changes size or place,
   no register or clock sink moves, and no clock group is delayed.
5. Fill, the final database, its DEF and parasitics, and the GDS.

3 Expected size
===============

The change reaches 152 endpoints: the address pins of the 16 way macros
(8 each), the 8 bits of ``l2_set_q`` in each bank and the 8 bits of the
sweep engine's ``probe_set_q``. The edit list copies 550 cells, mostly the
way address multiplexers (143 OAI22) and the hash's XOR and AND-NOT gates.
The old hash cones and their buffers become dead and are removed.

4 Sign-off
==========

``signoff/l2tlb_eco.toml`` includes the locked limits and adds a
``[frozen]`` table with the final DEF of release 1.1 as its start. It keeps
ports, pins, pin_order, outline, clock_tree and placement. The removed
cells are listed under ``except``, since the patch removes them on purpose.

The ECO keeps the targets that release 1.1 met: setup at SS and hold at FF
with OCV and uncertainty, clk_core skew within 60 ps and insertion near
380 ps, clock slew and port register skew, drop within 2% per rail, SLVT
within 25%, padding, reserved tracks, DRC, LVS and a clean rule report.

5 Timing budget
===============

The second ``chi`` step adds one AND-NOT and one XOR level in L1, about
50 ps at SS. In run r11 the worst macro address path met setup with
129.9 ps to spare. The new cones drive the eight way multiplexers of a bank
from one cell, where 1.1 had repair buffers, so repair buffers those nets
again.
