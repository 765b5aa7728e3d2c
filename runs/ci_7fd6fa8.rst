..
   ----------------------------------------------------------------------------
   ci_7fd6fa8.rst
   CI run at commit 7fd6fa8: its time against the aim
   ----------------------------------------------------------------------------

========================
CI run at commit 7fd6fa8
========================

``bash .ci/run`` passed on commit 7fd6fa8, the landing commit of release
1.0, in 996 s (16.6 minutes), as the CI service reported it. The service
keeps no output of a run that passes, so its step times are not on record.

The time is within the aim of 30 minutes (1,800 s). The table below sets
it against the earlier runs on record.

==============  ===========  =============================================
Commit          CI time      Where measured
==============  ===========  =============================================
dfc5e08         3,582 s      CI service
193b5bc         2,697 s      CI service
6e175ca         1,011 s      local run in a clean clone (runs/ci_6e175ca.rst)
7fd6fa8         996 s        CI service
==============  ===========  =============================================

The fall from 2,697 s at 193b5bc was not traced to a single change. In
the local run at 6e175ca the flow took 802 of the 1,011 s. The aim is met,
so no step was shortened.
