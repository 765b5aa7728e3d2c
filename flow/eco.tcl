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
# Repair
# ============================================================================

# Setup, hold, slew and capacitance on extracted wires, rerouted where
# cells change, with the hold margin of the earlier stages.
set hold_margin 10
use_routed_cells
run_hook eco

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
