# ----------------------------------------------------------------------------
# diagnose.tcl
# Surroundings of the trunk wires below M6
# ----------------------------------------------------------------------------

# Reads the final DEF and the rule report's trunk_below lines, and prints
# for each wire its net, the nearest pin of the net, the M6 and M7 wires of
# the net that it joins, and what else stands on M5 to M7 around it. The
# script prints figures and passes no verdict.

set flow_dir [file join [file dirname [info script]] .. .. flow]
source [file join $flow_dir settings.tcl]

foreach name {CHECK_DEF RULES_REPORT DIAG_REPORT} {
    if {![info exists ::env($name)]} {
        puts "error: $name is not set"
        exit 1
    }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set unit  [$tech getDbUnitsPerMicron]

proc um {dbu} {
    return [expr {double($dbu) / $::unit}]
}

proc dbu {value} {
    return [expr {round($value * $::unit)}]
}

# ============================================================================
# Wires of the rule report
# ============================================================================

set wires {}
set in [open $::env(RULES_REPORT)]
while {[gets $in line] >= 0} {
    if {[regexp {^trunk_below_\S+\s+(\S+)\s+(M\d)\s+\(([-\d.]+) ([-\d.]+)\) \(([-\d.]+) ([-\d.]+)\)} $line \
            -> net layer x0 y0 x1 y1]} {
        lappend wires [list $net $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    } elseif {[string match trunk_below* $line]} {
        puts "error: unparsed line: $line"
        exit 1
    }
}
close $in
if {![llength $wires]} {
    set report [open $::env(DIAG_REPORT) w]
    puts $report "# No trunk wires below M6 in [file tail $::env(RULES_REPORT)]"
    close $report
    puts "trunk steps: none"
    exit 0
}

# ============================================================================
# Shapes
# ============================================================================

# Metal and cuts of a net's wire as {layer xmin ymin xmax ymax kind}
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set found {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            set boxes [expr {$via eq "NULL" ? [[$shape getVia] getBoxes] : [$via getBoxes]}]
            foreach box $boxes {
                lappend found [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] \
                    [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] via]
            }
        } else {
            lappend found [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] wire]
        }
    }
    return $found
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc grow {box margin} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc box_distance {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
    set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
    return [expr {hypot($dx, $dy)}]
}

proc fmt_box {box} {
    lassign $box x0 y0 x1 y1
    return [format "(%.3f %.3f) (%.3f %.3f)" [um $x0] [um $y0] [um $x1] [um $y1]]
}

# ============================================================================
# Steps
# ============================================================================

# Wires of one net that touch, or nearly so, form one step. Steps that
# meet are merged until none do.
set join_reach [dbu 0.1]
set steps [lmap wire $wires {
    lassign $wire net layer x0 y0 x1 y1
    list $net [list $x0 $y0 $x1 $y1] [list $wire]
}]
set merged 1
while {$merged} {
    set merged 0
    set result {}
    foreach step $steps {
        lassign $step net box members
        set placed 0
        for {set index 0} {$index < [llength $result]} {incr index} {
            lassign [lindex $result $index] other_net other_box other_members
            if {$other_net eq $net && [overlaps [grow $other_box $join_reach] $box]} {
                lassign $box x0 y0 x1 y1
                lassign $other_box ox0 oy0 ox1 oy1
                set other_box [list [expr {min($ox0, $x0)}] [expr {min($oy0, $y0)}] \
                    [expr {max($ox1, $x1)}] [expr {max($oy1, $y1)}]]
                lset result $index [list $net $other_box [concat $other_members $members]]
                set placed 1
                set merged 1
                break
            }
        }
        if {!$placed} {
            lappend result $step
        }
    }
    set steps $result
}

# ============================================================================
# Tracks
# ============================================================================

proc track_index {layer_name position} {
    set layer [$::tech findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    set index [expr {double($position - $origin) / $pitch}]
    set reserved [expr {abs($index - round($index)) < 0.01 && int(round($index)) % $::reserved_period == $::reserved_phase}]
    return [list $index $reserved]
}

# ============================================================================
# Supply stacks
# ============================================================================

# Upper supply shapes (M5 to M7 and their cuts) by net
set supply {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                foreach shape [$box getViaBoxes] {
                    set layer [[$shape getTechLayer] getName]
                    if {$layer in {M5 V5 M6 V6 M7}} {
                        lappend supply [list $net_name $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] stack]
                    }
                }
            } else {
                set layer [[$box getTechLayer] getName]
                if {$layer in {M5 M6 M7}} {
                    lappend supply [list $net_name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] stack]
                }
            }
        }
    }
}

# ============================================================================
# Report
# ============================================================================

set window [dbu 0.3]
set report [open $::env(DIAG_REPORT) w]
puts $report "# Trunk wires below M6, from [file tail $::env(RULES_REPORT)] and [file tail $::env(CHECK_DEF)]"
set number 0
set step_number 0
foreach step $steps {
    lassign $step net_name step_box members
    incr step_number
    set net [$block findNet $net_name]
    set area [grow $step_box $window]
    puts $report ""
    puts $report [format "step %d  net %s  box %s  wires %d" $step_number $net_name [fmt_box $step_box] [llength $members]]

    # Wires of the step
    foreach wire $members {
        incr number
        lassign $wire name layer x0 y0 x1 y1
        puts $report [format "  wire %2d  %s %s" $number $layer [fmt_box [list $x0 $y0 $x1 $y1]]]
    }

    # Nearest pins of the net
    set pins {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set pin_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set inst [$iterm getInst]
        lappend pins [list [box_distance $pin_box $step_box] \
            [format "%s/%s (%s, %s) at %s" [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] [expr {[$iterm isOutputSignal] ? "output" : "input"}] [fmt_box $pin_box]]]
    }
    set pins [lsort -real -index 0 $pins]
    foreach pin [lrange $pins 0 1] {
        puts $report [format "  pin      %.2f um  %s" [um [lindex $pin 0]] [lindex $pin 1]]
    }

    # Wires of the net on M6 and M7 that meet the step
    foreach shape [wire_shapes $net] {
        lassign $shape layer x0 y0 x1 y1 kind
        if {$layer ni {M6 M7} || $kind ne "wire"} {
            continue
        }
        if {![overlaps [grow $step_box [dbu 0.02]] [list $x0 $y0 $x1 $y1]]} {
            continue
        }
        set horizontal [expr {$layer eq "M6"}]
        set centre [expr {$horizontal ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
        lassign [track_index $layer $centre] index reserved
        puts $report [format "  joins    %s %s  track %.2f%s" $layer [fmt_box [list $x0 $y0 $x1 $y1]] $index \
            [expr {$reserved ? " reserved" : ""}]]
    }

    # Supply shapes around the step
    foreach shape $supply {
        lassign $shape owner layer x0 y0 x1 y1 kind
        set box [list $x0 $y0 $x1 $y1]
        if {[overlaps $area $box]} {
            puts $report [format "  supply   %s %-3s %s  %.2f um away" $owner $layer [fmt_box $box] [um [box_distance $box $step_box]]]
        }
    }

    # Other nets' shapes around the step
    foreach other [$block getNets] {
        if {$other eq $net || [$other isSpecial]} {
            continue
        }
        set wire [$other getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set bbox [$wire getBBox]
        if {$bbox eq "NULL" || ![overlaps $area [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]]} {
            continue
        }
        foreach shape [wire_shapes $other] {
            lassign $shape layer x0 y0 x1 y1 kind
            set box [list $x0 $y0 $x1 $y1]
            if {$layer in {M5 V5 M6 V6 M7} && [overlaps $area $box]} {
                puts $report [format "  net      %s %s %-3s %s  %.2f um away" [$other getName] [$other getSigType] \
                    $layer [fmt_box $box] [um [box_distance $box $step_box]]]
            }
        }
    }

    # Macros and their halo
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set distance [box_distance [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $step_box]
        if {$distance < [dbu 5.0]} {
            puts $report [format "  macro    %s  %.2f um away" [$inst getName] [um $distance]]
        }
    }
}
close $report
puts "trunk steps: [llength $steps] steps of [llength $wires] wires, report in $::env(DIAG_REPORT)"
