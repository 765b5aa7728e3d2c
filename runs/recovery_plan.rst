..
   ----------------------------------------------------------------------------
   recovery_plan.rst
   Plan of the power and area recovery, release 1.3
   ----------------------------------------------------------------------------

==========================================
Power and area recovery: plan
==========================================

1. Start
========

Release 1.3 is an ECO on the routed database of release 1.2 (commit
02e4dee, run r13). It changes no function, no constraint and no clock tree
cell. It gives back leakage by moving data-path cells to a higher
threshold, and area and power by removing hold cells that the routed
wires and the slower cells make redundant.

The table below gives 1.2's figures that the recovery works from.

.. table:: Release 1.2 at sign-off (run r13)

   ==================================  ============
   Figure                              Value
   ==================================  ============
   Placed cells                        100,100
   Hold cells (HB1 to HB4, hold*)      13,872
   Standard-cell leakage at SS         2.17 mW
   power_mw                            133.84
   cell_area_um2                       12,054.9
   Setup at SS, worst                  7.3 ps
   Hold at FF, worst                   8.5 ps
   SLVT share                          14.8%
   ==================================  ============

2. Timing of the ECO
====================

Each decision is made on OpenROAD's extraction of the layout, with the
kit's rules file and cut resistances, which is the extraction that
sign-off runs. The router's own extraction read hold up to 11.7 ps and
setup up to 38.4 ps apart from sign-off on 1.2's layout, so it is not
used (runs/correlation.rst).

Decisions are timed in the router's timer, one mode a session, with the
inputs of a gate switching one at a time. A second mode in the same
session lost its port drivers and reference clock pins. On register paths
this timer reads within 0.7 ps of sign-off. It reads paths from and to
ports up to 17.5 ps pessimistic, which only holds back changes there.

The ECO's figures, and the correlation with sign-off, come from
OpenROAD's timer, one mode and one corner a session, on the same
extraction. Its views drop the enable condition of the clock gates'
combinational arcs, as sign-off's views do. On 1.2's layout these
sessions read every endpoint of both modes within 0.01 ps of sign-off.

3. Margins
==========

The correlation bar allows 3 ps between the ECO's timing and sign-off's,
and a block timed flat in the core reads hold up to 6 ps worse than
alone. Both margins are their sum, 9 ps, and hold for every endpoint, not
only the boundary.

- Hold margin: every endpoint that a removal or a swap reaches keeps 9 ps
  of hold slack at FF and at SS, in func and in shift.
- Setup margin for swaps: every endpoint keeps 9 ps of setup slack at SS,
  or its slack before the swaps where that was less.

4. Order of the classes
=======================

The threshold swaps come first. They change no wire, so the start
extraction times them exactly. Hold cells that move to RVT delay more, and
the paths around them slow down, so more hold cells can then go. The hold
class reroutes, and is timed on a new extraction after each round.

5. Threshold swaps
==================

Candidates are the combinational cells of the data path. Registers,
latches, clock gates, macros, fill, the cells of the clock network and the
port buffers are left out. A port buffer is a cell on a port's net, or a
cell that the flow named as one (``input*``, ``output*``,
``scan_in_buffer*``, ``scan_out_buffer*``), since some sit behind a slew
buffer. The exclusive-or cells stay at LVT, because the FF view of their
RVT twin has an arc that its SS view lacks, which the router's timer
drops in a session of both corners.

The swaps run in two steps, SLVT to LVT and then LVT to RVT, each in tiers
by the worst setup slack through the cell at SS: 400, 200, 120, 80, 50 and
35 ps. After a tier, any endpoint whose slack fell under its limit gets
back the tier's swaps on its worst path and on the loads of that path's
nets. Names are compared as the database writes them, with escaped
brackets. If one stays under, the tier's swaps in its fan-in cone go back, and
if it still stays under, the whole tier. A cell that went back is not
tried again.

An endpoint's limit: one that started under 25 ps may lose at most
0.3 ps, and one that started at 25 ps or more must stay above 24.7 ps. The
band lies 5 ps above the 20 ps of the near-critical count, because the
hold rounds' rerouting costs setup too. The 0.3 ps covers slack that moves
by a few tenths of a ps between the first full timing and the incremental
updates, on paths that no swapped cell touches.

6. Hold cells
=============

Hold cells are the cells that the hold repair named ``hold*``: 13,872 in
1.2, of which 13,487 are HB1 to HB4 cells and 385 buffers. Delay cells
under other names buffer ports or slews and stay.

A hold cell may go when, at each corner and in each mode, the hold slack
through it less its own early delay at that corner, less a guard of
3 ps, keeps the hold margin, and every path from its driver keeps the
margin and the guard too. The FF delay is the early arrival step across
the cell. The SS early delay is the late step scaled by the derates (0.95
over 1.05). Shift mode's slacks come from a session of its own. The guard
covers the driver, which gets faster when the cell's input and its wire
loaded it more than the moved loads do: in a trial with a 1 ps guard one
endpoint fell 2.7 ps under its prediction this way.

Further rules of a round:

- One cell goes for each driver net, and one for each endpoint that the
  cell reaches, so that no two removals add up before the next timing.
- The driver that takes the loads must have 35 ps of setup slack, 10 ps
  above the swaps' 25 ps band, for the added load.
- No hold cell on a port's net, in the clock network or put back before
  is a candidate.

The loads move to the driver's net, the cell and its output net are
removed, and the driver's net is routed again, with the clock trunks kept
on M6 and M7. Fill goes into the gaps. The layout is extracted again and
each mode is timed in the router, which writes the pins of the worst path
of every endpoint under the hold margin. The next round puts back every
removal whose moved loads lie on such a path, at its old place, with its
old nets.

Round 1 removes. Round 2 only puts back, and keeps round 1's extraction
when it has nothing to put back. In the development runs a second
removing round took 672 more cells in 4.5 minutes, which CI's time could
not spare.

At the end, ``eco/rec_gate.py`` compares OpenROAD's timing of the final
layout with that of 1.2's layout on the same extraction, endpoint by
endpoint. It fails on an endpoint under the hold margin at either corner
and in either mode that lost more than 0.5 ps, on negative slack, and
when the setup endpoints within 20 ps at SS more than double. Setup
endpoints under the margin that lost more than 0.5 ps are listed as
notes. The swaps keep the setup margin by their own rule, checked by
``signoff run --only slack`` on the layout after the swaps. After the
rerouting, the SDC's port delays follow the register nearest the mean
clock arrival, and another register may then be nearest (section 9).

7. What no class touches
========================

- the clock tree: its buffers, gates, thresholds and places
- the order of the scan chains
- the port buffers
- the names of registers
- the place of any cell that stays

8. Checks
=========

- ``signoff run --only slack`` on the layout after the swaps, and again on
  the final layout, before the class after it is judged.
- ``signoff run --only drc,lvs`` on a trial with RVT cells beside LVT and
  SLVT cells (327 cells, passed).
- A check that every master of the final DEF has a LEF, a Liberty view at
  SS and at FF, and a layout (``make check-views``).
- The correlation of the final layout against ``signoff run --only
  slack``, endpoint by endpoint (``make rec-correlation``).
- The whole sign-off with [frozen], and the project's checks on the
  recovered netlist: scan shift, four-state, equivalence, clock and
  rules.

9. Known risks
==============

- Rerouting thousands of nets changes the coupling of neighbouring
  wires, clock nets included. The clock tree is frozen, but its arrivals
  move by tenths of a ps.
- The SDC gives port delays against the clock pin of the register nearest
  the mean arrival (``at_mean_arrival``). In a trial the rerouting made
  u_fill_buffer.g_entry[34].xlate_q[38] the nearest in place of
  u_fill_buffer.entry_state[37][1], 2.30 ps later, so every input port
  path lost that much setup and every output port path gained it. The
  path from ilk_req_vpn[21] to u_instruction_port.req_ready went from
  7.26 to 5.48 ps that way, with no cell of its own changed.
- The router's timer is pessimistic on port paths, so cells there tend to
  keep their threshold and hold cells there tend to stay.

10. Review
==========

The plan was reviewed once by a reviewer who had no part in it, and fixed.
The findings and their cover are in the project's review table
(doc/design_review.rst, section 5).
