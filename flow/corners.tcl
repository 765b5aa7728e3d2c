# ----------------------------------------------------------------------------
# corners.tcl
# Slow and fast corners for the stages after placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# Stage database in, with setup views at SS and hold views at FF. Padding is
# set while only the slow views are loaded, because apply_padding expects one
# library cell for each master.
proc open_corners {name} {
    define_corners slow fast
    read_db $::build/$name.odb
    foreach lib [concat $::env(SLOW_LIBS) $::env(REPAIR_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner slow $lib
    }
    apply_padding
    foreach lib [concat $::env(FAST_LIBS) $::env(FAST_REPAIR_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner fast $lib
    }
    read_kit_parasitics
}

# Constraints behind a built tree: port delays count from the mean arrival
# at the registers, so the parasitics must be in place before this is read.
#
# Shift mode is timed beside it at both corners, because it clocks the reset
# ports at an input delay of 0 where functional mode has no hold check, and
# hold repair must see that. The first named mode takes over the session's
# default mode, so the functional mode is read first.
proc read_built_sdc {} {
    set ::clock_tree_built 1
    read_sdc -mode func $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]

    read_sdc -mode shift $::env(SHIFT_SDC)
    if {![info exists ::shift_scenes]} {
        set libraries [lmap library [get_libs *] {get_name $library}]
        define_scene shift_slow -mode shift -liberty [lsearch -all -inline -not $libraries *_FF_*]
        define_scene shift_fast -mode shift -liberty [lsearch -all -inline -not $libraries *_SS_*]
        set ::shift_scenes {shift_slow shift_fast}
    }
    set_mode shift
    set_propagated_clock [all_clocks]
    set_mode func
}

# Cells for the repair rounds on routed wires, which mend setup and hold
# together: every SLVT logic cell and the LVT delay cells. These rounds
# change a few hundred cells, so the share stays near that of placement.
# With the setup cells alone, the lookup ports' ready registers kept LVT
# complex gates on their paths and missed by 11.6 ps (run h2); with all
# logic cells the same stage met setup by 0.7 ps at 13.4% SLVT (run e4).
proc use_routed_cells {} {
    unset_dont_use [get_lib_cells $::repair_vt_cells]
    set barred [get_lib_cells */[string trimright $::delay_cells *]*[string trimleft $::repair_vt_cells *]]
    foreach kind {*DFF* *SDF* *DHL* *DLL* ICG*} {
        set barred [concat $barred [get_lib_cells -quiet */[string trimright $kind *]*[string trimleft $::repair_vt_cells *]]]
    }
    set_dont_use $barred
    unset_dont_use [get_lib_cells */[string trimright $::delay_cells *]*[string trimleft $::base_vt_cells *]]
}

# Setup and hold by corner, worst paths and limits
proc report_corner_timing {prefix} {
    set out [open ${prefix}_summary.txt w]
    puts $out [format "%-8s %12s %14s %12s %14s" corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts $out [format "%-8s %12.1f %14.1f %12.1f %14.1f" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    close $out
    report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > ${prefix}_setup_paths.txt
    report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > ${prefix}_hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_limits.txt
}

# Kind of a master in the clock network: buffer, gate or sink
proc clock_cell_kind {master} {
    if {![info exists ::clock_cell_kinds($master)]} {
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
        set ::clock_cell_kinds($master) $kind
    }
    return $::clock_cell_kinds($master)
}

# Nets of the clock network from each clock port, as name {level gated root}.
# A trunk net lies above the final buffer level: it drives buffers,
# inverters and clock gates only. A leaf net drives a register, latch or
# macro, so it is at the final buffer level. A gated net lies behind a
# clock gate, and root names the port's net.
#
# Nets into clock gates were leaf nets until run h0, kept to M2 to M5. The
# chain of such nets to bank 0's way gates ran round the macros there, up to
# 3.3 times its span, and its sinks came out up to 125 ps later at global
# route than the tree had been balanced for (runs/clock_layers.rst).
proc clock_net_levels {} {
    set block [ord::get_db_block]
    set found [dict create]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                continue
            }
            set root [[$bterm getNet] getName]
            set queue [list [list [$bterm getNet] 0]]
            while {[llength $queue]} {
                set queue [lassign $queue item]
                lassign $item net gated
                if {[dict exists $found [$net getName]]} {
                    continue
                }
                set trunk 1
                foreach iterm [$net getITerms] {
                    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                        continue
                    }
                    set inst [$iterm getInst]
                    set kind [clock_cell_kind [[$inst getMaster] getName]]
                    if {$kind eq "sink"} {
                        set trunk 0
                        continue
                    }
                    foreach out [$inst getITerms] {
                        if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                            lappend queue [list [$out getNet] [expr {$gated || $kind eq "gate"}]]
                        }
                    }
                }
                dict set found [$net getName] [list [expr {$trunk ? "trunk" : "leaf"}] $gated $root]
            }
        }
    }
    return $found
}
