# ----------------------------------------------------------------------------
# route_detail_options.tcl
# Detailed router options of laypnr
# ----------------------------------------------------------------------------

# The router stops after an hour of wall time, with what is left in its
# report, so that a route that does not close still ends the stage.
lappend ::route_args -droute_time_limit 3600
