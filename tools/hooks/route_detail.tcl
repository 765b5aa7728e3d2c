# ----------------------------------------------------------------------------
# route_detail.tcl
# Hold repair and wiring check of laypnr after routing
# ----------------------------------------------------------------------------

# Hold on extracted wires, rerouted and undone where a round loses. Slew
# repair takes the scan enable too, which stays under case analysis.
set rules [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
repair_routed_timing -skip_layers -rounds 2 -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $rules] -design_args -case_ports

# The router's report is written where its first call ends, before the
# repair rounds route again, so the final wires are counted once more.
detailed_route -check_only -output_drc $::reports/9_droute_drc.rpt

# Opens, dead ends and rings, traced by metal alone
set faults [check_wiring]
set out [open $::reports/9_droute_wiring.txt w]
puts $out [format "%-24s %10d" wiring_faults $faults]
close $out
