..
   ----------------------------------------------------------------------------
   signoff_h4.rst
   Whole sign-off of run h4
   ----------------------------------------------------------------------------

==========================
Whole sign-off of run h4
==========================

1. Run
======

Run h4 is the flow of commit e106aa7 at eight threads. Its stages up to
detailed placement are those of run h0 and its clock tree and routing
those of run h3, taken over by their content keys, and its ECO, final and
GDS stages ran anew (runs/clock_layers.rst). ``signoff run
signoff/l2tlb.toml -j 10 --record`` ran on its final layout in 69 minutes
and ended in SIGNOFF PASS:

::

   PASS  slack        36 of 36 items passed, 704 s
   PASS  ir           2 of 2 items passed, 931 s
   PASS  drc          3 of 3 items passed, 1028 s
   PASS  routing      6 of 6 items passed, 1183 s
   PASS  clocks       16 of 16 items passed, 3680 s
   PASS  sdc          21 of 21 items passed, 3681 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS l2tlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The signoff/pending list held one row, ``rules_trunk_layers``, which names
the project's rule report and no check of the sign-off. The figures went
to runs/signoff.csv.

2. Figures
==========

The table below sets the figures of run h4 against the last whole
sign-offs of runs g6 and z. The run g6 column is from its sign-off log,
whose clock check had not ended when it was read.

.. table:: Whole sign-off figures

   ==========================  ==============  ==============  ==============
   Figure                      Run z           Run g6          Run h4
   ==========================  ==============  ==============  ==============
   Setup slack, func SS        2.5 ps          -19.6 ps        7.2 ps
   Hold slack, worst corner    8.2 ps          met             1.2 ps (FF)
   Clock latency, clk_core     not read        not read        389.4 ps
   Clock skew                  not read        not read        54.7 ps
   Port register skew          48.0 ps         not read        29.0 ps
   Clock slew, TT              79.3 ps         not read        34.8 ps
   Static drop, VDD / VSS      3.27 / 3.39%    1.28 / 1.28%    1.28 / 1.28%
   Power, SS                   134.4 mW        not read        133.6 mW
   Wire length                 1,306,530 um    not read        1,275,970 um
   Cell area                   11,903.9 um2    not read        11,779.7 um2
   ==========================  ==============  ==============  ==============

The limits are 60 ps of clock skew in the project's clock check, 43.5 ps
of port register skew and 60 ps of clock slew at TT in the sign-off, and
2% of drop on each rail.

3. Flow and sign-off side by side
=================================

The ten worst setup endpoints of clk_core in the flow's own timing at SS
(the final database with its extracted SPEF, read again in one session with
the fast corner) are listed below beside the sign-off's slack for the same
endpoint. The sign-off's report lists the five worst endpoints of each
group, so an endpoint that is not among them is given as above 11.0 ps,
its fifth worst.

.. table:: Setup slack at SS, flow and sign-off (ps)

   ===============================================  ======  =========
   Endpoint                                         Flow    Sign-off
   ===============================================  ======  =========
   ``u_response.g_port[1].xlate_register[22]``      1.4     > 11.0
   ``u_fill_buffer.answer_xlate_q[15]``             2.5     > 11.0
   ``u_response.g_port[1].xlate_register[20]``      4.4     > 11.0
   ``u_response.g_port[1].xlate_register[17]``      4.5     > 11.0
   ``u_data_port.req_ready``                        8.5     7.2
   ``u_fill_buffer.entry_state[20][2]``             8.7     8.4
   ``u_instruction_port.req_ready``                 8.8     7.9
   ``u_fill_buffer.g_entry[38].u_answer_gate`` ENA  9.8     > 11.0
   ``u_fill_buffer.answer_rob_q[10]``               10.0    > 11.0
   ``u_fill_buffer.entry_state[18][2]``             10.2    11.0
   ``u_response.buffer_hit_event[0]``               10.4    7.5
   ===============================================  ======  =========

The last row is the sign-off's second worst endpoint, which is eleventh in
the flow. On the endpoints that both list, the sign-off reads 0.9 to
2.9 ps less on the port paths (``req_ready``, ``buffer_hit_event``) and
within 0.8 ps on the fill buffer's entry state. The flow's four worst
endpoints, on the response and fill buffer translation registers, have at
least 6.5 ps more in the sign-off.

4. Project checks on the same layout
====================================

``make check-clock``, ``check-rules``, ``check-route``,
``check-floorplan``, ``scan-shift``, ``x-check``, ``x-check-netlist`` and
``equivalence`` were run on run h4 beside the sign-off. All exited with 0.
The rule report kept one item open:

::

   OPEN   trunk_layers                 17 wires below M6 away from pins, on 3 of 469 trunk nets; 29091 um of trunk on M6/M7

The clock check read 55.0 ps of clk_core skew at SS and 37.8 ps at FF, the
scan shift passed all 8 chains, and the equivalence proof passed in 66 s.

5. Not checked
==============

- Run h4 reused earlier stages by their content keys. ``make flow`` was
  then run at eight threads in a clean clone of commit 78b9f8b with an
  empty build folder (run r, 16 minutes): every stage's timing summary and
  the final DEF, less its comment lines, equal run h4's, and ``make
  handoff`` passed on it in 22 s. The whole sign-off was not run a second
  time on run r.
- The hold slack at FF is 1.2 ps in the sign-off against 10.1 ps in the
  flow's own timing, which reads both corners in one session.
- The macros' timing and power are estimates, as the sign-off notes,
  because their views are typical only.
