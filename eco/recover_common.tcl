# ----------------------------------------------------------------------------
# recover_common.tcl
# Sessions and cell classes of the power recovery
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow corners.tcl]

set rec_build   $::env(REC_BUILD)
set rec_reports $::env(REPORTS)
set hold_margin  $::env(REC_HOLD_MARGIN)
set setup_margin $::env(REC_SETUP_MARGIN)
file mkdir $rec_build $rec_reports

# Database and views, RVT beside the flow's LVT and SLVT
proc open_recovery {odb} {
    define_corners slow fast
    read_db $odb
    foreach lef $::env(REC_CELL_LEFS) {
        read_lef -library $lef
    }
    foreach lib [concat $::env(SLOW_LIBS) $::env(REPAIR_LIBS) $::env(REC_SLOW_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(FAST_LIBS) $::env(FAST_REPAIR_LIBS) $::env(REC_FAST_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner fast $lib
    }
}

# One mode a session. With a second mode in the same session, the timer
# dropped that mode's port drivers and measured its port delays from the
# wrong clock arrival: shift hold read -123 ps at scan_in[7], where a
# session of shift alone read 44.7 ps.
proc read_mode {mode spef} {
    read_spef $spef
    set ::clock_tree_built 1
    if {$mode eq "func"} {
        read_sdc $::env(FUNC_SDC)
    } else {
        read_sdc $::env(SHIFT_SDC)
    }
    set_propagated_clock [all_clocks]
    run_hook rec_timing
}

# Worst hold slack through a pin in one scene, in ps
proc hold_through {pin scene} {
    set end [lindex [find_timing_paths -through $pin -path_delay min -scenes $scene] 0]
    if {$end eq ""} {
        return 1e9
    }
    return [sta::time_sta_ui [$end slack]]
}

# Hold cells are the hold repair's cells, which it names hold*. Delay cells
# under other names buffer ports or slews, and stay.
proc is_hold_cell {inst} {
    string match hold* [$inst getName]
}

# ============================================================================
# Cells that no class touches
# ============================================================================

# Clock network cells, port buffers, registers, latches, clock gates,
# macros, fill and taps. Some port buffers sit behind a slew buffer, off
# the port's net, so they are known by the names that the flow gives them.
proc untouchable_cells {} {
    set block [ord::get_db_block]
    set kept [dict create]
    dict for {name level} [clock_net_levels] {
        foreach iterm [[$block findNet $name] getITerms] {
            dict set kept [[$iterm getInst] getName] clock
        }
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach iterm [$net getITerms] {
            dict set kept [[$iterm getInst] getName] port
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(input|output)[0-9]+$|^scan_(in|out)_buffer} [$inst getName]]} {
            dict set kept [$inst getName] port
            continue
        }
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            dict set kept [$inst getName] other
            continue
        }
        set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
        if {$lib_cell eq "" || [get_property $lib_cell is_sequential]
            || [get_property $lib_cell is_clock_gate]} {
            dict set kept [$inst getName] other
        }
    }
    return $kept
}

# Same cell at another threshold, or nothing. The RVT exclusive-or cells
# have an arc at FF that their SS views lack, which a session of both
# corners drops, so they are not used.
proc vt_twin {master from to} {
    if {![regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_$to" twin]} {
        return ""
    }
    if {$to eq "R" && [string match X*OR2* $master]} {
        return ""
    }
    if {[llength [get_lib_cells -quiet */$twin]] == 0} {
        return ""
    }
    return $twin
}

# Worst slack through the output pins of a cell, in ps
proc output_slack {inst min_max} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects [get_cells $inst] -filter "direction == output"] {
        set slack [get_property $pin slack_$min_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Setup endpoints at SS under a slack, as endpoint -> slack in ps
proc setup_endpoints_under {limit} {
    set found [dict create]
    foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 \
                     -endpoint_path_count 1 -slack_max $limit] {
        dict set found [get_full_name [[$end vertex] pin]] [sta::time_sta_ui [$end slack]]
    }
    return $found
}

# A timer's instance name as the database writes it
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

# Vt mix of the standard cells
proc vt_counts {} {
    set counts [dict create R 0 L 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
            dict incr counts $vt
        }
    }
    return $counts
}
