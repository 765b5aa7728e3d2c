# ----------------------------------------------------------------------------
# report_timing.tcl
# Setup, worst paths and threshold mix of a stage
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set stage $::env(REPORT_STAGE)
open_stage $stage
estimate_parasitics -placement

report_placed_timing $reports/${stage}_timing
report_vt_mix $reports/${stage}_vt.txt
