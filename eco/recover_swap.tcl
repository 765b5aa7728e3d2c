# ----------------------------------------------------------------------------
# recover_swap.tcl
# Threshold swaps of data-path cells by setup slack
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] recover_common.tcl]

set swap_start [clock seconds]
open_recovery $::env(REC_START_ODB)
read_mode func $::env(REC_START_SPEF)

set block [ord::get_db_block]
set kept [untouchable_cells]

# Endpoints that start under this slack keep it within a tolerance, and
# the others stay above it. It lies 5 ps above the 20 ps of the
# near-critical count, since the hold rounds' rerouting costs setup too.
set near_limit 25
set near_start [setup_endpoints_under $near_limit]
puts [format "setup endpoints under %d ps at SS: %d" $near_limit [dict size $near_start]]

set swapped [dict create]
set blocked [dict create]

# Endpoints that the swaps pushed too far, against the start. Slack moved
# by up to a few tenths of a ps on paths that no swapped cell touches or
# loads, between the first full timing and the incremental updates, hence
# the tolerance.
set tolerance 0.3
proc swap_victims {} {
    set victims {}
    dict for {pin slack} [setup_endpoints_under $::near_limit] {
        if {[dict exists $::near_start $pin]} {
            set limit [expr {[dict get $::near_start $pin] - $::tolerance}]
        } else {
            set limit [expr {$::near_limit - $::tolerance}]
        }
        if {$slack < $limit} {
            lappend victims $pin
        }
    }
    return $victims
}

# Back to the master that the cell had before the tier
proc revert_cell {name previous} {
    replace_cell [get_cells $name] $previous
    set first [lindex [dict get $::swapped $name] 0]
    if {$first eq $previous} {
        dict unset ::swapped $name
    } else {
        dict set ::swapped $name [list $first $previous]
    }
    dict set ::blocked $name 1
}

# Swaps of this tier on the worst path to an endpoint go back, with those
# that load the path's nets, since their input pins load its drivers.
proc revert_on_path {pin tier_cells} {
    set reverted 0
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
        set object [get_ports -quiet $pin]
    }
    if {[catch {find_timing_paths -path_delay max -scenes slow -to $object} ends] || ![llength $ends]} {
        puts "no path to $pin"
        return 0
    }
    set end [lindex $ends 0]
    set names {}
    foreach path_pin [[$end path] pins] {
        if {![$path_pin is_top_level_port]} {
            lappend names [db_name [get_full_name [$path_pin instance]]]
        }
        set net [get_nets -quiet -of_objects $path_pin]
        if {$net ne ""} {
            foreach load [get_pins -quiet -of_objects $net] {
                if {![$load is_top_level_port]} {
                    lappend names [db_name [get_full_name [$load instance]]]
                }
            }
        }
    }
    foreach name [lsort -unique $names] {
        if {[dict exists $tier_cells $name] && ![dict exists $::blocked $name]} {
            revert_cell $name [dict get $tier_cells $name]
            incr reverted
        }
    }
    return $reverted
}

# ============================================================================
# Tiers by slack
# ============================================================================

# Cells with the most slack go first. After each tier the endpoints that
# fell under their limit get back the swaps on their worst paths, and those
# cells are not tried again. A cell with no timed path, such as a buffer of
# the scan enable tree under case analysis, keeps its threshold: in a trial
# its swap left 185 scan enable pins over the slew limit at sign-off.
set tiers {400 200 120 80 50 35 30 27}
set steps {{SL L} {L R}}
set report [open $rec_reports/13_swap.txt w]
puts $report [format "%-6s %6s %8s %8s %8s %10s" step tier tried reverted kept setup_ps]

foreach step $steps {
    lassign $step from to
    foreach tier $tiers {
        set old_victims [swap_victims]
        set tier_cells [dict create]
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $kept $name] || [dict exists $blocked $name]} {
                continue
            }
            set master [[$inst getMaster] getName]
            set twin [vt_twin $master $from $to]
            if {$twin eq ""} {
                continue
            }
            set slack [output_slack $name max]
            if {$slack < $tier || $slack >= 1e8} {
                continue
            }
            dict set tier_cells $name $master
        }
        dict for {name master} $tier_cells {
            set first $master
            if {[dict exists $swapped $name]} {
                set first [lindex [dict get $swapped $name] 0]
            }
            replace_cell [get_cells $name] [vt_twin $master $from $to]
            dict set swapped $name [list $first [vt_twin $master $from $to]]
        }
        set reverted 0
        for {set pass 0} {$pass < 8} {incr pass} {
            set victims [lmap pin [swap_victims] {expr {$pin in $old_victims ? [continue] : $pin}}]
            if {![llength $victims]} {
                break
            }
            set undone 0
            foreach pin $victims {
                incr undone [revert_on_path $pin $tier_cells]
            }
            incr reverted $undone
            if {$undone == 0} {
                break
            }
        }
        # Endpoints that kept under their limit get back every swap of the
        # tier in their fan-in cones
        foreach pin [lmap pin [swap_victims] {expr {$pin in $old_victims ? [continue] : $pin}}] {
            set object [get_pins -quiet $pin]
            if {$object eq ""} {
                set object [get_ports -quiet $pin]
            }
            foreach cell [get_fanin -to $object -only_cells] {
                set name [db_name [get_full_name $cell]]
                if {[dict exists $tier_cells $name] && ![dict exists $blocked $name]} {
                    revert_cell $name [dict get $tier_cells $name]
                    incr reverted
                }
            }
        }
        set left [llength [lmap pin [swap_victims] {expr {$pin in $old_victims ? [continue] : $pin}}]]
        if {$left} {
            dict for {name master} $tier_cells {
                if {![dict exists $blocked $name]} {
                    revert_cell $name $master
                    incr reverted
                }
            }
            puts $report "  tier taken back whole: $left endpoints stayed under their limit"
        }
        set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
        puts $report [format "%-6s %6d %8d %8d %8d %10.1f" "$from>$to" $tier [dict size $tier_cells] \
            $reverted [expr {[dict size $tier_cells] - $reverted}] $setup]
        flush $report
    }
}

# ============================================================================
# Slew and capacitance limits
# ============================================================================

# A swapped driver on a net that no timing check sees, such as the scan
# enable tree under case analysis, can leave its loads over the slew
# limit. The drivers of every pin over a limit go back to their first
# master until none is left that a swap caused.
proc limit_pins {} {
    set report [file join $::rec_reports 13_swap_limits_check.txt]
    report_check_types -max_slew -max_capacitance -violators -no_line_splits > $report
    set pins {}
    set in [open $report]
    while {[gets $in line] >= 0} {
        if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $in
    return [lsort -unique $pins]
}

set limits_start [llength [limit_pins]]
set limit_reverts 0
for {set pass 0} {$pass < 6} {incr pass} {
    set undone 0
    foreach pin [limit_pins] {
        set at [string last / $pin]
        set inst [$block findInst [db_name [string range $pin 0 [expr {$at - 1}]]]]
        if {$inst eq "NULL"} {
            continue
        }
        set iterm [$inst findITerm [string range $pin [expr {$at + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set name [[$driver getInst] getName]
        if {[dict exists $swapped $name]} {
            replace_cell [get_cells $name] [lindex [dict get $swapped $name] 0]
            dict unset swapped $name
            incr undone
        }
    }
    incr limit_reverts $undone
    if {$undone == 0} {
        break
    }
}
set limits_left [llength [limit_pins]]
puts $report [format "%-24s %10d" limit_pins_after_tiers $limits_start]
puts $report [format "%-24s %10d" limit_reverts $limit_reverts]
puts $report [format "%-24s %10d" limit_pins_left $limits_left]

set counts [vt_counts]
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
puts $report ""
puts $report [format "%-24s %10d" cells_swapped [dict size $swapped]]
foreach vt {R L SL} {
    puts $report [format "%-24s %10d %6.1f%%" "cells_$vt" [dict get $counts $vt] \
        [expr {100.0 * [dict get $counts $vt] / $total}]]
}
puts $report [format "%-24s %10d" swap_seconds [expr {[clock seconds] - $swap_start}]]
close $report

set out [open $rec_reports/13_swap_cells.txt w]
dict for {name masters} $swapped {
    puts $out "$name [join $masters { }]"
}
close $out

report_corner_timing $rec_reports/13_swap
write_db $rec_build/13_swap.odb
write_def $rec_build/13_swap.def
