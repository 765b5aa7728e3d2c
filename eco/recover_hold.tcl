# ----------------------------------------------------------------------------
# recover_hold.tcl
# One round of hold cell removal and rerouting
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] recover_common.tcl]

set round_start [clock seconds]
set round $::env(REC_ROUND)
open_recovery $::env(REC_IN_ODB)
read_mode func $::env(REC_IN_SPEF)
set block [ord::get_db_block]

# Shift mode is timed in a session of its own (recover_dump.tcl)
set shift_slack [dict create]
set dump [open $::env(REC_SHIFT_DUMP)]
while {[gets $dump line] >= 0} {
    dict set shift_slack [lindex $line 0] [lrange $line 1 4]
}
close $dump

# ============================================================================
# Routing setup
# ============================================================================

set trunk_layers {M6 M7}
set leaf_layers  {M2 M5}
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
set route_args [list -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers end] -output_drc $rec_reports/13_hold_${round}_drc.rpt -verbose 1]
run_hook route_detail_options
run_hook eco_trunk
global_route -start_incremental

# ============================================================================
# Cells put back
# ============================================================================

# Removals of the earlier rounds, as name, master, place, orientation,
# nets and the load pins that moved
set records [dict create]
foreach file [glob -nocomplain $rec_reports/13_hold_*_records.txt] {
    set in [open $file]
    while {[gets $in line] >= 0} {
        dict set records [lindex $line 0] $line
    }
    close $in
}

# A hold margin miss that the timing of the last round found takes back
# every removal whose moved loads lie on its worst path. Such a cell is
# never tried again.
set restored {}
set rerouted {}
set kept_back [dict create]
if {[file exists $rec_reports/13_hold_kept.txt]} {
    set in [open $rec_reports/13_hold_kept.txt]
    while {[gets $in line] >= 0} {
        dict set kept_back $line 1
    }
    close $in
}
set on_path [dict create]
foreach file [split $::env(REC_MISSES)] {
    if {$file eq "" || ![file exists $file]} {
        continue
    }
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[lindex $line 0] ne "miss"} {
            continue
        }
        foreach pin [lindex $line 5] {
            dict set on_path $pin 1
        }
    }
    close $in
}
dict for {name record} $records {
    if {[$block findInst $name] ne "NULL"} {
        continue
    }
    lassign $record -> master x y orient in_name out_name left loads
    set hit 0
    set whole 1
    foreach load $loads {
        if {[dict exists $on_path [string map {\\ {}} [join $load /]]]} {
            set hit 1
        }
        if {[$block findInst [lindex $load 0]] eq "NULL"} {
            set whole 0
        }
    }
    if {!$hit} {
        continue
    }
    if {!$whole} {
        puts "hold cell $name not put back: a load of it was removed later"
        continue
    }
    set in_net [$block findNet $in_name]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set out_net [odb::dbNet_create $block $out_name]
    [$inst findITerm A] connect $in_net
    [$inst findITerm Y] connect $out_net
    foreach load $loads {
        set iterm [[$block findInst [lindex $load 0]] findITerm [lindex $load 1]]
        $iterm disconnect
        $iterm connect $out_net
    }
    lappend restored $name
    dict set kept_back $name 1
    lappend rerouted $in_name $out_name
}
if {[llength $restored]} {
    # Fill where a cell comes back
    foreach name $restored {
        set box [[$block findInst $name] getBBox]
        foreach other [$block getInsts] {
            if {[string match FILLER* [[$other getMaster] getName]]} {
                set fill [$other getBBox]
                if {[$fill xMin] < [$box xMax] && [$fill xMax] > [$box xMin]
                    && [$fill yMin] < [$box yMax] && [$fill yMax] > [$box yMin]} {
                    odb::dbInst_destroy $other
                }
            }
        }
    }
    connect_supplies
}
set out [open $rec_reports/13_hold_kept.txt w]
foreach name [lsort [dict keys $kept_back]] {
    puts $out $name
}
close $out
puts "hold cells put back, round $round: [llength $restored]"

# ============================================================================
# Candidates
# ============================================================================

# A hold cell may go when the hold slack through it, less its own early
# delay, keeps the margin at each corner in both modes, since the removal
# takes that delay off every path through it. The FF delay is the early
# step across the cell, and the SS early delay the late step scaled by the
# derates (0.95 over 1.05). The guard of 3 ps covers the driver: when the
# cell's input and wire loaded it more than the moved loads do, it gets
# faster, which took 2.7 ps off an endpoint in a trial. The driver's other
# paths must keep the margin and the guard too. One cell goes per driver
# net and per endpoint in a round, so that no two removals add up before
# timing.
set guard 3.0
set early_late [expr {0.95 / 1.05}]
set kept [untouchable_cells]
set candidates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $kept $name] || [dict exists $kept_back $name] || ![is_hold_cell $inst]} {
        continue
    }
    set input [get_pins -quiet $name/A]
    set output [get_pins -quiet $name/Y]
    if {$input eq "" || $output eq ""} {
        continue
    }
    set fast_delay 0
    set slow_delay 0
    foreach edge {rise fall} {
        set times {}
        foreach pin [list $output $input] {
            foreach side {min max} {
                lappend times [get_property $pin arrival_${side}_$edge]
            }
        }
        if {[lsearch -not -regexp $times {^-?[0-9.]+(e[-+]?[0-9]+)?$}] >= 0} {
            set fast_delay 1e9
            break
        }
        lassign $times out_early out_late in_early in_late
        set fast_delay [expr {max($fast_delay, $out_early - $in_early)}]
        set slow_delay [expr {max($slow_delay, $early_late * ($out_late - $in_late))}]
    }
    set fast_slack [hold_through $output fast]
    set slow_slack [hold_through $output slow]
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set driver_slack [expr {min([hold_through $driver_pin fast], [hold_through $driver_pin slow])}]
    if {[dict exists $shift_slack $name]} {
        lassign [dict get $shift_slack $name] shift_fast shift_slow driver_fast driver_slow
        set fast_slack [expr {min($fast_slack, $shift_fast)}]
        set slow_slack [expr {min($slow_slack, $shift_slow)}]
        set driver_slack [expr {min($driver_slack, $driver_fast, $driver_slow)}]
    }
    set left [expr {min($fast_slack - $fast_delay, $slow_slack - $slow_delay) - $guard}]
    if {$left >= $hold_margin && $driver_slack - $guard >= $hold_margin} {
        lappend candidates [list $name $left]
    }
}
puts "hold cells that may go, round $round: [llength $candidates]"

set claimed_ends [dict create]
set claimed_nets [dict create]
set removed {}
if {$::env(REC_REMOVE) == 0} {
    set candidates {}
}
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate name left
    set inst [$block findInst $name]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL" || [dict exists $claimed_nets [$in_net getName]]} {
        continue
    }
    if {[llength [$out_net getBTerms]] || [llength [$in_net getBTerms]]} {
        continue
    }

    # The driver takes the loads, so its own paths must stay clear of the
    # near-critical band (25 ps) by 10 ps
    set driver [$in_net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set driver_slack [output_slack [[$driver getInst] getName] max]
    if {$driver_slack < 35} {
        continue
    }
    set ends [lmap pin [get_fanout -from [get_pins $name/Y] -endpoints_only] {get_full_name $pin}]
    set clash 0
    foreach end $ends {
        if {[dict exists $claimed_ends $end]} {
            set clash 1
            break
        }
    }
    if {$clash} {
        continue
    }
    foreach end $ends {
        dict set claimed_ends $end 1
    }
    dict set claimed_nets [$in_net getName] 1

    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
    }
    lappend removed [list $name [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
        [$in_net getName] [$out_net getName] [format %.2f $left] $loads]
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $in_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    lappend rerouted [$in_net getName]
}

# ============================================================================
# Routing of the changed nets
# ============================================================================

foreach name [lsort -unique $rerouted] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
if {[llength $rerouted]} {
    detailed_route {*}$route_args
    set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    filler_placement $fill_cells
    connect_supplies
}

set out [open $rec_reports/13_hold_${round}_records.txt w]
foreach record $removed {
    puts $out $record
}
close $out
set out [open $rec_reports/13_hold_${round}_nets.txt w]
puts $out [join [lsort -unique $rerouted] \n]
close $out
set out [open $rec_reports/13_hold_${round}.txt w]
puts $out [format "%-24s %10d" candidates [llength $candidates]]
puts $out [format "%-24s %10d" cells_removed [llength $removed]]
puts $out [format "%-24s %10d" cells_put_back [llength $restored]]
puts $out [format "%-24s %10d" nets_rerouted [llength [lsort -unique $rerouted]]]
puts $out [format "%-24s %10d" round_seconds [expr {[clock seconds] - $round_start}]]
foreach name $restored {
    puts $out "  put back $name"
}
close $out

write_db $::env(REC_OUT_ODB)
write_def [file rootname $::env(REC_OUT_ODB)].def
