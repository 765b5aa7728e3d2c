# ----------------------------------------------------------------------------
# common.tcl
# Procedures shared by the layout stages
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set build    $::env(BUILD)
set reports  $::env(REPORTS)
file mkdir $reports
set_thread_count $::env(THREADS)

# Tool hook of a stage, where the tool needs one
proc run_hook {stage} {
    if {[info exists ::env(PNR_HOOKS)]} {
        set hook [file join $::env(PNR_HOOKS) $stage.tcl]
        if {[file exists $hook]} {
            source $hook
        }
    }
}

# Settings of every layout session
run_hook session

# Kit views for a new design
proc read_kit_views {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_kit_timing
}

# Timing views, slow corner
proc read_kit_timing {} {
    foreach lib [concat $::env(SLOW_LIBS) $::env(REPAIR_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

# Wire values of the kit
proc read_kit_parasitics {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# Stage database in, with timing
proc open_stage {name} {
    read_db $::build/$name.odb
    read_kit_timing
    read_sdc $::env(FUNC_SDC)
    read_kit_parasitics
}

# Stage database out
proc save_stage {name {def 0}} {
    write_db $::build/$name.odb
    if {$def} {
        write_def $::build/$name.def
    }
}

# Supply pins of every cell
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

# Placement padding: one site each side of every master with five or more
# signal pins, and of every scan flop and clock gate whatever its pins.
proc apply_padding {} {
    set padded {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] ne "CORE"} {
                continue
            }
            set pins 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {SIGNAL CLOCK}} {
                    incr pins
                }
            }
            set lib_cell [get_lib_cells -quiet */[$master getName]]
            set gate [expr {$lib_cell ne "" && [get_property $lib_cell is_clock_gate]}]
            set scan [string match $::scan_cells [$master getName]]
            if {$pins >= 5 || $gate || $scan} {
                lappend padded [$master getName]
            }
        }
    }
    set_placement_padding -masters $padded -left 1 -right 1
    set out [open $::reports/padded_masters.txt w]
    puts $out [join [lsort -unique $padded] \n]
    close $out
}

# Members of each fence group by name: a way channel holds its two ways,
# and the sweep region the sweep engine.
proc fence_members {group_name} {
    if {[regexp {^channel_(\d)_(\d)$} $group_name -> bank pair]} {
        return [list u_bank$bank.u_way[expr {2 * $pair}]. u_bank$bank.u_way[expr {2 * $pair + 1}].]
    }
    if {$group_name eq "sweep"} {
        return [list u_sweep.]
    }
    return {}
}

proc name_in {name prefixes} {
    foreach prefix $prefixes {
        if {[string first $prefix $name] == 0} {
            return 1
        }
    }
    return 0
}

# Fence groups: their members by name, and any other cell placed inside a
# fence that connects to a member, such as repair, hold and clock buffers.
# Other cells are moved out of the fences by legalization.
proc join_fences {} {
    set block [ord::get_db_block]
    set fences {}
    foreach group [$block getGroups] {
        set prefixes [fence_members [$group getName]]
        if {[llength $prefixes]} {
            lappend fences [list $group $prefixes [[$group getRegion] getBoundaries]]
        }
    }

    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        lassign [$inst getLocation] x y
        foreach fence $fences {
            lassign $fence group prefixes boxes
            set member [name_in $name $prefixes]
            set inside 0
            foreach box $boxes {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    set inside 1
                }
            }
            if {!$member && [$inst isPlaced] && $inside} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net isSpecial]} {
                        continue
                    }
                    foreach other [$net getITerms] {
                        if {[name_in [string map {\\ {}} [[$other getInst] getName]] $prefixes]} {
                            set member 1
                            break
                        }
                    }
                    if {$member} {
                        break
                    }
                }
            }
            if {$member} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    return $joined
}

# Legal placement with the fence groups brought up to date
proc legalize {} {
    set joined [join_fences]
    puts "fence groups: $joined cells joined"
    detailed_placement
}

# Cells for design repair: LVT without delay cells
proc use_design_cells {} {
    set_dont_use [get_lib_cells $::repair_vt_cells]
    set_dont_use [get_lib_cells */$::delay_cells]
}

# Cells for setup repair: SLVT repeaters and two-input gates join LVT
proc use_setup_cells {} {
    unset_dont_use [get_lib_cells $::repair_vt_cells]
    set barred [get_lib_cells */$::delay_cells]
    foreach lib_cell [get_lib_cells $::repair_vt_cells] {
        set name [get_name $lib_cell]
        set repeater 0
        foreach kind $::repair_vt_kinds {
            if {[string match $kind $name]} {
                set repeater 1
            }
        }
        if {!$repeater} {
            lappend barred $lib_cell
        }
    }
    set_dont_use $barred
}

# Cells for hold repair: LVT with delay cells
proc use_hold_cells {} {
    set_dont_use [get_lib_cells $::repair_vt_cells]
    unset_dont_use [get_lib_cells */[string trimright $::delay_cells *]*[string trimleft $::base_vt_cells *]]
}

# Unit of an instance or pin name: its leading module instances
proc unit_of {name} {
    set unit {}
    foreach part [lrange [split [string map {\\ {}} $name] ./] 0 end-1] {
        if {![regexp {^(u|g)_} $part] || [llength $unit] == 2} {
            break
        }
        lappend unit $part
    }
    return [expr {[llength $unit] ? [join $unit .] : "(top)"}]
}

# Setup summary, worst paths and worst endpoints by unit
proc report_placed_timing {prefix} {
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > ${prefix}_paths.txt
    report_checks -path_delay max -group_path_count 100000 -slack_max 0 -format end -digits 1 > ${prefix}_ends.txt
    report_checks -path_delay min -group_path_count 10 -digits 1 > ${prefix}_hold_paths.txt

    set failing [dict create]
    set worst [dict create]
    set in [open ${prefix}_ends.txt]
    while {[gets $in line] >= 0} {
        if {[regexp {^(\S+) \(\S+\)\s+[-\d.]+\s+[-\d.]+\s+(-[\d.]+)} $line -> end slack]} {
            set unit [unit_of $end]
            dict incr failing $unit
            if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
                dict set worst $unit $slack
            }
        }
    }
    close $in

    set out [open ${prefix}_summary.txt w]
    puts $out [format "%-28s %10.1f" wns_ps [expr {min(0.0, $wns)}]]
    puts $out [format "%-28s %10.1f" worst_slack_ps $wns]
    puts $out [format "%-28s %10.1f" tns_ps $tns]
    puts $out ""
    puts $out [format "%-28s %10s %10s" unit failing_ends worst_ps]
    foreach unit [lsort [dict keys $failing]] {
        puts $out [format "%-28s %10d %10.1f" $unit [dict get $failing $unit] [dict get $worst $unit]]
    }
    close $out
}

# Instances by threshold voltage
proc report_vt_mix {file} {
    set counts [dict create L 0 SL 0 other 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(L|SL)$} [$master getName] -> vt]} {
            dict incr counts $vt
        } else {
            dict incr counts other
        }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set out [open $file w]
    dict for {vt count} $counts {
        puts $out [format "%-8s %8d %6.1f%%" $vt $count [expr {100.0 * $count / $total}]]
    }
    close $out
}

# Instances of the RAM macros
proc ram_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::ram_masters} {
            lappend found $inst
        }
    }
    return $found
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {um} {
    return [expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}
