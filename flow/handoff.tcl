# ----------------------------------------------------------------------------
# handoff.tcl
# Abstract and netlists of the final database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set handoff $::env(HANDOFF_DIR)
set design  $::env(DESIGN)
file mkdir $handoff

read_db $build/final/$design.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ============================================================================
# Netlists
# ============================================================================

# Taps, fill and decaps have no signal pin and no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $handoff/$design.v
write_verilog -include_pwr_gnd $handoff/${design}_physical.v

# ============================================================================
# Abstract
# ============================================================================

# The abstract writer grows and merges each layer's shapes, which on M6 and
# M7 closes the whole layer and hides the reserved tracks. Those two layers
# are written again from the database: the block's own metal merged along
# each track, and every reserved track as an obstruction of its own.
set tool_lef $handoff/${design}_tool.lef
write_abstract_lef $tool_lef

# Gaps shorter than this along a track are closed
set merge_gap [dbu 1.0]

# Metal of every net on a layer as {xmin ymin xmax ymax}
proc layer_metal {layer_name} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
                foreach shape $shapes {
                    if {[[$shape getTechLayer] getName] eq $layer_name} {
                        lappend found [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    }
                }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                set boxes [expr {$via eq "NULL" ? [[$shape getVia] getBoxes] : [$via getBoxes]}]
                foreach box $boxes {
                    if {[[$box getTechLayer] getName] eq $layer_name} {
                        lappend found [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    }
                }
            } elseif {[[$shape getTechLayer] getName] eq $layer_name} {
                lappend found [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $found
}

# Shapes of one cross span merged along the layer's direction
proc merge_along {shapes horizontal gap} {
    set spans [dict create]
    foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        if {$horizontal} {
            dict lappend spans "$y0 $y1" [list $x0 $x1]
        } else {
            dict lappend spans "$x0 $x1" [list $y0 $y1]
        }
    }
    set merged {}
    dict for {span runs} $spans {
        lassign $span across0 across1
        set runs [lsort -integer -index 0 $runs]
        lassign [lindex $runs 0] start end
        foreach run [lrange $runs 1 end] {
            lassign $run next_start next_end
            if {$next_start <= $end + $gap} {
                set end [expr {max($end, $next_end)}]
                continue
            }
            lappend merged [list $start $end $across0 $across1]
            lassign $run start end
        }
        lappend merged [list $start $end $across0 $across1]
    }
    return [lmap item $merged {
        lassign $item start end across0 across1
        expr {$horizontal ? [list $start $across0 $end $across1] : [list $across0 $start $across1 $end]}
    }]
}

set die [$block getDieArea]
set obstructions [dict create]
set track_count [dict create]
foreach layer_name $reserved_layers {
    set layer [$tech findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set rects [merge_along [layer_metal $layer_name] $horizontal $merge_gap]

    # Reserved tracks, across the die
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set half [expr {[$layer getWidth] / 2}]
    set count 0
    for {set index $reserved_phase} {$index < [llength $tracks]} {incr index $reserved_period} {
        set track [lindex $tracks $index]
        if {$horizontal} {
            lappend rects [list [$die xMin] [expr {$track - $half}] [$die xMax] [expr {$track + $half}]]
        } else {
            lappend rects [list [expr {$track - $half}] [$die yMin] [expr {$track + $half}] [$die yMax]]
        }
        incr count
    }
    dict set obstructions $layer_name $rects
    dict set track_count $layer_name $count
}

# Tool abstract with its M6 and M7 obstructions replaced
set in [open $tool_lef]
set lines [split [read $in] \n]
close $in
set out [open $handoff/$design.lef w]
set in_obs 0
set skip 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name]} {
        set skip [expr {$layer_name in $reserved_layers}]
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        dict for {layer_name rects} $obstructions {
            puts $out "    LAYER $layer_name ;"
            foreach rect $rects {
                puts $out "      RECT  [join [lmap value $rect {format %.3f [um $value]}]] ;"
            }
        }
        set in_obs 0
        set skip 0
    }
    if {!$skip} {
        puts $out $line
    }
}
close $out
file delete $tool_lef

set report [open $reports/handoff_lef.txt w]
dict for {layer_name rects} $obstructions {
    puts $report [format "%-24s %10d" obstructions_$layer_name [llength $rects]]
    puts $report [format "%-24s %10d" reserved_tracks_$layer_name [dict get $track_count $layer_name]]
}
close $report
