# ----------------------------------------------------------------------------
# eco_check.tcl
# Router markers and wiring faults of laypnr after the repair
# ----------------------------------------------------------------------------

detailed_route -check_only -output_drc $::reports/10_eco_drc.rpt

# Opens, dead ends and rings, traced by metal alone
set faults [check_wiring]
set out [open $::reports/10_eco_wiring.txt w]
puts $out [format "%-24s %10d" wiring_faults $faults]
close $out
