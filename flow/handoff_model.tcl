# ----------------------------------------------------------------------------
# handoff_model.tcl
# Liberty timing model of the block at one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set handoff $::env(HANDOFF_DIR)
set design  $::env(DESIGN)
set corner  $::env(HANDOFF_CORNER)
file mkdir $handoff

# One corner a session: with two loaded, the fast model takes the slow
# corner's clock to output times.
set corner_libs {
    ss {SLOW_LIBS REPAIR_LIBS MACRO_LIBS}
    ff {FAST_LIBS FAST_REPAIR_LIBS MACRO_LIBS}
}
read_db $build/final/$design.odb
foreach name [dict get $corner_libs $corner] {
    foreach lib $::env($name) {
        read_liberty $lib
    }
}
read_spef $::env(HANDOFF_SPEF)

# ============================================================================
# Model constraints
# ============================================================================

# The functional constraints, less three kinds of line. A driving cell on
# the clock port would be counted into every arc, and the top adds its own.
# The case analysis on scan_en would leave the scan ports without arcs, so
# only scan_mode, a static pin, stays held. The writer leaves the derates
# out of the clock to output arcs, so the whole model is written nominal and
# the top derates its arcs once.
set in [open $::env(FUNC_SDC)]
set lines [split [read $in] \n]
close $in
set model_sdc $build/handoff_model_$corner.sdc
set out [open $model_sdc w]
foreach line $lines {
    if {[regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line] || [regexp {^\s*set_case_analysis\s.*scan_en\M} $line]} {
        continue
    }
    puts $out $line
}
close $out

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Model
# ============================================================================

write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib
