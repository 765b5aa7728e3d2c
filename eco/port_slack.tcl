# ----------------------------------------------------------------------------
# port_slack.tcl
# Worst setup slack of each port group, func mode at SS
# ----------------------------------------------------------------------------

# The session loads the recovered layout as recover_time.tcl does and
# prints the figures of the specification's port budget table.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(REC_CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(REPAIR_LIBS) $::env(REC_SLOW_LIBS) $::env(MACRO_LIBS)] {
    set copy [file join $::env(REC_SEQ_DIR) [file tail $lib]]
    if {[string match *_SEQ_* $lib] && [file exists $copy]} {
        set lib $copy
    }
    read_liberty $lib
}
read_def $::env(REC_TIME_DEF)
read_spef $::env(REC_TIME_SPEF)

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ============================================================================
# Groups
# ============================================================================

proc group_slack {name direction patterns} {
    set ports {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq $direction} {
            lappend ports $port
        }
    }
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $ports -path_delay max -group_path_count 1]
    } else {
        set paths [find_timing_paths -to $ports -path_delay max -group_path_count 1]
    }
    if {[llength $paths] == 0} {
        error "no timed path for the group $name"
    }
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    lassign $worst slack from to
    puts $::report [format "%-26s %8.1f  %s -> %s" $name $slack $from $to]
}

set report [open $::env(REC_PORT_SLACK) w]
puts $report [format "%-26s %8s  %s" group slack_ps path]
group_slack "Lookup request in"        input  {ilk_req_* dlk_req_*}
group_slack "Lookup response out"      output {ilk_* dlk_*}
group_slack "Retire and squash in"     input  {rob_*}
group_slack "Walker, invalidation in"  input  {ptw_* inv_*}
group_slack "Walker, invalidation out" output {ptw_* inv_*}
group_slack "AXI in"                   input  {axi_*}
group_slack "AXI out"                  output {axi_*}
close $report
