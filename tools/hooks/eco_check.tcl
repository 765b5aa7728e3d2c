# ----------------------------------------------------------------------------
# eco_check.tcl
# Router markers and wiring faults of laypnr after the repair
# ----------------------------------------------------------------------------

# The repair rounds reroute clock nets whose registers they moved and left
# five rings of wire on M1 of clock leaf nets in runs g6 and h0.
# finish_route opens such rings and mends markers; on the repaired layout
# of run h0 it took the five rings to none in 7 s, with no marker after.
set left [finish_route]
puts "finish_route: $left left"

detailed_route -check_only -output_drc $::reports/10_eco_drc.rpt

# Opens, dead ends and rings, traced by metal alone
set faults [check_wiring]
set out [open $::reports/10_eco_wiring.txt w]
puts $out [format "%-24s %10d" wiring_faults $faults]
close $out
