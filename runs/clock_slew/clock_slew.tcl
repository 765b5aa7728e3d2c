# ----------------------------------------------------------------------------
# clock_slew.tcl
# Trial figures: clock slew and timing, func mode
# ----------------------------------------------------------------------------

# The layout is loaded as eco/port_slack.tcl loads it, at the corner that
# TRIAL_CORNER names, on OpenROAD's extraction of TRIAL_DEF.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(REC_CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
set corner $::env(TRIAL_CORNER)
if {$corner eq "SS"} {
    set libs [concat $::env(SLOW_LIBS) $::env(REPAIR_LIBS) $::env(REC_SLOW_LIBS) $::env(MACRO_LIBS)]
} else {
    set libs [concat $::env(FAST_LIBS) $::env(FAST_REPAIR_LIBS) $::env(REC_FAST_LIBS) $::env(MACRO_LIBS)]
}
foreach lib $libs {
    set copy [file join $::env(REC_SEQ_DIR) [file tail $lib]]
    if {[string match *_SEQ_* $lib] && [file exists $copy]} {
        set lib $copy
    }
    read_liberty $lib
}
read_def $::env(TRIAL_DEF)
read_spef $::env(TRIAL_SPEF)

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Slew at the register clock pins, macros apart
set worst 0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
    if {[string match *u_macro/* [get_full_name $pin]]} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
set register {u_response.g_port[0].l3_lookup[54]$_DFF_P_}
set pin [get_pins $register/CLK]
puts [format "%s register slew %.1f ps, arrival %.1f ps; worst register clock slew %.1f ps at %s" \
    $corner [get_property $pin slew_max] [get_property $pin arrival_max_rise] $worst $worst_pin]

# Worst paths, and those through the register
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_checks -through [get_pins $register/QN] -path_delay max -format end
report_checks -through [get_pins $register/QN] -path_delay min -format end
report_checks -to [get_pins $register/D] -path_delay min_max -format end
