# ----------------------------------------------------------------------------
# recover_clock.tcl
# Registers moved beside their leaf clock buffers
# ----------------------------------------------------------------------------

# A leaf clock net stays on M2 to M5, under the way macros. Where placement
# put a register on one side of a macro and the clock tree its leaf buffer
# on the other, the leaf wire runs round the macro's end and the register's
# clock pin sees a slow edge: 92.4 ps at TT in run r17, against sign-off's
# 60 ps (runs/signoff_r17.rst, section 2). Each register whose clock pin
# slew at SS is over REC_CLOCK_SLEW moves to the nearest free site, within
# REC_CLOCK_REACH um of its leaf buffer, from which a straight line to the
# buffer crosses no macro. A register that has such a line already must
# come nearer. Only the
# moved registers' nets are routed again. The layout is extracted again
# afterwards and every register clock pin is timed against the same bar
# (recover_clock_check.tcl).

source [file join [file dirname [info script]] recover_common.tcl]
source [file join [file dirname [info script]] clock_pins.tcl]

set stage_start [clock seconds]
open_recovery $::env(REC_IN_ODB)
read_mode func $::env(REC_IN_SPEF)
set block [ord::get_db_block]
set bar $::env(REC_CLOCK_SLEW)
set reach [dbu $::env(REC_CLOCK_REACH)]
set tries $::env(REC_CLOCK_TRIES)

set over [clock_pins_over $bar]

# ============================================================================
# Geometry
# ============================================================================

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Macro outlines, and the boxes of exclusive regions with their groups
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set fences {}
foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} {
        continue
    }
    foreach box [$region getBoundaries] {
        lappend fences [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# A straight run between two points crosses no macro
proc clear_run {x0 y0 x1 y1} {
    set lx [expr {min($x0, $x1)}]
    set hx [expr {max($x0, $x1)}]
    set ly [expr {min($y0, $y1)}]
    set hy [expr {max($y0, $y1)}]
    foreach box $::macro_boxes {
        lassign $box mx0 my0 mx1 my1
        if {$lx < $mx1 && $hx > $mx0 && $ly < $my1 && $hy > $my0} {
            return 0
        }
    }
    return 1
}

# A point inside an exclusive region that the register does not belong to
proc fenced_out {inst x y} {
    set group [$inst getGroup]
    set own [expr {$group eq "NULL" ? "" : [[$group getRegion] getName]}]
    foreach fence $::fences {
        lassign $fence name fx0 fy0 fx1 fy1
        if {$name ne $own && $x >= $fx0 && $x < $fx1 && $y >= $fy0 && $y < $fy1} {
            return 1
        }
    }
    return 0
}

# Leaf buffer: the driver of the register's clock net
proc leaf_driver {inst pin_name} {
    set iterm [$inst findITerm [string range $pin_name [expr {[string last / $pin_name] + 1}] end]]
    set net [$iterm getNet]
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    error "recover_clock: no driver on [$net getName]"
}

# Free sites, as candidate lower left corners sorted by distance from the
# leaf buffer: the nearest place in each free span of each row within
# reach, wide enough for the register and a site each side, outside
# foreign fences, with a straight run to the buffer.
proc candidates {inst bx by} {
    set block [ord::get_db_block]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {abs([$box yMin] + $height / 2 - $by) > $::reach
            || [$box xMax] < $bx - $::reach || [$box xMin] > $bx + $::reach} {
            continue
        }
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    }
    set used [dict create]
    foreach other [$block getInsts] {
        if {$other eq $inst} {
            continue
        }
        set box [$other getBBox]
        if {[$box xMax] < $bx - $::reach - $width || [$box xMin] > $bx + $::reach + $width
            || [$box yMax] < $by - $::reach - $height || [$box yMin] > $by + $::reach + $height} {
            continue
        }
        foreach row $rows {
            lassign $row rx0 ry rx1
            if {[$box yMin] < $ry + $height && [$box yMax] > $ry} {
                dict lappend used $ry [list [$box xMin] [$box xMax]]
            }
        }
    }
    set found {}
    foreach row $rows {
        lassign $row rx0 ry rx1 site orient
        set spans [lsort -integer -index 0 [expr {[dict exists $used $ry] ? [dict get $used $ry] : {}}]]
        lappend spans [list $rx1 $rx1]
        set free $rx0
        foreach span $spans {
            lassign $span x0 x1
            set lo [expr {$free + $site}]
            set hi [expr {min($x0, $rx1) - $site - $width}]
            if {$hi >= $lo} {
                set x [expr {min(max($bx - $width / 2, $lo), $hi)}]
                set x [expr {$rx0 + (($x - $rx0 + $site - 1) / $site) * $site}]
                if {$x <= $hi} {
                    set cx [expr {$x + $width / 2}]
                    set cy [expr {$ry + $height / 2}]
                    set distance [expr {abs($cx - $bx) + abs($cy - $by)}]
                    if {$distance <= $::reach && ![fenced_out $inst $cx $cy] && [clear_run $bx $by $cx $cy]} {
                        lappend found [list $distance $x $ry $orient]
                    }
                }
            }
            if {$x1 > $free} {
                set free $x1
            }
            if {$free >= $rx1} {
                break
            }
        }
    }
    return [lsort -integer -index 0 $found]
}

# ============================================================================
# Routing setup, as in the hold rounds
# ============================================================================

set trunk_layers {M6 M7}
set leaf_layers  {M2 M5}
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
set route_args [list -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers end] -output_drc $rec_reports/13_clock_drc.rpt -verbose 1]
run_hook route_detail_options
run_hook eco_trunk
global_route -start_incremental

# ============================================================================
# Moves
# ============================================================================

set report {}
set moved {}
set unmoved {}
set movable {}
foreach item $over {
    lassign $item pin slew inst
    set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$lib_cell eq "" || ![get_property $lib_cell is_sequential] || [get_property $lib_cell is_clock_gate]} {
        lappend report [format "over   %-60s %7.1f ps  not a register, left" $pin $slew]
        lappend unmoved $pin
        continue
    }
    lappend movable $item
}

if {[llength $movable]} {
    remove_fillers
    set locked {}
    foreach other [$block getInsts] {
        if {[$other getPlacementStatus] eq "PLACED"} {
            $other setPlacementStatus LOCKED
            lappend locked $other
        }
    }
    foreach item $movable {
        lassign $item pin slew inst
        set buffer [leaf_driver $inst $pin]
        lassign [center [$buffer getBBox]] bx by
        lassign [$inst getLocation] x0 y0
        set orient0 [$inst getOrient]
        lassign [center [$inst getBBox]] cx0 cy0
        set before [expr {abs($cx0 - $bx) + abs($cy0 - $by)}]
        # A register with a straight run already must come nearer; one
        # behind a macro may go further, within reach, to get a straight run.
        set limit [expr {[clear_run $bx $by $cx0 $cy0] ? $before : $reach + 1}]
        set placed 0
        foreach candidate [lrange [candidates $inst $bx $by] 0 [expr {$tries - 1}]] {
            lassign $candidate distance x y orient
            if {$distance >= $limit} {
                break
            }
            $inst setPlacementStatus PLACED
            $inst setOrient $orient
            $inst setLocation $x $y
            set failed [catch {detailed_placement} message]
            lassign [center [$inst getBBox]] cx cy
            set distance [expr {abs($cx - $bx) + abs($cy - $by)}]
            if {!$failed && $distance < $limit && [clear_run $bx $by $cx $cy] && ![fenced_out $inst $cx $cy]} {
                $inst setPlacementStatus LOCKED
                set placed 1
                break
            }
            puts [format "recover_clock: %s refused at (%.3f %.3f): %s" [$inst getName] [um $x] [um $y] \
                [expr {$failed ? $message : "legalized to ([um $cx] [um $cy]), off the straight run"}]]
            $inst setOrient $orient0
            $inst setLocation $x0 $y0
            $inst setPlacementStatus LOCKED
        }
        lassign [$inst getLocation] x y
        if {$placed} {
            lappend moved $inst
            lappend report [format "moved  %-60s %7.1f ps  (%.3f %.3f) -> (%.3f %.3f), leaf %s at (%.3f %.3f), %.1f -> %.1f um" \
                $pin $slew [um $x0] [um $y0] [um $x] [um $y] [$buffer getName] [um $bx] [um $by] \
                [um $before] [um $distance]]
        } else {
            lappend unmoved $pin
            lappend report [format "over   %-60s %7.1f ps  no free site with a straight run to leaf %s, left" $pin $slew [$buffer getName]]
        }
    }
    foreach other $locked {
        $other setPlacementStatus PLACED
    }
    foreach inst $moved {
        $inst setPlacementStatus PLACED
    }
}

# ============================================================================
# Routing of the moved registers' nets
# ============================================================================

set rerouted {}
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        lappend rerouted [$net getName]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental
if {[llength $movable]} {
    if {[llength $rerouted]} {
        detailed_route {*}$route_args
    }
    filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    connect_supplies
}

set out [open $rec_reports/13_clock_nets.txt w]
puts $out [join [lsort -unique $rerouted] \n]
close $out
set out [open $rec_reports/13_clock.txt w]
puts $out [format "%-24s %10.1f" slew_bar_ps $bar]
puts $out [format "%-24s %10d" pins_over [llength $over]]
puts $out [format "%-24s %10d" registers_moved [llength $moved]]
puts $out [format "%-24s %10d" pins_left [llength $unmoved]]
puts $out [format "%-24s %10d" nets_rerouted [llength [lsort -unique $rerouted]]]
puts $out [format "%-24s %10d" stage_seconds [expr {[clock seconds] - $stage_start}]]
foreach line $report {
    puts $out "  $line"
}
close $out

write_db $::env(REC_OUT_ODB)
write_def [file rootname $::env(REC_OUT_ODB)].def
