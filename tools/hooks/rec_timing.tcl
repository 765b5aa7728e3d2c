# ----------------------------------------------------------------------------
# rec_timing.tcl
# Timer settings of the recovery sessions
# ----------------------------------------------------------------------------

# Inputs of one gate that carry one signal switch one at a time, as
# sign-off times them. Together, an AOI222 read 11.5 ps where sign-off
# read 29.3 ps.
set_joint_inputs 0
