# ----------------------------------------------------------------------------
# route_detail.tcl
# Detailed routing of signals and clocks
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

open_corners 8_groute
estimate_parasitics -global_routing
read_built_sdc

# The layer ranges of global routing hold here too.
set trunk_layers  {M6 M7}
set leaf_layers   {M2 M5}
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]

# ============================================================================
# Trunk spacing
# ============================================================================

# The trunks' rule of twice the spacing is taken off here. With it they
# could not pass the supply stacks' pads on their tracks and stepped round
# them through M5 and M4, 3,235 times on 135 nets (run h0); without it 5
# wires on 2 nets (run t1). Taken off before global routing as well, the
# trunks came out 13 ps later on average and clk_core's skew read 67.5 ps
# (run h2).
set unruled 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr unruled
    }
}
puts "trunk rule taken off $unruled nets"

# ============================================================================
# Route
# ============================================================================

# The kit has no antenna rules, so the router's antenna cure finds nothing.
set route_layers $signal_layers
set route_args [list -bottom_routing_layer [lindex $route_layers 0] \
    -top_routing_layer [lindex $route_layers end] \
    -output_drc $reports/9_droute_drc.rpt -verbose 1]
run_hook route_detail_options
set route_start [clock seconds]
detailed_route {*}$route_args
set route_seconds [expr {[clock seconds] - $route_start}]

# Signal nets with two or more pins and no wire
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
set out [open $reports/9_droute_nets.txt w]
puts $out [format "%-24s %10d" unrouted_nets $unrouted]
close $out

# Hold is repaired again on extracted wires, keeping the same margin, and
# setup beside it.
set hold_margin 20
use_routed_cells
run_hook route_detail

# ============================================================================
# Reports and save
# ============================================================================

set out [open $reports/9_droute_time.txt w]
puts $out [format "%-24s %10d" route_seconds $route_seconds]
puts $out [format "%-24s %10d" threads $::env(THREADS)]
close $out
report_vt_mix $reports/9_droute_vt.txt

# Extraction drops the router's patches, so the database is written first.
save_stage 9_droute 1
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/9_droute.spef
read_spef $build/9_droute.spef
report_corner_timing $reports/9_droute
