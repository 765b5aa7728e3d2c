# ----------------------------------------------------------------------------
# check_rules.tcl
# Clock, reserved-track, supply and padding rules of a layout
# ----------------------------------------------------------------------------

set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir settings.tcl]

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

# From each clock port: a trunk net lies above the final buffer level and
# drives only buffers, inverters and clock gates; a leaf net drives a
# register, latch or macro.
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
                if {$kind eq "sink"} {
                    set trunk 0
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
set reserved_grids [dict create]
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
    set count [expr {([llength $tracks] - $reserved_phase + $reserved_period - 1) / $reserved_period}]
    dict set reserved_grids $layer_name [list $horizontal $first $period $keep $count]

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
# Supply shapes
# ============================================================================

# Metal of the supply nets as {net layer kind xmin ymin xmax ymax}. The kind
# is via for the metal of a via, wire for a routed wire, and otherwise the
# special wire's shape type (FOLLOWPIN, STRIPE, DRCFILL and so on).
set supply_shapes {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                foreach via_box [$box getViaBoxes] {
                    set layer [$via_box getTechLayer]
                    if {[$layer getType] eq "ROUTING"} {
                        lappend supply_shapes [list $name [$layer getName] via \
                            [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
                    }
                }
            } else {
                lappend supply_shapes [list $name [[$box getTechLayer] getName] [$box getWireShapeType] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach shape [net_shapes $net] {
        lassign $shape layer x0 y0 x1 y1 kind
        lappend supply_shapes [list $name $layer [expr {$kind eq "via" ? "via" : "wire"}] $x0 $y0 $x1 $y1]
    }
}

# Supply metal on a reserved track counts as a blocked track, with the same
# keep-out as a signal wire.
set supply_hits 0
set details {}
dict for {layer_name grid} $reserved_grids {
    lassign $grid horizontal first period keep count
    set tracks [dict create]
    foreach shape $supply_shapes {
        lassign $shape net name kind x0 y0 x1 y1
        if {$name ne $layer_name} {
            continue
        }
        lassign [expr {$horizontal ? [list $y0 $y1] : [list $x0 $x1]}] low high
        set index [expr {max(0, int(floor(double($low - $keep - $first) / $period)) + 1)}]
        while {$index < $count} {
            set track [expr {$first + $index * $period}]
            if {$track - $keep >= $high} {
                break
            }
            if {$track + $keep > $low} {
                dict lappend tracks $index [list $net $kind $x0 $y0 $x1 $y1]
            }
            incr index
        }
    }
    foreach index [lsort -integer [dict keys $tracks]] {
        set shapes [dict get $tracks $index]
        incr supply_hits [llength $shapes]
        lassign [lindex $shapes 0] net kind x0 y0 x1 y1
        puts $report [format "reserved_supply_%s  track %.3f  %d shapes, first %s %s (%.3f %.3f) (%.3f %.3f)" \
            $layer_name [um [expr {$first + $index * $period}]] [llength $shapes] $net $kind [um $x0] [um $y0] [um $x1] [um $y1]]
    }
    lappend details [format "%s %d shapes on %d of %d tracks" $layer_name \
        [tcl::mathop::+ 0 {*}[lmap {index shapes} $tracks {llength $shapes}]] [dict size $tracks] $count]
}
check reserved_supply [expr {$supply_hits == 0}] "supply metal within spacing of a reserved track: [join $details {, }]"

# Below the strap layers the grid may hold rails on the layers that the
# floorplan declares, followpins on M2, and via-stack landings: the metal of
# each via, and the patches that touch a via of their net on their layer.
set strap_level [layer_number M8]
set rail_layers {}
foreach name $power_layers {
    if {[layer_number $name] < $strap_level} {
        lappend rail_layers $name
    }
}
set bucket [expr {round(1.0 * [$tech getDbUnitsPerMicron])}]
set via_metal [dict create]
foreach shape $supply_shapes {
    lassign $shape net name kind x0 y0 x1 y1
    if {$kind eq "via"} {
        for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
            for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
                dict lappend via_metal "$net $name $i $j" [list $x0 $y0 $x1 $y1]
            }
        }
    }
}

proc touches_via {net name x0 y0 x1 y1} {
    for {set i [expr {$x0 / $::bucket}]} {$i <= $x1 / $::bucket} {incr i} {
        for {set j [expr {$y0 / $::bucket}]} {$j <= $y1 / $::bucket} {incr j} {
            if {![dict exists $::via_metal "$net $name $i $j"]} {
                continue
            }
            foreach box [dict get $::via_metal "$net $name $i $j"] {
                lassign $box a0 b0 a1 b1
                if {$a0 <= $x1 && $a1 >= $x0 && $b0 <= $y1 && $b1 >= $y0} {
                    return 1
                }
            }
        }
    }
    return 0
}

set layers_used [dict create]
set stray 0
foreach shape $supply_shapes {
    lassign $shape net name kind x0 y0 x1 y1
    if {[layer_number $name] >= $strap_level} {
        continue
    }
    if {$kind eq "via"} {
        set role landing
    } elseif {$name in $rail_layers || ($name eq "M2" && $kind eq "FOLLOWPIN")} {
        set role rail
    } elseif {$kind ne "wire" && [touches_via $net $name $x0 $y0 $x1 $y1]} {
        set role landing
    } else {
        set role other
        incr stray
        puts $report [format "supply_layers  %-8s %s %s (%.3f %.3f) (%.3f %.3f)" \
            $net $name $kind [um $x0] [um $y0] [um $x1] [um $y1]]
    }
    dict incr layers_used "$name $role"
}

# Every supply layer below the straps, with its shapes by role
set listed {}
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[$layer getType] ne "ROUTING" || [layer_number $name] >= $strap_level} {
        continue
    }
    set counts [lmap role {rail landing other} {
        expr {[dict exists $layers_used "$name $role"] ? [dict get $layers_used "$name $role"] : 0}
    }]
    if {[tcl::mathop::+ {*}$counts] == 0} {
        continue
    }
    lappend listed $name
    lassign $counts rails landings others
    puts [format "%-6s %-28s %d rail, %d landing and %d other shapes" layer supply_$name $rails $landings $others]
}
check supply_layers [expr {$stray == 0}] \
    "$stray supply shapes below M8 off the rail layers ([join $rail_layers /]) and via landings; used: [join $listed /]"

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
