# ----------------------------------------------------------------------------
# port_slack.tcl
# Worst slack at each port, model or flat block
# ----------------------------------------------------------------------------

# The session writes figures only. compare_slack.py sets the two views side
# by side.

set handoff $::env(HANDOFF_DIR)
set corner  $::env(CORNER)
set view    $::env(VIEW)
set out     $::env(SLACK_OUT)
set design  [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "l2tlb"}]

# ============================================================================
# Design
# ============================================================================

if {$view eq "model"} {
    read_liberty $handoff/${design}_$corner.lib

    # Wrapper with one model instance behind ports of the same names, taken
    # from the header of the hand-off netlist
    set declarations {}
    set in [open $handoff/$design.v]
    set header_done 0
    while {[gets $in line] >= 0} {
        if {!$header_done} {
            set header_done [regexp {\);\s*$} $line]
            continue
        }
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
            lappend declarations [list $direction [string trim $range] $name]
        } elseif {[string trim $line] ne ""} {
            break
        }
    }
    close $in

    set wrapper [file join [file dirname $out] ${design}_model_wrapper.v]
    set names [lmap item $declarations {lindex $item 2}]
    set text [open $wrapper w]
    puts $text "module ${design}_wrapper ([join $names {, }]);"
    foreach item $declarations {
        lassign $item direction range name
        puts $text "  $direction $range $name;"
    }
    puts $text "  $design model ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $text "endmodule"
    close $text

    read_verilog $wrapper
    link_design ${design}_wrapper
} else {
    foreach lib $::env(CORNER_LIBS) {
        read_liberty $lib
    }
    read_verilog $handoff/$design.v
    link_design $design
    read_spef $handoff/${design}_$corner.spef
    report_parasitic_annotation
}

# ============================================================================
# Constraints
# ============================================================================

# Clocks as the hand-off functional SDC defines them, and nothing else of it
set in [open $handoff/${design}_func.sdc]
foreach line [split [read $in] \n] {
    if {[regexp {^\s*create_clock\M} $line]} {
        eval $line
    }
}
close $in
set_propagated_clock [all_clocks]

# Both sides see the same plain boundary: zero delay at every data port
# against both clocks, a 10 fF load, scan_mode held and no derate.
set held [get_ports scan_mode]
set data_inputs [lsearch -all -inline -not -exact [all_inputs -no_clocks] $held]
foreach clock [all_clocks] {
    set_input_delay  0 -clock $clock -add_delay $data_inputs
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
}
set_load 10 [all_outputs]
set_case_analysis 0 $held

# ============================================================================
# Slack by port
# ============================================================================

report_units

# A port without paths reads INF, or 0 where it is left unconnected, so
# a zero is checked against a path search.
proc port_slack {object min_max} {
    set slack [get_property $object slack_$min_max]
    if {$slack in {INF -INF}} {
        return none
    }
    if {$slack == 0} {
        set side [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
        if {[llength [find_timing_paths $side $object -path_delay $min_max]] == 0} {
            return none
        }
    }
    return $slack
}

set text [open $out w]
puts $text "port\tdirection\tsetup\thold"
foreach object [concat $data_inputs [all_outputs]] {
    puts $text [join [list [get_full_name $object] [get_property $object direction] \
        [port_slack $object max] [port_slack $object min]] \t]
}
close $text
