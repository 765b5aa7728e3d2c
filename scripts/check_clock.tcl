# ----------------------------------------------------------------------------
# check_clock.tcl
# Clock insertion delay and skew at every corner
# ----------------------------------------------------------------------------

set failures 0

# Items that tb/pending lists stay open and do not fail the check.
set pending {}
if {[info exists ::env(CHECK_PENDING)]} {
    set in [open $::env(CHECK_PENDING)]
    while {[gets $in line] >= 0} {
        if {[regexp {^([^#\s]\S*)} $line -> key]} {
            lappend pending $key
        }
    }
    close $in
}

proc check {name ok detail} {
    if {$ok} {
        set state pass
    } elseif {"clock_$name" in $::pending} {
        set state OPEN
    } else {
        set state FAIL
        incr ::failures
    }
    puts [format "%-6s %-28s %s" $state $name $detail]
}

proc give_up {detail} {
    check design 0 $detail
    puts "CHECK FAIL: $::failures"
    exit 1
}

# ============================================================================
# Targets
# ============================================================================

set insertion_target     380.0
set insertion_tolerance  20.0
set insertion_corner     slow
set skew_limit           60.0
set corners              {slow fast}

# ============================================================================
# Design
# ============================================================================

foreach name {CHECK_DEF CHECK_SDC CLOCK_REPORT} {
    if {![info exists ::env($name)]} {
        give_up "$name is not set"
    }
}
foreach file [list $::env(CHECK_DEF) $::env(CHECK_SDC)] {
    if {![file exists $file]} {
        give_up "no file $file"
    }
}

define_corners {*}$corners
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(REPAIR_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(FAST_REPAIR_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
}
read_def $::env(CHECK_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics from a SPEF where one is given, placement estimates otherwise
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne ""} {
    if {![file exists $spef]} {
        give_up "no file $spef"
    }
    read_spef $spef
    set wires "from [file tail $spef]"
} else {
    estimate_parasitics -placement
    set wires "estimated from placement"
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Sinks
# ============================================================================

# Register and latch clock pins of a clock, without clock gates
proc register_sinks {clock} {
    set sinks [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set lib_cell [lindex [get_lib_cells -quiet */[get_property [$pin instance] ref_name]] 0]
        if {$lib_cell ne "" && [get_property $lib_cell is_clock_gate]} {
            continue
        }
        dict set sinks [get_full_name $pin] $pin
    }
    return $sinks
}

# Clock pins of the macros
proc macro_clock_pins {} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [get_pins -quiet [$inst getName]/*] {
            if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
                dict set found [get_full_name $pin] $pin
            }
        }
    }
    return $found
}

# Arrival of the clock's rising edge at a pin, midway between early and
# late, as the port budgets take it; empty if the clock does not reach it.
proc arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    foreach line [split $text \n] {
        if {[regexp "^\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $line -> early late]} {
            return [expr {($early + $late) / 2.0}]
        }
        if {[regexp "^\\($clock \\^\\) r ---:--- f (\[-\\d.\]+):(\[-\\d.\]+)" $line -> early late]} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    return ""
}

# ============================================================================
# Insertion delay and skew
# ============================================================================

set clocks {}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        lappend clocks [get_name $clock]
    }
}
check clocks_found [expr {[llength $clocks] > 0}] "[llength $clocks] clocks: $clocks"

set report [open $::env(CLOCK_REPORT) w]
puts $report "wires: $wires"
puts $report [format "%-10s %-6s %7s %7s %9s %9s %9s %9s  %s" clock corner sinks macros mean_ps min_ps max_ps skew_ps "latest sink"]

# Each macro clock pin joins the clock that reaches it.
set macro_pins [macro_clock_pins]
set macro_clock [dict create]
set unclocked {}
dict for {name pin} $macro_pins {
    set reached 0
    foreach clock $clocks {
        if {[arrival $pin $clock [lindex $corners 0]] ne ""} {
            dict lappend macro_clock $clock $name
            set reached 1
        }
    }
    if {!$reached} {
        lappend unclocked $name
    }
}
check macro_clock_pins [expr {![llength $unclocked]}] \
    "[dict size $macro_pins] macro clock pins, [llength $unclocked] reached by no clock [lrange $unclocked 0 2]"

set means [dict create]
foreach clock $clocks {
    set sinks [register_sinks $clock]
    set macros 0
    if {[dict exists $macro_clock $clock]} {
        foreach name [dict get $macro_clock $clock] {
            dict set sinks $name [dict get $macro_pins $name]
            incr macros
        }
    }
    set sinks [dict values $sinks]
    check sinks_$clock [expr {[llength $sinks] > 0}] "[llength $sinks] sinks, $macros of them macro clock pins"
    if {![llength $sinks]} {
        continue
    }
    foreach corner $corners {
        set times {}
        set missing {}
        set latest ""
        set earliest ""
        foreach pin $sinks {
            set time [arrival $pin $clock $corner]
            if {$time eq ""} {
                lappend missing [get_full_name $pin]
                continue
            }
            lappend times $time
            if {$latest eq "" || $time > [lindex $latest 0]} {
                set latest [list $time [get_full_name $pin]]
            }
            if {$earliest eq "" || $time < [lindex $earliest 0]} {
                set earliest [list $time [get_full_name $pin]]
            }
        }
        check reached_${clock}_$corner [expr {![llength $missing]}] \
            "[llength $missing] sinks without an arrival [lrange $missing 0 2]"
        if {![llength $times]} {
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low  [lindex $earliest 0]
        set high [lindex $latest 0]
        set skew [expr {$high - $low}]
        dict set means $corner $clock $mean
        puts $report [format "%-10s %-6s %7d %7d %9.1f %9.1f %9.1f %9.1f  %s" \
            $clock $corner [llength $times] $macros $mean $low $high $skew [lindex $latest 1]]
        puts $report [format "%-10s %-6s %7s %7s %9s %9s %9s %9s  %s" "" "" "" "" "" "" "" "" "earliest [lindex $earliest 1]"]
        check skew_${clock}_$corner [expr {$skew <= $skew_limit}] \
            [format "%.1f ps (limit %.0f), %.1f to %.1f ps" $skew $skew_limit $low $high]
        if {$corner eq $insertion_corner} {
            check insertion_$clock [expr {abs($mean - $insertion_target) <= $insertion_tolerance}] \
                [format "mean %.1f ps at %s (target %.0f +- %.0f)" $mean $corner $insertion_target $insertion_tolerance]
        }
    }
}

# The clocks are synchronous, so their trees must end together at every corner.
dict for {corner by_clock} $means {
    if {[dict size $by_clock] < 2} {
        continue
    }
    set values [dict values $by_clock]
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    check balance_$corner [expr {$spread <= $skew_limit}] \
        [format "means %s apart by %.1f ps (limit %.0f)" [join [dict keys $by_clock] " and "] $spread $skew_limit]
}
close $report

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
    puts "CHECK FAIL: $failures"
    exit 1
}
puts "CHECK PASS"
