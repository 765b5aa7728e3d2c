# ----------------------------------------------------------------------------
# floorplan.tcl
# Outline, macros, pins, tracks, taps and power grid
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_kit_views
read_verilog $build/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $kit_site]
    if {$site ne "NULL" && $site ne ""} {
        break
    }
}
set site_width  [um [$site getWidth]]
set row_height  [um [$site getHeight]]

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_near {value step} {
    return [expr {round($value / $step) * $step}]
}

# ============================================================================
# Outline
# ============================================================================

set core_margin  1.35

# Cell area as after scan: each flop is counted at the size of its scan twin.
set twin [dict create {*}$scan_swap]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    regexp {^([^_]+)_(.*)$} [$master getName] -> base suffix
    if {[dict exists $twin $base]} {
        set scan_master [[ord::get_db] findMaster [dict get $twin $base]_$suffix]
        set area [expr {[um [$scan_master getWidth]] * [um [$scan_master getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# The outline fixed at RTL freeze: 62% starting utilization of the frozen
# netlist at 4:1 (doc/floorplan.rst, section 1). A later netlist keeps it.
set core_width  468.18
set core_height 115.02
set m $core_margin
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
    error "core width $core_width is off the site grid"
}
set pair [expr {$core_height / (2 * $row_height)}]
if {abs($pair - round($pair)) > 1e-6} {
    error "core height $core_height is off the row-pair grid"
}
set die_width   [expr {$core_width + 2 * $m}]
set die_height  [expr {$core_height + 2 * $m}]

initialize_floorplan -site $kit_site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# ============================================================================
# Macros
# ============================================================================

set config_width  12.0
set channel_width 10.0

# Bank 0, west to east: four facing pairs (MY, R0) with their pin edges
# across a channel, then the metadata macro with its pins towards the
# center. Bank 1 is its mirror against the east core edge.
set way_width  [um [[[ord::get_db] findMaster fakeram_256x128] getWidth]]
set meta_width [um [[[ord::get_db] findMaster fakeram_256x64] getWidth]]
set bank_x0 [expr {$core_x0 + $config_width}]
set way_offset {}
set x 0.0
foreach pair {0 1 2 3} {
    lappend way_offset $x MY
    set x [snap_up [expr {$x + $way_width + $channel_width}] $site_width]
    lappend way_offset $x R0
    set x [expr {$x + $way_width}]
}
set meta_offset $x
set bank_width [expr {$meta_offset + $meta_width}]

# Macro row on the M4 grid
# The macros' M4 pins must sit on M4 tracks, or the router finds no access
# to them, so the row is lifted from the core edge to the next height that
# puts the first pin on a track. Pairs stand back to back with no gap,
# because a gap under the M4 spacing breaks the rule between their shapes.
set m4_grid   [$block findTrackGrid [$tech findLayer M4]]
set m4_ys     [$m4_grid getGridY]
set m4_origin [um [lindex $m4_ys 0]]
set m4_pitch  [expr {[um [lindex $m4_ys 1]] - $m4_origin}]
set pin_box   [[lindex [[[[ord::get_db] findMaster fakeram_256x128] findMTerm {rd_out[0]}] getMPins] 0] getBBox]
set pin_y     [expr {([um [$pin_box yMin]] + [um [$pin_box yMax]]) / 2}]
set ram_y     [expr {$m4_origin - $pin_y + ceil(($core_y0 + $pin_y - $m4_origin) / $m4_pitch - 1e-9) * $m4_pitch}]

proc place_ram {inst bank offset orient} {
    set width [um [[$inst getMaster] getWidth]]
    if {$bank == 0} {
        set x [expr {$::bank_x0 + $offset}]
    } else {
        set x [expr {$::core_x1 - $offset - $width}]
        set orient [expr {$orient eq "R0" ? "MY" : "R0"}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $::ram_y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

foreach inst [ram_instances] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {u_bank(\d)} $name -> bank]} {
        error "macro $name is in no bank"
    }
    if {[regexp {u_way(\d)} $name -> way]} {
        place_ram $inst $bank [lindex $way_offset [expr {2 * $way}]] [lindex $way_offset [expr {2 * $way + 1}]]
    } else {
        place_ram $inst $bank $meta_offset MY
    }
}

set center_x0 [expr {$bank_x0 + $bank_width}]
set center_x1 [expr {$core_x1 - $bank_width}]

# ============================================================================
# Rows and taps
# ============================================================================

# Channel rows keep clear of the macros' pin edges by two sites. Every row
# piece ends in tap cells, so the short channel rows are tapped too.
set ram_halo_x 1.08
set ram_halo_y [expr {2 * $row_height}]
tapcell -distance $kit_tap_distance -tapcell_master $kit_tap -endcap_master $kit_tap \
    -halo_width_x $ram_halo_x -halo_width_y $ram_halo_y

# ============================================================================
# Way channels
# ============================================================================

# Each channel between facing macros is a fence for its two ways' logic, so
# that the compare stands beside the macro pins and nothing else takes the
# channel. The groups are filled before each placement (join_fences).
foreach bank {0 1} {
    foreach pair {0 1 2 3} {
        set boxes {}
        foreach way [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
            lappend boxes [[$block findInst u_bank$bank.u_way$way.u_ram.u_macro] getBBox]
        }
        lassign $boxes first second
        set x0 [expr {min([$first xMax], [$second xMax])}]
        set x1 [expr {max([$first xMin], [$second xMin])}]
        set y1 [expr {max([$first yMax], [$second yMax])}]
        set region [odb::dbRegion_create $block channel_${bank}_$pair]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region $x0 [$core yMin] $x1 $y1
        odb::dbGroup_create $region channel_${bank}_$pair
    }
}

# The sweep engine drives the ways of both banks and takes its starts from
# the configuration and the invalidation port. Left free, its registers
# spread from the west edge to the center and its paths crossed the die
# twice, so its cells are held to the north strip over bank 0's inner
# ways, beside the center. Over the center itself they raised the fill
# buffer's worst density bin from 0.64 to 0.75.
set sweep_span 80.0
set sweep_gap  10.0
set sweep_y0 [expr {[tcl::mathfunc::max {*}[lmap inst [ram_instances] {[$inst getBBox] yMax}]]
    + round(($ram_halo_y + $row_height) * [$block getDbUnitsPerMicron])}]
set region [odb::dbRegion_create $block sweep]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [dbu [expr {$center_x0 - $sweep_gap - $sweep_span}]] $sweep_y0 \
    [dbu [expr {$center_x0 - $sweep_gap}]] [$core yMax]
odb::dbGroup_create $region sweep

# ============================================================================
# Pins
# ============================================================================

# Clock ports enter at mid-height on the west edge.
set mid_y [expr {$die_height / 2}]
set pin_pitch [expr {2 * [um [[$tech findLayer $pin_layer_hor] getPitch]]}]
place_pin -pin_name clk_core -layer $pin_layer_hor -location [list 0 $mid_y] -force_to_die_boundary
place_pin -pin_name clk_axi  -layer $pin_layer_hor -location [list 0 [expr {$mid_y - 4 * $pin_pitch}]] -force_to_die_boundary

proc ports_like {patterns} {
    set found {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend found [get_name $port]
        }
    }
    return $found
}

# North edge: lookup ports either side of retire and squash, over the center
set span [expr {$center_x1 - $center_x0}]
set north_a [expr {$center_x0 + 0.45 * $span}]
set north_b [expr {$center_x0 + 0.55 * $span}]
set_io_pin_constraint -pin_names [ports_like ilk_*] -region top:$center_x0-$north_a
set_io_pin_constraint -pin_names [ports_like rob_*] -region top:$north_a-$north_b
set_io_pin_constraint -pin_names [ports_like dlk_*] -region top:$north_b-$center_x1

# South edge: walker and invalidation, over the center
set south_mid [expr {$center_x0 + 0.6 * $span}]
set_io_pin_constraint -pin_names [ports_like ptw_*] -region bottom:$center_x0-$south_mid
set_io_pin_constraint -pin_names [ports_like inv_*] -region bottom:$south_mid-$center_x1

# West edge: configuration, resets and scan
set_io_pin_constraint -pin_names [ports_like {axi_* rst_* scan_*}] -region left:*

place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver

# ============================================================================
# Power grid
# ============================================================================

source [file join [file dirname [info script]] power_grid.tcl]

# ============================================================================
# Reserved tracks
# ============================================================================

# Each reserved track is a routing obstruction across the die. The grid
# keeps off them, and a supply shape that still reaches one cuts the
# obstruction there and is counted in the report.
set die [$block getDieArea]
set reserved_count [dict create]
set reserved_cut [dict create]
foreach layer_name $reserved_layers {
    dict set reserved_count $layer_name 0
    dict set reserved_cut $layer_name 0
    set layer [$tech findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set half [expr {[$layer getWidth] / 2}]
    set spacing [$layer getSpacing]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    if {$horizontal} {
        set start [$die xMin]
        set end   [$die xMax]
    } else {
        set start [$die yMin]
        set end   [$die yMax]
    }

    # Supply shapes on this layer, by the reserved tracks that they reach
    set gaps [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
                foreach shape $shapes {
                    if {[[$shape getTechLayer] getName] ne $layer_name} {
                        continue
                    }
                    if {$horizontal} {
                        lassign [list [$shape yMin] [$shape yMax] [$shape xMin] [$shape xMax]] across0 across1 along0 along1
                    } else {
                        lassign [list [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]] across0 across1 along0 along1
                    }
                    set first [expr {int(ceil(double($across0 - $spacing - $half - $origin) / $pitch))}]
                    set last  [expr {int(floor(double($across1 + $spacing + $half - $origin) / $pitch))}]
                    for {set index $first} {$index <= $last} {incr index} {
                        if {$index >= 0 && $index % $reserved_period == $reserved_phase} {
                            dict lappend gaps $index [list [expr {$along0 - $spacing}] [expr {$along1 + $spacing}]]
                        }
                    }
                }
            }
        }
    }

    for {set index $reserved_phase} {$index < [llength $tracks]} {incr index $reserved_period} {
        dict incr reserved_count $layer_name
        set track [lindex $tracks $index]
        set low  [expr {$track - $half}]
        set high [expr {$track + $half}]
        set pieces {}
        set from $start
        if {[dict exists $gaps $index]} {
            dict incr reserved_cut $layer_name
            foreach gap [lsort -integer -index 0 [dict get $gaps $index]] {
                lassign $gap gap0 gap1
                if {$gap0 > $from} {
                    lappend pieces [list $from $gap0]
                }
                if {$gap1 > $from} {
                    set from $gap1
                }
            }
        }
        if {$from < $end} {
            lappend pieces [list $from $end]
        }
        foreach piece $pieces {
            lassign $piece along0 along1
            if {$horizontal} {
                odb::dbObstruction_create $block $layer $along0 $low $along1 $high
            } else {
                odb::dbObstruction_create $block $layer $low $along0 $high $along1
            }
        }
    }
}

# ============================================================================
# Report and save
# ============================================================================

set report [open $reports/floorplan.txt w]
puts $report [format "%-24s %10.3f" cell_area_um2 $cell_area]
puts $report [format "%-24s %10.3f" macro_area_um2 $macro_area]
puts $report [format "%-24s %10.3f" core_width_um $core_width]
puts $report [format "%-24s %10.3f" core_height_um $core_height]
puts $report [format "%-24s %10.3f" die_width_um $die_width]
puts $report [format "%-24s %10.3f" die_height_um $die_height]
puts $report [format "%-24s %10.3f" utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-24s %10.3f" bank_width_um $bank_width]
puts $report [format "%-24s %10.3f" center_width_um [expr {$center_x1 - $center_x0}]]
puts $report [format "%-24s %10.3f" center_x0_um $center_x0]
puts $report [format "%-24s %10.3f" center_x1_um $center_x1]
foreach layer_name $reserved_layers {
    puts $report [format "%-24s %10d" reserved_tracks_$layer_name [dict get $reserved_count $layer_name]]
    puts $report [format "%-24s %10d" reserved_cut_$layer_name [dict get $reserved_cut $layer_name]]
}
close $report

run_hook floorplan
save_stage 2_floorplan 1
