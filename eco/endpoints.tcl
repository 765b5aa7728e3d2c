# ----------------------------------------------------------------------------
# endpoints.tcl
# Endpoint slacks by mode, corner and check
# ----------------------------------------------------------------------------

# Checks of a session that times one mode at one corner
set endpoint_checks {
    SS  {setup max hold min}
    FF  {hold min}
}

# Worst slack of each endpoint, in ps. An endpoint that is captured by two
# clocks comes once for each path group, so the worst is kept.
proc endpoint_slacks {side scratch} {
    report_checks -path_delay $side -group_path_count 100000000 \
        -endpoint_path_count 1 -format end -digits 4 -no_line_splits > $scratch
    set slacks [dict create]
    set in [open $scratch]
    while {[gets $in line] >= 0} {
        if {[regexp {^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)$} $line \
                 -> name required arrival slack]} {
            set name [string map {\\ {}} $name]
            if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
                dict set slacks $name $slack
            }
        } elseif {[regexp {^\S+ \(} $line]} {
            close $in
            error "unread endpoint line in $scratch: $line"
        }
    }
    close $in
    file delete $scratch
    if {![dict size $slacks]} {
        error "no endpoints ($side)"
    }
    return $slacks
}

# Endpoints that the cells reach through their outputs, found in one walk
# for each thousand cells
proc cone_endpoints {cells} {
    set found [dict create]
    set outputs {}
    foreach name $cells {
        set cell [get_cells -quiet $name]
        if {$cell eq ""} {
            error "no instance $name"
        }
        lappend outputs {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
    }
    for {set first 0} {$first < [llength $outputs]} {incr first 1000} {
        foreach pin [get_fanout -from [lrange $outputs $first [expr {$first + 999}]] -endpoints_only] {
            dict set found [string map {\\ {}} [get_full_name $pin]] 1
        }
    }
    return $found
}

# One row for each endpoint and check of MODE at CORNER: mode, corner,
# check, endpoint, slack in ps, and 1 where a cell of CELLS lies in its
# fan-in cone, or everywhere when CELLS is *
proc write_endpoint_slacks {file mode corner {cells {}}} {
    set start [clock milliseconds]
    set every [expr {$cells eq "*"}]
    set flagged [expr {$every ? [dict create] : [cone_endpoints $cells]}]
    set out [open $file w]
    puts $out [join {mode corner check endpoint slack_ps changed} \t]
    foreach {check side} [dict get $::endpoint_checks $corner] {
        set slacks [endpoint_slacks $side $file.report]
        foreach name [lsort [dict keys $slacks]] {
            puts $out [join [list $mode $corner $check $name \
                [format %.3f [dict get $slacks $name]] [expr {$every || [dict exists $flagged $name]}]] \t]
        }
    }
    close $out
    puts [format "endpoint slacks: %s %s %s, %d changed cells, %d flagged endpoints, %.1f s" \
        $file $mode $corner [llength $cells] [dict size $flagged] [expr {([clock milliseconds] - $start) / 1000.0}]]
}
