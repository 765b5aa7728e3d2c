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
# route the changed nets and mend the hold and setup paths that move.
set lead_limit    30.0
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
# Repair
# ============================================================================

# Setup, hold, slew and capacitance on extracted wires, rerouted where
# cells change, with the hold margin of the earlier stages.
set hold_margin 10
use_routed_cells
run_hook eco
if {[delay_early_groups 2]} {
    run_hook eco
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
