# ----------------------------------------------------------------------------
# session.tcl
# Effort of every laypnr session
# ----------------------------------------------------------------------------

# High effort adds setup repair rounds and places again on new logic. On
# the placement of one run, repair behind the clock tree reached -125 ps at
# SS at high effort and -241 ps at normal effort, in 5 minutes against 1.5.
set_effort high
