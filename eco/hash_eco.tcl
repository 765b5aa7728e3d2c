# ----------------------------------------------------------------------------
# hash_eco.tcl
# Set hash change on the routed database of release 1.1
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow corners.tcl]

set eco_build $::env(ECO_BUILD)
set eco_start [clock seconds]

open_corners final/$::env(DESIGN)
read_spef $build/final/$::env(DESIGN).spef
read_built_sdc

set block [ord::get_db_block]
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ============================================================================
# Routing setup
# ============================================================================

set trunk_layers  {M6 M7}
set leaf_layers   {M2 M5}
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]
set route_args [list -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers end] -output_drc $reports/12_hash_drc.rpt -verbose 1]
run_hook route_detail_options

remove_fillers
run_hook eco_trunk
global_route -start_incremental

# ============================================================================
# New cones
# ============================================================================

# The edit list holds the copied cells, their nets and connections, and
# the endpoint pins that move to a new cone (eco/cones.py).
set touched {}
set added {}
set moved_pins 0

proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the database"
    }
    return $net
}

# A new cell that drives an endpoint takes the place of the cell that
# drove it before, which the patch removes.
proc anchor_driver {net old} {
    set driver [$net getFirstOutput]
    set previous [$old getFirstOutput]
    if {$driver eq "NULL" || $previous eq "NULL" || ![[$previous getInst] isPlaced]} {
        return
    }
    set inst [$driver getInst]
    if {[lsearch -exact $::added $inst] >= 0 && ![info exists ::anchor([$inst getName])]} {
        set ::anchor([$inst getName]) [[$previous getInst] getLocation]
    }
}

set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
        continue
    }
    set fields [split $line " "]
    switch -- [lindex $fields 0] {
        inst {
            lassign $fields -> name master_name
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} {
                error "no master $master_name"
            }
            lappend added [odb::dbInst_create $block $master $name]
        }
        net {
            odb::dbNet_create $block [lindex $fields 1]
        }
        conn {
            lassign $fields -> name pin net_name
            set net [eco_net $net_name]
            [[$block findInst $name] findITerm $pin] connect $net
            lappend touched $net_name
        }
        move {
            lassign $fields -> name pin net_name
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "no instance $name in the database"
            }
            set iterm [$inst findITerm $pin]
            set old [$iterm getNet]
            set net [eco_net $net_name]
            if {$old ne "NULL"} {
                lappend touched [$old getName]
                anchor_driver $net $old
                $iterm disconnect
            }
            $iterm connect $net
            lappend touched $net_name
            incr moved_pins
        }
        default {
            error "unknown edit: $line"
        }
    }
}
close $edits
connect_supplies

# ============================================================================
# Dead logic
# ============================================================================

# Logic whose outputs no longer reach a load is removed, back to the
# registers, ports and macros, which always stay.
proc live_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

set removed {}
set queue [lsort -unique $touched]
while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [live_loads $net]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || $lib_cell eq ""
        || [get_property $lib_cell is_sequential] || [get_property $lib_cell is_clock_gate]} {
        continue
    }
    set dead 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [live_loads [$iterm getNet]]} {
            set dead 0
        }
    }
    if {!$dead} {
        continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    if {[$block findNet $name] ne "NULL"} {
        odb::dbNet_destroy [$block findNet $name]
    }
    lappend touched {*}$inputs
    lappend queue {*}$inputs
}

# ============================================================================
# Placement of the new cells
# ============================================================================

# Each new cell starts at the mean of the pins that it connects to, and
# the cells of the start database are locked while it is legalized.
proc pin_center {iterm} {
    set inst [$iterm getInst]
    if {![$inst isPlaced] && ![info exists ::estimate([$inst getName])]} {
        return {}
    }
    if {[$inst isPlaced]} {
        set box [$iterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $::estimate([$inst getName])
}

foreach name [array names anchor] {
    set estimate($name) $anchor($name)
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $added {
        if {[info exists ::anchor([$inst getName])]} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} {
                    continue
                }
                set center [pin_center $other]
                if {[llength $center]} {
                    lappend xs [lindex $center 0]
                    lappend ys [lindex $center 1]
                }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {[llength $xs]} {
            set ::estimate([$inst getName]) [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
        }
    }
}
foreach inst $added {
    if {![info exists ::estimate([$inst getName])]} {
        error "new cell [$inst getName] connects to nothing placed"
    }
    lassign $::estimate([$inst getName]) x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc lock_start_cells {status} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]] && ![$inst isFixed] && [$inst isPlaced]} {
            $inst setPlacementStatus $status
        }
    }
}

lock_start_cells LOCKED
legalize
lock_start_cells PLACED

# ============================================================================
# Repair on global routes
# ============================================================================

# Sizing and buffering only: every cell of the start database is
# dont_touch, so no start cell changes size or place, no register or clock
# sink moves, and no clock group is delayed. The flow's timing of the start
# database reads 16.9 ps of hold at FF, under the flow's 20 ps margin, and
# that margin padded 3,740 unchanged endpoints in the first trial (run
# x1), so the ECO aims at 12 ps. The largest gap seen between the router's
# extraction and sign-off's was 9.6 ps (runs/hold_margin.rst).
set hold_margin 12
use_routed_cells
set_dont_touch [get_cells [dict keys $start_cells]]

foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend touched [[$iterm getNet] getName]
        }
    }
}

# Cells and nets that a repair changed, and the cells it added
proc repair_round {hook} {
    set before [dict create]
    foreach inst [$::block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    run_hook $hook
    lock_start_cells LOCKED
    legalize
    lock_start_cells PLACED
    set changed {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]
            && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        if {![dict exists $before $name]} {
            lappend ::added $inst
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend changed [[$iterm getNet] getName]
            }
        }
    }
    connect_supplies
    return $changed
}

global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
lappend touched {*}[repair_round hash_repair_placed]

# ============================================================================
# Routing of the changed nets
# ============================================================================

proc reroute {nets} {
    foreach name [lsort -unique $nets] {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route {*}$::route_args
}

set rerouted {}
foreach name [lsort -unique $touched] {
    if {[$block findNet $name] ne "NULL"} {
        lappend rerouted $name
    }
}
reroute $rerouted

set out [open $reports/12_hash_edits.txt w]
puts $out [format "%-24s %10d" cells_added [llength $added]]
puts $out [format "%-24s %10d" endpoint_pins_moved $moved_pins]
puts $out [format "%-24s %10d" cells_removed [llength $removed]]
puts $out [format "%-24s %10d" nets_rerouted [llength $rerouted]]
foreach cell $removed {
    puts $out "  removed [lindex $cell 0] ([lindex $cell 1])"
}
close $out

# ============================================================================
# Timing on extracted wires
# ============================================================================

# Extraction drops the router's patches, so each database is written first.
proc save_eco {name {def 0}} {
    write_db $::eco_build/$name.odb
    if {$def} {
        write_def $::eco_build/$name.def
    }
}

proc extract_and_time {name} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::eco_build/$name.spef
    read_spef $::eco_build/$name.spef
    read_built_sdc
    report_corner_timing $::reports/$name
}

proc timing_met {} {
    set setup [sta::worst_slack_scene [sta::find_scene slow] max]
    set hold [sta::worst_slack_scene [sta::find_scene fast] min]
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts [format "setup %.1f ps, hold %.1f ps, %d limit violations" \
        [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $limits]
    return [expr {$setup >= 0 && [sta::time_sta_ui $hold] >= $::hold_margin && $limits == 0}]
}

save_eco 12_hash_routed
extract_and_time 12_hash_routed

# ============================================================================
# Repair on extracted wires
# ============================================================================

set repair_rounds 2
for {set round 1} {$round <= $repair_rounds && ![timing_met]} {incr round} {
    global_route -start_incremental
    set changed [repair_round hash_repair]
    reroute $changed
    lappend rerouted {*}$changed
    save_eco 12_hash_repair_$round
    extract_and_time 12_hash_repair_$round
}
unset_dont_touch [get_cells [dict keys $start_cells]]

# ============================================================================
# Fill and final views
# ============================================================================

report_vt_mix $reports/12_hash_vt.txt

set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fill_cells
connect_supplies
check_placement -verbose

set rerouted [lsort -unique $rerouted]
set out [open $reports/12_hash_summary.txt w]
puts $out [format "%-24s %10d" cells_removed [llength $removed]]
puts $out [format "%-24s %10d" nets_rerouted [llength $rerouted]]
puts $out [format "%-24s %10d" eco_seconds [expr {[clock seconds] - $eco_start}]]
puts $out [format "%-24s %10d" threads $::env(THREADS)]
close $out

file mkdir $eco_build/final $reports/final
save_eco final/$::env(DESIGN) 1
extract_and_time final/$::env(DESIGN)
