# ----------------------------------------------------------------------------
# eco.tcl
# Last repair of the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

open_corners 9_droute
read_spef $build/9_droute.spef
read_built_sdc

# ============================================================================
# Scan enable
# ============================================================================

# Sign-off checks slew on the scan enable tree in every mode, but the case
# analysis that holds scan_en in each mode takes its nets out of timing, so
# repair never saw them (219 pins over 320 ps at SS in run y8). The case
# analysis is lifted for this repair and set again behind it.
set scan_enable_case {func 0 shift 1}
foreach {mode value} $scan_enable_case {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
}
set_mode func

# ============================================================================
# Early clock groups
# ============================================================================

# The tree builder balances gated branches coarsely, and routed, the
# registers behind a few leaf buffers and clock gates in bank 0 and the
# configuration column arrived 33 to 41 ps before clk_core's mean, while the
# latest fill buffer groups came 26 ps after it (run h3, 67.0 ps of skew at
# SS). Each leaf driver whose earliest register is more than the lead below
# the mean gets a delay buffer at its clock input. The repair rounds below
# route the changed nets and mend the hold and setup paths that move. At a
# lead of 30 ps the earliest group of run h7 (u_config's read data, 29.3 ps
# early) was left, for 55.7 ps of skew; at 29 ps run h8 read 54.6 ps. At
# 27 ps (run h6) the many reroutes cost 14 ps of setup.
set lead_limit    29.0
set delay_buffer  BUFx2_ASAP7_75t_SL

proc delay_early_groups {pass} {
    set block [ord::get_db_block]
    set groups {}
    set sum 0.0
    set count 0
    dict for {name level} [clock_net_levels] {
        lassign $level kind gated root
        if {$kind ne "leaf" || $root ne "clk_core"} {
            continue
        }
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set arrivals {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal] || [$master isBlock] || [clock_cell_kind [$master getName]] ne "sink"} {
                continue
            }
            lappend arrivals [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        }
        if {![llength $arrivals]} {
            continue
        }
        set sum [expr {$sum + [tcl::mathop::+ {*}$arrivals]}]
        incr count [llength $arrivals]
        lappend groups [list [$driver getInst] [tcl::mathfunc::min {*}$arrivals] [llength $arrivals]]
    }
    set mean [expr {$sum / $count}]

    set delayed {}
    foreach group $groups {
        lassign $group inst earliest sinks
        if {$earliest >= $mean - $::lead_limit} {
            continue
        }
        set kind [clock_cell_kind [[$inst getMaster] getName]]
        set input [$inst findITerm [expr {$kind eq "gate" ? "CLK" : "A"}]]
        if {$input eq "NULL"} {
            continue
        }
        set wire [[$input getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $::delay_buffer -load_pins [get_pins [$inst getName]/[[$input getMTerm] getName]] \
            -location [list [um $x] [um $y]] -buffer_name clock_delay -net_name clock_delay
        lappend delayed [list [$inst getName] $earliest $sinks]
    }
    legalize

    set out [open $::reports/10_eco_clock_$pass.txt w]
    puts $out [format "%-24s %10.1f" register_mean_ps $mean]
    puts $out [format "%-24s %10d" delayed_groups [llength $delayed]]
    foreach group $delayed {
        puts $out [format "  %-60s %8.1f %5d" {*}$group]
    }
    close $out
    return [llength $delayed]
}

# Rerouting a feed net can hasten the other groups on it, so a second
# pass follows the first repair, with one more repair behind it.
delay_early_groups 1

# ============================================================================
# Trunk steps
# ============================================================================

# In the north strip the fill buffer's trunks run side by side on M6 among
# the signal nets. Where a trunk changes M6 track and the M7 column for its
# jog is taken by a long signal wire or a supply stack's pads, the router
# steps through M5 and M4 instead (17 wires on 3 nets in run h4). Such a
# trunk is rerouted together with the signal nets that have wires on M5 to
# M7 within step_clearance of the step, and the passes repeat on any step
# that the reroute moves elsewhere, each clearing one step_clearance
# further. The reroute moves the fill buffer's
# clocks by a few picoseconds (hold at FF went from 10.1 to 5.5 ps in run
# e7), so a repair round follows it, and a second reroute takes any step
# that the repair makes.
set trunk_layers    {M6 M7}
set leaf_layers     {M2 M5}
set pin_reach       [dbu 0.5]
set step_clearance  [dbu 1.0]
set step_passes     4

# Metal of a net's wire as {level xmin ymin xmax ymax}, vias included
proc wire_metal {net} {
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
                if {[$layer getType] eq "ROUTING"} {
                    lappend found [list [$layer getRoutingLevel] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
        } else {
            lappend found [list [[$shape getTechLayer] getRoutingLevel] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax]]
        }
    }
    return $found
}

# Trunk metal below the trunk layers and beyond pin_reach of the net's pins,
# as {net xmin ymin xmax ymax}
proc trunk_steps {trunks} {
    set block [ord::get_db_block]
    set lowest [[[ord::get_db_tech] findLayer [lindex $::trunk_layers 0]] getRoutingLevel]
    set steps {}
    foreach name $trunks {
        set net [$block findNet $name]
        set areas {}
        foreach term [concat [$net getITerms] [$net getBTerms]] {
            set box [$term getBBox]
            lappend areas [list [expr {[$box xMin] - $::pin_reach}] [expr {[$box yMin] - $::pin_reach}] \
                [expr {[$box xMax] + $::pin_reach}] [expr {[$box yMax] + $::pin_reach}]]
        }
        foreach shape [wire_metal $net] {
            lassign $shape level x0 y0 x1 y1
            if {$level >= $lowest} {
                continue
            }
            set near 0
            foreach area $areas {
                lassign $area ax0 ay0 ax1 ay1
                if {$x0 >= $ax0 && $x1 <= $ax1 && $y0 >= $ay0 && $y1 <= $ay1} {
                    set near 1
                    break
                }
            }
            if {!$near} {
                lappend steps [list $name $x0 $y0 $x1 $y1]
            }
        }
    }
    return $steps
}

# Signal nets with wires on the jog layers within reach of a step
proc nets_around {steps reach} {
    set block [ord::get_db_block]
    set lowest [expr {[[[ord::get_db_tech] findLayer [lindex $::trunk_layers 0]] getRoutingLevel] - 1}]
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
            continue
        }
        set bbox [[$net getWire] getBBox]
        foreach step $steps {
            lassign $step name x0 y0 x1 y1
            if {[$bbox xMin] > $x1 + $reach || [$bbox xMax] < $x0 - $reach
                || [$bbox yMin] > $y1 + $reach || [$bbox yMax] < $y0 - $reach} {
                continue
            }
            set hit 0
            foreach shape [wire_metal $net] {
                lassign $shape level sx0 sy0 sx1 sy1
                if {$level >= $lowest && $sx0 <= $x1 + $reach && $sx1 >= $x0 - $reach
                    && $sy0 <= $y1 + $reach && $sy1 >= $y0 - $reach} {
                    set hit 1
                    break
                }
            }
            if {$hit} {
                lappend found [$net getName]
                break
            }
        }
    }
    return $found
}

# One reroute of every trunk net with steps, in passes until none is left.
# Returns the number of passes that rerouted.
proc reroute_trunk_steps {round} {
    set trunks {}
    dict for {name level} [clock_net_levels] {
        if {[lindex $level 0] eq "trunk"} {
            lappend trunks $name
        }
    }
    set steps [trunk_steps $trunks]
    set out [open $::reports/10_eco_trunk_$round.txt w]
    puts $out [format "%-24s %10d" trunk_nets [llength $trunks]]
    puts $out [format "%-24s %10d" step_shapes_before [llength $steps]]
    set ::route_args [list -bottom_routing_layer [lindex $::signal_layers 0] \
        -top_routing_layer [lindex $::signal_layers end] -output_drc $::reports/10_eco_trunk_drc.rpt -verbose 1]
    run_hook route_detail_options
    set pass 0
    while {$pass < $::step_passes && [llength $steps]} {
        incr pass
        set stepped [lsort -unique [lmap step $steps {lindex $step 0}]]
        set cleared [lsort -unique [concat $stepped [nets_around $steps [expr {$pass * $::step_clearance}]]]]
        run_hook eco_trunk
        global_route -start_incremental
        foreach name $cleared {
            odb::dbWire_destroy [[[ord::get_db_block] findNet $name] getWire]
        }
        global_route -end_incremental
        detailed_route {*}$::route_args
        set steps [trunk_steps $trunks]
        puts $out [format "pass %d: %d trunk nets and %d signal nets rerouted, %d step shapes left" \
            $pass [llength $stepped] [expr {[llength $cleared] - [llength $stepped]}] [llength $steps]]
    }
    puts $out [format "%-24s %10d" step_shapes_after [llength $steps]]
    foreach step $steps {
        lassign $step name x0 y0 x1 y1
        puts $out [format "  %-40s (%.3f %.3f) (%.3f %.3f)" $name [um $x0] [um $y0] [um $x1] [um $y1]]
    }
    close $out
    return $pass
}

# ============================================================================
# Repair
# ============================================================================

# Setup, hold, slew and capacitance on extracted wires, rerouted where
# cells change, with the hold margin of the earlier stages.
set hold_margin 20
use_routed_cells
run_hook eco
if {[delay_early_groups 2]} {
    run_hook eco
}
if {[reroute_trunk_steps 1]} {
    run_hook eco
    reroute_trunk_steps 2
}

foreach {mode value} $scan_enable_case {
    set_mode $mode
    set_case_analysis $value [get_ports scan_en]
}
set_mode func

# ============================================================================
# Port buffers
# ============================================================================

# Every port that switches keeps a repeater of its own: an input drives one
# buffer, delay cell or inverter and nothing else, and an output is driven
# by one. Unread inputs and the ports that every mode holds by case analysis
# are left out. A repair that took one out stops the flow here.
set repeater_masters {BUF* HB* INV* CKINV*}
set held_ports {scan_mode}
set bare_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND} || [$bterm getName] in $held_ports} {
        continue
    }
    set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    set lone [expr {[llength $masters] == 1}]
    foreach pattern $repeater_masters {
        if {$lone && [string match $pattern [lindex $masters 0]]} {
            set lone 2
        }
    }
    if {[llength $masters] && $lone != 2} {
        lappend bare_ports "[$bterm getName] ([join $masters {, }])"
    }
}
set out [open $reports/10_eco_ports.txt w]
puts $out [format "%-24s %10d" ports_without_buffer [llength $bare_ports]]
foreach port $bare_ports {
    puts $out "  $port"
}
close $out
if {[llength $bare_ports]} {
    error "ports without a buffer of their own: [join [lrange $bare_ports 0 4] {; }]"
}

# ============================================================================
# Route checks
# ============================================================================

# Signal nets with two or more pins and no wire
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
set out [open $reports/10_eco_nets.txt w]
puts $out [format "%-24s %10d" unrouted_nets $unrouted]
close $out

run_hook eco_check

# ============================================================================
# Reports and save
# ============================================================================

report_vt_mix $reports/10_eco_vt.txt

# Extraction drops the router's patches, so the database is written first.
save_stage 10_eco 1
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/10_eco.spef
read_spef $build/10_eco.spef
report_corner_timing $reports/10_eco
