# ----------------------------------------------------------------------------
# power_grid.tcl
# Rails, straps and via stacks of the core grid
# ----------------------------------------------------------------------------

# Sourced by the floorplan stage, which sets block, tech, core, core_x0,
# site, row_height and ram_halo_y.

connect_supplies
set_voltage_domain -name Core -power VDD -ground VSS

# ============================================================================
# Grid
# ============================================================================

# M1 rails doubled by M2 followpins, under M9 straps, joined by one-cut via
# stacks from M2 whose M3 to M8 metal is kept to the least width. VDD and
# VSS straps alternate every 2.56 um, a whole number of four-track groups on
# M7, and each stack sits midway between two reserved M7 tracks. The pitch
# also puts a strap of each net over every channel between facing macros.
# M8 carries no straps: it runs parallel to the rails and to the macro
# supply pins, so it could join neither, and the stacks of the other net
# pass through it.
set strap_width  1.2
set strap_pitch  5.12
set rail_layers  {M1 M2}
set thin_layers  {M3 M4 M5 M6 M7 M8}
set strap_layer  [lindex $power_layers end]

set m7 [$tech findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_origin [um [lindex $m7_tracks 0]]
set m7_pitch  [expr {[um [lindex $m7_tracks 1]] - $m7_origin}]
set group     [expr {$reserved_period * $m7_pitch}]
set stack_x   [expr {$m7_origin + ($reserved_phase + $reserved_period / 2.0) * $m7_pitch}]
set m9_offset [expr {$stack_x - $core_x0}]
set m9_offset [expr {$m9_offset - floor($m9_offset / $group) * $group + $group}]

define_pdn_grid -name core -voltage_domains Core -pins $strap_layer
foreach layer $rail_layers {
    add_pdn_stripe -grid core -layer $layer -width 0.018 -followpins
}
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $m9_offset
add_pdn_connect -grid core -layers $rail_layers
add_pdn_connect -grid core -layers [list [lindex $rail_layers end] $strap_layer] -max_columns 1 \
    -min_width_layers $thin_layers

# Macro supply pins run on M4 along the macro, so they are joined to the M9
# straps that cross them.
define_pdn_grid -name rams -macro -default -voltage_domains Core -halo {0 0 0 0}
add_pdn_connect -grid rams -layers [list M4 $strap_layer] -max_columns 1 -min_width_layers [lrange $thin_layers 1 end]

pdngen

# ============================================================================
# Stack count
# ============================================================================

# Every stack takes a few tracks of each layer that it passes, and over the
# macros M6 is the only free layer across the bank. A way macro draws its
# current through many stripes, so only the stacks on every fourth stripe
# are kept. The metadata macro, half as tall for more power per stripe,
# keeps every second one. In the north strip each rail keeps a stack under every
# rail_stack_step-th strap of its net, and the next rail of the net takes
# the others, so that every strap keeps stacks along its length. Rows below
# the strip are short pieces and keep every stack, or some would be cut off
# from the grid. doc/floorplan.rst derives the step from the drop budget.
set ram_stack_step  {fakeram_256x128 4 fakeram_256x64 2}
set rail_stack_step 2

# A shape belongs to a stack unless it is a rail, a strap or a via between
# the two rail layers.
proc stack_shape {box} {
    if {![$box isVia]} {
        return [expr {[[$box getTechLayer] getName] ni [concat $::rail_layers $::strap_layer]}]
    }
    foreach shape [$box getViaBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "CUT"} {
            return [expr {[[$layer getLowerLayer] getName] ne [lindex $::rail_layers 0]}]
        }
    }
    return 1
}

set ram_boxes [lmap inst [ram_instances] {$inst getBBox}]
set ram_steps [lmap inst [ram_instances] {dict get $ram_stack_step [[$inst getMaster] getName]}]
set stripe_ys {}
foreach mpin [[[[ord::get_db] findMaster fakeram_256x128] findMTerm VDD] getMPins] {
    foreach shape [$mpin getGeometry] {
        lappend stripe_ys [$shape yMin]
    }
}
set stripe_ys [lsort -integer $stripe_ys]
set stripe_pitch [um [expr {[lindex $stripe_ys 1] - [lindex $stripe_ys 0]}]]
set strip_y0 [expr {[tcl::mathfunc::max {*}[lmap ram $ram_boxes {$ram yMax}]]
    + round(($ram_halo_y + $row_height) * [$block getDbUnitsPerMicron])}]
set removed [dict create ram 0 rail 0]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $strap_layer} {
                lappend straps [list [$box xMin] [$box xMax]]
            }
        }
    }
    set straps [lsort -integer -unique -index 0 $straps]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![stack_shape $box]} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set over_ram 0
            foreach ram $ram_boxes step $ram_steps {
                if {$x > [$ram xMin] && $x < [$ram xMax] && $y > [$ram yMin] && $y < [$ram yMax]} {
                    set over_ram 1
                    set stripe [expr {int(floor(([um $y] - [um [$ram yMin]]) / $stripe_pitch))}]
                    if {$stripe % $step != 0} {
                        odb::dbSBox_destroy $box
                        dict incr removed ram
                    }
                    break
                }
            }
            if {$over_ram || $y < $strip_y0} {
                continue
            }
            set row [expr {int(round(($y - [$core yMin]) / double([$site getHeight])))}]
            set index 0
            foreach strap $straps {
                if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
                    if {($index + $row / 2) % $rail_stack_step != 0} {
                        odb::dbSBox_destroy $box
                        dict incr removed rail
                    }
                    break
                }
                incr index
            }
        }
    }
}
puts "stack shapes removed: [dict get $removed ram] over macros, [dict get $removed rail] over rows"

# ============================================================================
# Stack landings clear of the reserved M6 tracks
# ============================================================================

# The rails repeat every 0.27 um and the reserved M6 tracks every 0.256 um,
# so a stack at the rail height would put its M6 pad on or beside a reserved
# track for about half of the rails. Such a stack keeps its lower part at
# the rail, and its part from the M5 to M6 via up moves along an M5 jog to
# the nearest height whose pad clears both neighbouring reserved tracks by
# the layer's spacing. M7 and M8 are not reserved across the stacks, and
# the straps take the moved top via anywhere along their width.
set jog_layer  M5
set pad_layer  M6
set m6 [$tech findLayer $pad_layer]
set m6_tracks [[$block findTrackGrid $m6] getGridY]
set m6_origin [lindex $m6_tracks 0]
set m6_pitch  [expr {[lindex $m6_tracks 1] - $m6_origin}]
set m6_period [expr {$reserved_period * $m6_pitch}]
set m6_first  [expr {$m6_origin + $reserved_phase * $m6_pitch}]
set m6_clear  [expr {[$m6 getWidth] / 2 + [$m6 getSpacing]}]
set upper_cuts  {V5 V6 V7 V8}
set upper_metal {M6 M7 M8}

# Cut layer of a via, or nothing for a wire
proc cut_layer {box} {
    if {![$box isVia]} {
        return ""
    }
    foreach shape [$box getViaBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "CUT"} {
            return [$layer getName]
        }
    }
    return ""
}

# Nearest pad centre whose pad clears the reserved tracks by more than the
# spacing, across the tracks
proc clear_position {value half_width first period clear} {
    set reach [expr {$half_width + $clear + 1}]
    set k [expr {int(floor(double($value - $first) / $period))}]
    set low  [expr {$first + $k * $period + $reach}]
    set high [expr {$first + ($k + 1) * $period - $reach}]
    if {$value >= $low && $value <= $high} {
        return $value
    }
    if {$value < $low} {
        set below [expr {$first + $k * $period - $reach}]
        return [expr {$low - $value <= $value - $below ? $low : $below}]
    }
    set above [expr {$first + ($k + 1) * $period + $reach}]
    return [expr {$above - $value < $value - $high ? $above : $high}]
}

proc clear_height {y half_height} {
    return [clear_position $y $half_height $::m6_first $::m6_period $::m6_clear]
}

# Copy of an M5 to M6 via whose M5 metal is no wider than its cut, for
# the moved stacks
proc narrow_via {via} {
    set block [ord::get_db_block]
    set name [$via getName]_narrow
    set narrow [$block findVia $name]
    if {$narrow ne "NULL" && $narrow ne ""} {
        return $narrow
    }
    set narrow [odb::dbVia_create $block $name]
    set boxes [$via getBoxes]
    foreach box $boxes {
        if {[[$box getTechLayer] getName] eq "V5"} {
            set cut_x0 [$box xMin]
            set cut_x1 [$box xMax]
        }
    }
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {[$layer getName] eq $::jog_layer} {
            odb::dbBox_create $narrow $layer $cut_x0 [$box yMin] $cut_x1 [$box yMax]
        } else {
            odb::dbBox_create $narrow $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    return $narrow
}

set jogged 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swires [$net getSWires]

    # Stacks by their centre, with the height each must move
    set moves [dict create]
    foreach swire $swires {
        foreach box [$swire getWires] {
            if {[cut_layer $box] ne "V5"} {
                continue
            }
            lassign [$box getViaXY] x y
            set half_height 0
            foreach shape [$box getViaBoxes] {
                set layer [[$shape getTechLayer] getName]
                if {$layer eq $pad_layer} {
                    set half_height [expr {max($half_height, ([$shape yMax] - [$shape yMin]) / 2)}]
                }
                if {$layer eq $jog_layer} {
                    set jog_half [expr {([$shape yMax] - [$shape yMin]) / 2}]
                }
                if {$layer eq "V5"} {
                    set jog_x [list [$shape xMin] [$shape xMax]]
                }
            }
            set target [clear_height $y $half_height]
            if {$target != $y} {
                dict set moves "$x,$y" [list $target {*}$jog_x $jog_half]
            }
        }
    }

    # Upper vias and pads move, and an M5 jog joins the two heights
    foreach swire $swires {
        foreach box [$swire getWires] {
            set cut [cut_layer $box]
            if {[$box isVia]} {
                if {$cut ni $upper_cuts} {
                    continue
                }
                lassign [$box getViaXY] x y
            } else {
                if {[[$box getTechLayer] getName] ni $upper_metal} {
                    continue
                }
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            if {![dict exists $moves "$x,$y"]} {
                continue
            }
            set dy [expr {[lindex [dict get $moves "$x,$y"] 0] - $y}]
            set type [$box getWireShapeType]
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL" || $via eq ""} {
                    set via [$box getTechVia]
                }
                if {$cut eq "V5"} {
                    set via [narrow_via $via]
                }
                odb::dbSBox_create $swire $via $x [expr {$y + $dy}] $type
            } else {
                odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $dy}] \
                    [$box xMax] [expr {[$box yMax] + $dy}] $type
            }
            odb::dbSBox_destroy $box
        }
    }
    # The jog is as wide as the cuts, like the M4 to M5 via's own M5, so
    # that the jog and both vias' M5 merge into one rectangle, as the layer
    # requires.
    # A short jog is lengthened to the layer's least area.
    set swire [lindex $swires 0]
    set jog [$tech findLayer $jog_layer]
    dict for {place move} $moves {
        lassign [split $place ,] x y
        lassign $move target x0 x1 half
        set y0 [expr {min($y, $target) - $half}]
        set y1 [expr {max($y, $target) + $half}]
        set least [expr {int(ceil(double([$jog getArea]) / ($x1 - $x0)))}]
        if {$y1 - $y0 < $least} {
            set grow [expr {($least - ($y1 - $y0) + 1) / 2}]
            set y0 [expr {$y0 - $grow}]
            set y1 [expr {$y1 + $grow}]
        }
        odb::dbSBox_create $swire $jog $x0 $y0 $x1 $y1 STRIPE
        incr jogged
    }
}
puts "stacks moved off the reserved $pad_layer tracks: $jogged"

# A macro's stacks stand where its supply stripes meet the straps, and a few
# at a stripe's end fall off the stacks' phase, with their M7 pad beside a
# reserved M7 track. Their part from the M6 to M7 via up moves along an M6
# jog to the nearest column clear of the reserved tracks. The M6 to M7 and
# M7 to M8 vias move, and the M8 pad, long enough for the shift, stays
# under the strap with its via.
set m7_first  [expr {[lindex $m7_tracks 0] + $reserved_phase * ([lindex $m7_tracks 1] - [lindex $m7_tracks 0])}]
set m7_period [expr {$reserved_period * ([lindex $m7_tracks 1] - [lindex $m7_tracks 0])}]
set m7_clear  [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set column_cuts  {V6 V7}
set column_metal {M7}
set shifted 0
set m6_pad 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swires [$net getSWires]
    set moves [dict create]
    foreach swire $swires {
        foreach box [$swire getWires] {
            if {[cut_layer $box] ne "V6"} {
                continue
            }
            lassign [$box getViaXY] x y
            set half_width 0
            foreach shape [$box getViaBoxes] {
                if {[[$shape getTechLayer] getName] eq "M7"} {
                    set half_width [expr {max($half_width, ([$shape xMax] - [$shape xMin]) / 2)}]
                }
            }
            foreach shape [$box getViaBoxes] {
                if {[[$shape getTechLayer] getName] eq $pad_layer} {
                    set m6_pad [expr {max($m6_pad, ([$shape xMax] - [$shape xMin]) / 2, ([$shape yMax] - [$shape yMin]) / 2)}]
                }
            }
            set target [clear_position $x $half_width $m7_first $m7_period $m7_clear]
            if {$target != $x} {
                dict set moves "$x,$y" $target
            }
        }
    }
    foreach swire $swires {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                if {[cut_layer $box] ni $column_cuts} {
                    continue
                }
                lassign [$box getViaXY] x y
            } else {
                if {[[$box getTechLayer] getName] ni $column_metal} {
                    continue
                }
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            if {![dict exists $moves "$x,$y"]} {
                continue
            }
            set dx [expr {[dict get $moves "$x,$y"] - $x}]
            set type [$box getWireShapeType]
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL" || $via eq ""} {
                    set via [$box getTechVia]
                }
                odb::dbSBox_create $swire $via [expr {$x + $dx}] $y $type
            } else {
                odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $dx}] [$box yMin] \
                    [expr {[$box xMax] + $dx}] [$box yMax] $type
            }
            odb::dbSBox_destroy $box
        }
    }
    # The jog spans the M6 pads at both columns, so that they merge into
    # one rectangle.
    set swire [lindex $swires 0]
    dict for {place target} $moves {
        lassign [split $place ,] x y
        odb::dbSBox_create $swire $m6 [expr {min($x, $target) - $m6_pad}] [expr {$y - $m6_pad}] \
            [expr {max($x, $target) + $m6_pad}] [expr {$y + $m6_pad}] STRIPE
        incr shifted
    }
}
puts "stacks moved off the reserved M7 tracks: $shifted"

# ============================================================================
# Rail ends
# ============================================================================

# A rail piece draws its current through the stacks under the straps of its
# net, 5.12 um apart, and the stretch beyond its last stack hangs on the
# rail alone (about 28 ohm/um with both rail layers). Where that stretch is
# longer than end_reach, a stack is added near the end and tied to the
# stack under the strap by a short M8 strap at the stacks' M8 height. The
# new stack sits on the same four-track phase as the others, so its M7 pad
# clears the reserved M7 tracks, and it keeps away from the other net's
# stack columns.
set end_reach    [dbu 2.0]
set end_inset    [dbu 0.5]
set column_clear [dbu 0.4]
set feed_layer   [$tech findLayer M8]
set feed_height  [dbu 0.04]
# M8 states its spacing in a table whose least value equals the width
set feed_clear   [expr {max([$feed_layer getSpacing], [$feed_layer getWidth]) + $feed_height / 2}]
set phase_step   [dbu $group]
set lower_cuts   {V2 V3 V4 V5 V6 V7}
set lower_metal  {M3 M4 M5 M6 M7}

# Stack columns, M8 landings and shapes of each net
set columns [dict create]
set landings [dict create]
set shapes [dict create]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set cut [cut_layer $box]
            if {[$box isVia]} {
                lassign [$box getViaXY] x y
                if {$cut eq "V2"} {
                    dict lappend columns $net_name $x
                    dict lappend shapes $net_name,rail,$y $x
                }
                if {$cut ni $lower_cuts} {
                    continue
                }
            } else {
                set layer [[$box getTechLayer] getName]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$layer eq [$feed_layer getName]} {
                    dict lappend landings $net_name [list $x $y]
                }
                if {$layer ni $lower_metal} {
                    continue
                }
            }
            dict lappend shapes $net_name,$x $box
        }
    }
    dict set columns $net_name [lsort -integer -unique [dict get $columns $net_name]]
}

proc near_column {x columns reach} {
    foreach column $columns {
        if {abs($column - $x) < $reach} {
            return 1
        }
    }
    return 0
}

proc feed_blocked {x0 x1 y landings} {
    foreach landing $landings {
        lassign $landing x yl
        if {$x >= $x0 - $::feed_clear - 200 && $x <= $x1 + $::feed_clear + 200 && abs($yl - $y) < 2 * $::feed_clear} {
            return 1
        }
    }
    return 0
}

set fed 0
set unfed 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
    set other_columns [dict get $columns $other]
    set other_landings [dict get $landings $other]
    set swire [lindex [$net getSWires] 0]
    foreach swire_all [$net getSWires] {
        foreach box [$swire_all getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne [lindex $rail_layers end]} {
                continue
            }
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set x0 [$box xMin]
            set x1 [$box xMax]
            if {![dict exists $shapes $net_name,rail,$y]} {
                continue
            }
            set stacks [lsort -integer [lmap x [dict get $shapes $net_name,rail,$y] {
                expr {$x >= $x0 && $x <= $x1 ? $x : [continue]}
            }]]
            if {![llength $stacks]} {
                continue
            }
            foreach {end source direction} [list $x0 [lindex $stacks 0] 1 $x1 [lindex $stacks end] -1] {
                if {abs($source - $end) <= $end_reach} {
                    continue
                }

                # New column on the stacks' phase, inside the piece
                set steps [expr {int(floor(abs($source - $end - $direction * $end_inset) / double($phase_step)))}]
                set x [expr {$source - $direction * $steps * $phase_step}]
                while {[near_column $x $other_columns $column_clear] && $x != $source} {
                    set x [expr {$x + $direction * $phase_step}]
                }
                if {abs($source - $x) <= $phase_step} {
                    incr unfed
                    continue
                }

                # Shapes of the source stack at this rail, moved to the new column
                set landing ""
                set copies {}
                foreach shape [dict get $shapes $net_name,$source] {
                    if {[$shape isVia]} {
                        lassign [$shape getViaXY] sx sy
                    } else {
                        set sy [expr {([$shape yMin] + [$shape yMax]) / 2}]
                    }
                    if {abs($sy - $y) > [dbu 0.13]} {
                        continue
                    }
                    if {[$shape isVia] && [cut_layer $shape] eq "V7"} {
                        set landing $sy
                    }
                    lappend copies $shape
                }
                if {$landing eq ""} {
                    incr unfed
                    continue
                }
                set feed_x0 [expr {min($x, $source) - $feed_height}]
                set feed_x1 [expr {max($x, $source) + $feed_height}]
                if {[feed_blocked $feed_x0 $feed_x1 $landing $other_landings]} {
                    incr unfed
                    continue
                }
                set dx [expr {$x - $source}]
                foreach shape $copies {
                    set type [$shape getWireShapeType]
                    if {[$shape isVia]} {
                        lassign [$shape getViaXY] sx sy
                        set via [$shape getBlockVia]
                        if {$via eq "NULL" || $via eq ""} {
                            set via [$shape getTechVia]
                        }
                        odb::dbSBox_create $swire $via [expr {$sx + $dx}] $sy $type
                    } else {
                        odb::dbSBox_create $swire [$shape getTechLayer] [expr {[$shape xMin] + $dx}] [$shape yMin] \
                            [expr {[$shape xMax] + $dx}] [$shape yMax] $type
                    }
                }
                odb::dbSBox_create $swire $feed_layer $feed_x0 [expr {$landing - $feed_height / 2}] \
                    $feed_x1 [expr {$landing + $feed_height / 2}] STRIPE
                incr fed
            }
        }
    }
}
puts "rail ends fed by a stack: $fed, left as they are: $unfed"
