# ----------------------------------------------------------------------------
# cts_options.tcl
# Tree builder options of laypnr
# ----------------------------------------------------------------------------

# laypnr spends skew on data paths unless a bound is given. The bound leaves
# room under the 60 ps skew target for routing and the macro buffers.
lappend ::cts_args -max_skew 40 -no_inverters
