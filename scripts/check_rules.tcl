# ----------------------------------------------------------------------------
# check_rules.tcl
# Clock layers, reserved tracks and padding of the final layout
# ----------------------------------------------------------------------------

set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir settings.tcl]

set failures 0

# Items that signoff/pending lists stay open and do not fail the check.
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
    } elseif {"rules_$name" in $::pending} {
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

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# ============================================================================
# Targets
# ============================================================================

# A trunk net may touch the lower layers only in the via stack at one of
# its own pins: within this reach of the pin's shape.
set trunk_layers  {M6 M7}
set leaf_layers   {M2 M5}
set pin_reach     0.5

# ============================================================================
# Design
# ============================================================================

foreach name {CHECK_DEF CHECK_SDC RULES_REPORT} {
    if {![info exists ::env($name)]} {
        give_up "$name is not set"
    }
}
foreach file [list $::env(CHECK_DEF) $::env(CHECK_SDC)] {
    if {![file exists $file]} {
        give_up "no file $file"
    }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(REPAIR_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set report [open $::env(RULES_REPORT) w]

# ============================================================================
# Wire shapes
# ============================================================================

# Metal of a net's wire as {layer xmin ymin xmax ymax kind}, with the metal
# of each via on both its layers.
proc net_shapes {net} {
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
                set layer [$box getTechLayer]
                if {[$layer getType] ne "ROUTING"} {
                    continue
                }
                lappend found [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] via]
            }
        } else {
            lappend found [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] segment]
        }
    }
    return $found
}

proc layer_number {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# ============================================================================
# Clock network
# ============================================================================

# Kind of a master: buffer (buffers and inverters), gate or sink
proc cell_kind {master} {
    if {![info exists ::cell_kinds($master)]} {
        set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
        if {[[[ord::get_db] findMaster $master] isBlock] || $lib_cell eq ""} {
            set kind sink
        } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
            set kind buffer
        } elseif {[get_property $lib_cell is_clock_gate]} {
            set kind gate
        } else {
            set kind sink
        }
        set ::cell_kinds($master) $kind
    }
    return $::cell_kinds($master)
}

# From each clock port: a trunk net drives only buffers and inverters, a
# leaf net drives a register, latch, macro or clock gate.
set trunk_nets {}
set leaf_nets {}
set visited [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            continue
        }
        set queue [list [$bterm getNet]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            if {[dict exists $visited [$net getName]]} {
                continue
            }
            dict set visited [$net getName] 1
            set trunk 1
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                    continue
                }
                set inst [$iterm getInst]
                set kind [cell_kind [[$inst getMaster] getName]]
                if {$kind ne "buffer"} {
                    set trunk 0
                }
                if {$kind eq "sink"} {
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
            if {$trunk} {
                lappend trunk_nets $net
            } else {
                lappend leaf_nets $net
            }
        }
    }
}
check clock_network [expr {[llength $trunk_nets] > 0}] \
    "[llength $trunk_nets] trunk and [llength $leaf_nets] leaf nets from [llength [all_clocks]] clocks"

# Pin shapes of a net, grown by the reach
proc pin_areas {net reach} {
    set areas {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    return $areas
}

# ============================================================================
# Clock trunk layers
# ============================================================================

set reach [expr {round($pin_reach * [$tech getDbUnitsPerMicron])}]
set lowest_trunk [layer_number [lindex $trunk_layers 0]]
set highest_leaf [layer_number [lindex $leaf_layers 1]]
set low_wires 0
set low_nets {}
set unrouted {}
set trunk_length 0.0
foreach net $trunk_nets {
    set shapes [net_shapes $net]
    if {![llength $shapes] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
    set areas [pin_areas $net $reach]
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1 kind
        if {$kind ne "segment"} {
            continue
        }
        if {[layer_number $layer] >= $lowest_trunk} {
            set trunk_length [expr {$trunk_length + [um [expr {max($x1 - $x0, $y1 - $y0)}]]}]
            continue
        }
        set near 0
        foreach area $areas {
            lassign $area a0 b0 a1 b1
            if {$x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1} {
                set near 1
                break
            }
        }
        if {!$near} {
            incr low_wires
            dict incr low_nets [$net getName]
            puts $report [format "trunk_below_%s  %-32s %s (%.3f %.3f) (%.3f %.3f)" \
                [lindex $trunk_layers 0] [$net getName] $layer [um $x0] [um $y0] [um $x1] [um $y1]]
        }
    }
}
check trunk_routed [expr {![llength $unrouted]}] "[llength $unrouted] trunk nets without wires [lrange $unrouted 0 2]"
check trunk_layers [expr {$low_wires == 0}] \
    [format "%d wires below %s away from pins, on %d of %d trunk nets; %.0f um of trunk on %s" \
        $low_wires [lindex $trunk_layers 0] [dict size $low_nets] [llength $trunk_nets] $trunk_length [join $trunk_layers /]]

# Leaf nets stay at or below the top leaf layer.
set high_wires 0
set high_nets [dict create]
foreach net $leaf_nets {
    foreach shape [net_shapes $net] {
        lassign $shape layer x0 y0 x1 y1 kind
        if {$kind eq "segment" && [layer_number $layer] > $highest_leaf} {
            incr high_wires
            dict incr high_nets [$net getName]
            puts $report [format "leaf_above_%s  %-32s %s (%.3f %.3f) (%.3f %.3f)" \
                [lindex $leaf_layers 1] [$net getName] $layer [um $x0] [um $y0] [um $x1] [um $y1]]
        }
    }
}
check leaf_layers [expr {$high_wires == 0}] \
    "$high_wires wires above [lindex $leaf_layers 1] on [dict size $high_nets] of [llength $leaf_nets] leaf nets"

# ============================================================================
# Reserved tracks
# ============================================================================

# A signal shape must keep the layer's spacing from a reserved track, as a
# wire of default width drawn on it would need.
foreach layer_name $reserved_layers {
    set layer [$tech findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        check reserved_$layer_name 0 "no tracks"
        continue
    }
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    set period [expr {$reserved_period * $pitch}]
    set keep [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set first [expr {$origin + $reserved_phase * $pitch}]

    set hits 0
    set nets [dict create]
    set checked 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach shape [net_shapes $net] {
            lassign $shape name x0 y0 x1 y1 kind
            if {$name ne $layer_name} {
                continue
            }
            incr checked
            lassign [expr {$horizontal ? [list $y0 $y1] : [list $x0 $x1]}] low high
            # First reserved track above the shape's lower edge less the keep-out
            set index [expr {int(floor(double($low - $keep - $first) / $period)) + 1}]
            set track [expr {$first + max(0, $index) * $period}]
            if {$track - $keep < $high && $track + $keep > $low} {
                incr hits
                dict incr nets [$net getName]
                puts $report [format "reserved_%s  %-32s %s (%.3f %.3f) (%.3f %.3f) track %.3f" \
                    $layer_name [$net getName] $kind [um $x0] [um $y0] [um $x1] [um $y1] [um $track]]
            }
        }
    }
    check reserved_$layer_name [expr {$hits == 0}] \
        [format "%d of %d signal shapes within spacing of a reserved track, on %d nets" $hits $checked [dict size $nets]]
}

# ============================================================================
# Padding
# ============================================================================

# Each padded cell keeps a site free on both sides. Fillers count as free,
# and tap cells are fixed before placement, as in the floorplan check.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set padded_masters [dict create]
set rows [dict create]
set padded 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    set name [$master getName]
    if {![dict exists $padded_masters $name]} {
        set pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK}} {
                incr pins
            }
        }
        set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
        set gate [expr {$lib_cell ne "" && [get_property $lib_cell is_clock_gate]}]
        dict set padded_masters $name [expr {$pins >= 5 || $gate || [string match $scan_cells $name]}]
    }
    set pad [dict get $padded_masters $name]
    incr padded $pad
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $pad [$inst getName]]
}
set crowded 0
dict for {y row} $rows {
    set row [lsort -integer -index 0 $row]
    for {set i 1} {$i < [llength $row]} {incr i} {
        lassign [lindex $row [expr {$i - 1}]] x0 x1 pad_left left
        lassign [lindex $row $i] x2 x3 pad_right right
        if {($pad_left || $pad_right) && $x2 - $x1 < $site_width} {
            incr crowded
            puts $report [format "padding  %s and %s at y %.3f, %.3f um apart" $left $right [um $y] [um [expr {$x2 - $x1}]]]
        }
    }
}
check padding [expr {$padded > 0 && $crowded == 0}] "$crowded of $padded padded cells without a free site beside them"
close $report

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
    puts "CHECK FAIL: $failures"
    exit 1
}
puts "CHECK PASS"
