# ----------------------------------------------------------------------------
# recover_time.tcl
# Endpoint timing of a recovery database, one mode
# ----------------------------------------------------------------------------

# OpenROAD's timer on OpenROAD's extraction, one mode and one corner a
# session, as sign-off times the block. The router's timer read output
# port hold up to 17.5 ps apart from sign-off (runs/correlation.rst), so
# these sessions give the ECO's figures.
source [file join [file dirname [info script]] endpoints.tcl]

set mode $::env(REC_MODE)
set corner $::env(REC_CORNER)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(REC_CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
if {$corner eq "SS"} {
    set libs [concat $::env(SLOW_LIBS) $::env(REPAIR_LIBS) $::env(REC_SLOW_LIBS) $::env(MACRO_LIBS)]
} else {
    set libs [concat $::env(FAST_LIBS) $::env(FAST_REPAIR_LIBS) $::env(REC_FAST_LIBS) $::env(MACRO_LIBS)]
}
# The clock gates' combinational arcs hold a condition on the enable,
# under which the case analysis of shift mode stopped the clocks at 202
# gates and left 22,328 endpoints untimed. These views drop it, as
# sign-off's do.
foreach lib $libs {
    set copy [file join $::env(REC_SEQ_DIR) [file tail $lib]]
    if {[string match *_SEQ_* $lib] && [file exists $copy]} {
        set lib $copy
    }
    read_liberty $lib
}
read_def $::env(REC_TIME_DEF)
read_spef $::env(REC_TIME_SPEF)

set ::clock_tree_built 1
if {$mode eq "func"} {
    read_sdc $::env(FUNC_SDC)
} else {
    read_sdc $::env(SHIFT_SDC)
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The recovery changes tens of thousands of cells all over the block, so
# every endpoint is taken as changed and judged.
set changed {}
if {[info exists ::env(REC_CHANGED)] && $::env(REC_CHANGED) ne ""} {
    set changed *
}
write_endpoint_slacks $::env(REC_ENDPOINTS) $mode $corner $changed

