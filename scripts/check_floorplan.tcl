# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Placed design held to the floorplan and scan targets
# ----------------------------------------------------------------------------

set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir settings.tcl]

set failures 0
proc check {name ok detail} {
    puts [format "%-6s %-28s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# ============================================================================
# Targets
# ============================================================================

set aspect_target     4.0
set aspect_tolerance  0.02
set start_utilization 0.62
set start_tolerance   0.005
set placed_limit      0.70
set center_density    0.70
set density_bin       20.0
set way_count         16
set meta_count        2
set channel_range     {8.0 12.0}
set mirror_tolerance  0.1
set balance_limit     2

set edges {
    ilk_ top     dlk_ top     rob_ top
    ptw_ bottom  inv_ bottom
    axi_ left    clk_ left    rst_ left    scan_ left
}

# ============================================================================
# Design
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(REPAIR_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
if {![file exists $::env(CHECK_DEF)]} {
    check design 0 "no file $::env(CHECK_DEF)"
    puts "CHECK FAIL"
    exit 1
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]

# ============================================================================
# Outline and utilization
# ============================================================================

set die_w [um [$die dx]]
set die_h [um [$die dy]]
set aspect [expr {$die_w / $die_h}]
check outline_aspect [expr {abs($aspect - $aspect_target) <= $aspect_tolerance * $aspect_target}] \
    [format "%.1f x %.1f um, %.3f:1" $die_w $die_h $aspect]

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set placed [expr {($cell_area + $macro_area) / $core_area}]
check placed_utilization [expr {$placed <= $placed_limit}] [format "%.3f of the core (limit %.2f)" $placed $placed_limit]

# Starting figure, as the floorplan stage derived the outline
set start ""
if {[info exists ::env(FLOORPLAN_REPORT)] && [file exists $::env(FLOORPLAN_REPORT)]} {
    set in [open $::env(FLOORPLAN_REPORT)]
    while {[gets $in line] >= 0} {
        regexp {^utilization\s+([\d.]+)} $line -> start
    }
    close $in
}
check start_utilization [expr {$start ne "" && abs($start - $start_utilization) <= $start_tolerance}] \
    [expr {$start eq "" ? "no floorplan report" : [format "%.3f (target %.2f)" $start $start_utilization]}]

# ============================================================================
# Macros
# ============================================================================

set ways {}
set metas {}
foreach inst $macros {
    switch -- [[$inst getMaster] getName] {
        fakeram_256x128 { lappend ways $inst }
        fakeram_256x64  { lappend metas $inst }
    }
}
check macro_count [expr {[llength $ways] == $way_count && [llength $metas] == $meta_count}] \
    "[llength $ways] way and [llength $metas] metadata macros"

set flush 1
set orient_ok 1
set inside 1
foreach inst $macros {
    set box [$inst getBBox]
    set lift [expr {[um [$box yMin]] - [um [$core yMin]]}]
    if {$lift < 0 || $lift >= 0.048} {
        set flush 0
    }
    if {[$inst getOrient] ni {R0 MY}} {
        set orient_ok 0
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        set inside 0
    }
}
check macro_flush_south $flush "every macro within one M4 pitch above the south core edge"
check macro_orientation $orient_ok "R0 or MY only"
check macro_inside_core $inside "inside the core"

# Facing pairs: an MY macro's east edge faces an R0 macro's west edge across
# a channel, in each bank.
set mid_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set pairs 0
set channel_widths {}
foreach left $ways {
    if {[$left getOrient] ne "MY"} {
        continue
    }
    foreach right $ways {
        if {[$right getOrient] ne "R0"} {
            continue
        }
        set gap [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
        if {$gap >= [lindex $channel_range 0] && $gap <= [lindex $channel_range 1]} {
            incr pairs
            lappend channel_widths [format %.2f $gap]
        }
    }
}
check macro_facing_pairs [expr {$pairs == $way_count / 2}] "$pairs pairs, channels [lsort -unique $channel_widths] um"

set macro_x0 [$core xMax]
set macro_x1 [$core xMin]
foreach inst $macros {
    set macro_x0 [expr {min($macro_x0, [[$inst getBBox] xMin])}]
    set macro_x1 [expr {max($macro_x1, [[$inst getBBox] xMax])}]
}
set axis [expr {($macro_x0 + $macro_x1) / 2.0}]
set mirrored 1
foreach inst $macros {
    set box [$inst getBBox]
    set image_x0 [expr {2 * $axis - [$box xMax]}]
    set found 0
    foreach other $macros {
        if {[[$other getMaster] getName] eq [[$inst getMaster] getName] && \
            abs([um [expr {[[$other getBBox] xMin] - $image_x0}]]) <= $mirror_tolerance} {
            set found 1
        }
    }
    if {!$found} {
        set mirrored 0
    }
}
check macro_bank_mirror $mirrored "bank 1 mirrors bank 0 within $mirror_tolerance um"

set meta_inner 1
foreach meta $metas {
    set mx [expr {([[$meta getBBox] xMin] + [[$meta getBBox] xMax]) / 2.0}]
    foreach way $ways {
        set wx [expr {([[$way getBBox] xMin] + [[$way getBBox] xMax]) / 2.0}]
        if {($mx < $mid_x) == ($wx < $mid_x) && abs($wx - $mid_x) < abs($mx - $mid_x)} {
            set meta_inner 0
        }
    }
}
check macro_metadata_inner $meta_inner "metadata macros at the inner end of their bank"

# ============================================================================
# Keep-outs and density
# ============================================================================

set overlaps 0
foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
        set mb [$macro getBBox]
        if {[$box xMax] > [$mb xMin] && [$box xMin] < [$mb xMax] && [$box yMax] > [$mb yMin] && [$box yMin] < [$mb yMax]} {
            incr overlaps
        }
    }
}
check keepout_macros [expr {$overlaps == 0}] "$overlaps cells over macros"

# Padded density in the center, between the innermost macros
set center_x0 [$core xMin]
set center_x1 [$core xMax]
foreach macro $macros {
    set mb [$macro getBBox]
    if {[$mb xMax] <= $mid_x && [$mb xMax] > $center_x0} {
        set center_x0 [$mb xMax]
    }
    if {[$mb xMin] >= $mid_x && [$mb xMin] < $center_x1} {
        set center_x1 [$mb xMin]
    }
}
set bin [expr {round($density_bin * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set padded_masters [dict create]
array set used {}
foreach inst $cells {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $padded_masters $name]} {
        set pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK}} {
                incr pins
            }
        }
        set lib_cell [get_lib_cells -quiet */$name]
        set gate [expr {$lib_cell ne "" && [get_property $lib_cell is_clock_gate]}]
        dict set padded_masters $name [expr {$pins >= 5 || $gate || [string match $scan_cells $name]}]
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$cx < $center_x0 || $cx >= $center_x1} {
        continue
    }
    set pad [expr {[dict get $padded_masters $name] ? 2 * $site_width : 0.0}]
    set area [expr {([um [$box dx]] + $pad) * [um [$box dy]]}]
    set key [expr {($cx - $center_x0) / $bin}],[expr {([$box yMin] - [$core yMin]) / $bin}]
    if {![info exists used($key)]} {
        set used($key) 0.0
    }
    set used($key) [expr {$used($key) + $area}]
}
set worst_bin 0.0
foreach key [array names used] {
    lassign [split $key ,] bx by
    set width  [expr {min($density_bin, [um [expr {$center_x1 - $center_x0 - $bx * $bin}]])}]
    set height [expr {min($density_bin, [um [expr {[$core yMax] - [$core yMin] - $by * $bin}]])}]
    set density [expr {$used($key) / ($width * $height)}]
    set worst_bin [expr {max($worst_bin, $density)}]
}
check center_density [expr {$worst_bin <= $center_density}] \
    [format "worst %.0f um bin %.3f with padding (limit %.2f), center %.1f um wide" $density_bin $worst_bin $center_density [um [expr {$center_x1 - $center_x0}]]]

# Padding: each padded cell keeps a free site on both sides in its row
set rows [dict create]
foreach inst $cells {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [dict get $padded_masters [[$inst getMaster] getName]]]
}
set crowded 0
set site [expr {round($site_width * [[ord::get_db_tech] getDbUnitsPerMicron])}]
dict for {y row} $rows {
    set row [lsort -integer -index 0 $row]
    for {set i 1} {$i < [llength $row]} {incr i} {
        lassign [lindex $row [expr {$i - 1}]] x0 x1 pad_left
        lassign [lindex $row $i] y0 y1 pad_right
        if {($pad_left || $pad_right) && $y0 - $x1 < $site} {
            incr crowded
        }
    }
}
check padding [expr {$crowded == 0}] "$crowded padded cells without a free site beside them"

# ============================================================================
# Pins
# ============================================================================

set wrong_side {}
set wrong_layer {}
set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set expected ""
    foreach {prefix edge} $edges {
        if {[string match $prefix* $name]} {
            set expected $edge
        }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        incr unplaced
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni [list $pin_layer_hor $pin_layer_ver]} {
                lappend wrong_layer $name
            }
            set side ""
            if {[$box xMin] <= [$die xMin]} { set side left }
            if {[$box xMax] >= [$die xMax]} { set side right }
            if {[$box yMin] <= [$die yMin]} { set side bottom }
            if {[$box yMax] >= [$die yMax]} { set side top }
            if {$expected eq "" || $side ne $expected} {
                lappend wrong_side $name
            }
        }
    }
}
check pins_placed [expr {$unplaced == 0 && [$block getBTerms] ne ""}] "$unplaced ports without a pin"
check pin_sides [expr {![llength $wrong_side]}] "[llength $wrong_side] pins off their edge [lrange $wrong_side 0 4]"
check pin_layers [expr {![llength $wrong_layer]}] "[llength $wrong_layer] pins off $pin_layer_hor and $pin_layer_ver"

# ============================================================================
# Scan chains
# ============================================================================

proc lib_flag {inst property} {
    set lib_cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    return [expr {$lib_cell ne "" && [get_property $lib_cell $property]}]
}

# Clock port of a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next ""
        foreach driver [$net getITerms] {
            if {[[$driver getMTerm] getIoType] ne "OUTPUT"} {
                continue
            }
            set inst [$driver getInst]
            foreach input [$inst getITerms] {
                set mterm [$input getMTerm]
                if {[$mterm getIoType] ne "INPUT"} {
                    continue
                }
                if {[lib_flag $inst is_clock_gate] && [$mterm getSigType] eq "CLOCK"} {
                    set next [$input getNet]
                } elseif {[lib_flag $inst is_buffer] || [lib_flag $inst is_inverter]} {
                    set next [$input getNet]
                }
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

# Next elements on a chain: the SI pins, lockup latches and scan_out ports
# that a net feeds, through buffers, inverters and the gate that holds each
# scan_out low in functional mode
proc chain_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[$mterm getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[string match $::scan_latches [[$inst getMaster] getName]] && [$mterm getName] eq "D"} {
            lappend found [list latch $inst]
        } elseif {[lib_flag $inst is_buffer] || [lib_flag $inst is_inverter]
                  || ([[$inst getMaster] getName] eq $::scan_out_gate && [string match scan_out_gate_* [$inst getName]])} {
            foreach out [$inst getITerms] {
                if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                    lappend found {*}[chain_loads [$out getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    return $found
}

proc chain_next {net} {
    set found [chain_loads $net]
    return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
}

# Port behind a data pin, through buffers and inverters
proc data_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next ""
        foreach driver [$net getITerms] {
            set inst [$driver getInst]
            if {[[$driver getMTerm] getIoType] ne "OUTPUT" || !([lib_flag $inst is_buffer] || [lib_flag $inst is_inverter])} {
                continue
            }
            foreach input [$inst getITerms] {
                if {[[$input getMTerm] getIoType] eq "INPUT"} {
                    set next [$input getNet]
                }
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

set scan_total 0
foreach inst $cells {
    if {[string match $scan_cells [[$inst getMaster] getName]]} {
        incr scan_total
    }
}

set lengths {}
set on_chain 0
set bad_crossings 0
set bad_ends {}
set bad_ports {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend bad_ports scan_in\[$index\]
        continue
    }
    set length 0
    set previous ""
    set latched 0
    set element [chain_next [$port getNet]]
    while {[lindex $element 0] in {flop latch}} {
        set inst [lindex $element 1]
        if {[lindex $element 0] eq "latch"} {
            set latched 1
            set out [$inst findITerm Q]
        } else {
            set clock [clock_port [$inst findITerm CLK]]
            if {$previous ne "" && $clock ne $previous && !$latched} {
                incr bad_crossings
            }
            set previous $clock
            set latched 0
            set last $inst
            incr length
            set out [$inst findITerm QN]
        }
        if {$length > $scan_total + 1 || [$out getNet] eq "NULL"} {
            break
        }
        set element [chain_next [$out getNet]]
    }
    if {$element ne [list port "scan_out\[$index\]"]} {
        lappend bad_ports scan_out\[$index\]
    }
    if {$length} {
        # A chain must not end on a synchronizer's first stage.
        if {[data_port [$last findITerm D]] in $async_ports} {
            lappend bad_ends "chain $index ends on [$last getName]"
        }
    }
    lappend lengths $length
    incr on_chain $length
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
check scan_chain_count [expr {[llength $lengths] == $scan_chains && ![llength $bad_ports]}] \
    "[llength $lengths] chains from scan_in to scan_out, broken at [lrange $bad_ports 0 3]"
check scan_chain_balance [expr {[llength $lengths] == $scan_chains && $spread <= $balance_limit}] "lengths $lengths"
check scan_coverage [expr {$scan_total > 0 && $on_chain == $scan_total}] "$on_chain of $scan_total scan flops on chains"
check scan_crossings [expr {$bad_crossings == 0}] "$bad_crossings domain changes without a lockup latch"
check scan_chain_ends [expr {![llength $bad_ends]}] [join [lrange $bad_ends 0 2] {; }]

# ============================================================================
# Layers
# ============================================================================

set tech [ord::get_db_tech]
check signal_layers [expr {[lindex $signal_layers 1] eq "M7" && [lindex $clock_layers 1] eq "M7"}] \
    "signal [join $signal_layers -], clock [join $clock_layers -]"

# Supply straps only on the power layers; other layers carry via stacks alone
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            set length [um [expr {max([$box dx], [$box dy])}]]
            if {$layer ni $power_layers && $length > 2.0} {
                lappend straps $layer
            }
        }
    }
}
check power_layers [expr {![llength $straps]}] "[llength $straps] supply straps on [lsort -unique $straps]"

# Reserved tracks: each one is obstructed, and no obstruction leaves the phase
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
    set covered [dict create]
    set off_phase 0
    set length 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne $layer_name} {
            continue
        }
        set center [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        set index [expr {($center - $origin) / $pitch}]
        if {($center - $origin) % $pitch != 0 || $index % $reserved_period != $reserved_phase} {
            incr off_phase
            continue
        }
        dict set covered $index 1
        incr length [expr {$horizontal ? [$box dx] : [$box dy]}]
    }
    set expected [expr {([llength $tracks] - $reserved_phase + $reserved_period - 1) / $reserved_period}]
    set span [expr {$horizontal ? [$die dx] : [$die dy]}]
    set share [expr {$expected ? double($length) / ($expected * $span) : 0.0}]
    check reserved_$layer_name [expr {[dict size $covered] == $expected && $off_phase == 0}] \
        [format "%d of %d tracks obstructed, %d off phase, %.1f%% of their length" [dict size $covered] $expected $off_phase [expr {100 * $share}]]
}

# ============================================================================
# Threshold voltage
# ============================================================================

set fast 0
foreach inst $cells {
    if {[string match $repair_vt_cells [[$inst getMaster] getName]]} {
        incr fast
    }
}
set share [expr {[llength $cells] ? double($fast) / [llength $cells] : 0.0}]
check vt_mix [expr {$share <= $repair_vt_limit}] [format "SLVT %.1f%% of %d cells (limit %.0f%%)" [expr {100 * $share}] [llength $cells] [expr {100 * $repair_vt_limit}]]

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
    puts "CHECK FAIL: $failures"
    exit 1
}
puts "CHECK PASS"
