# ----------------------------------------------------------------------------
# handoff_sdc.tcl
# Constraints of one mode, written out resolved
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set handoff $::env(HANDOFF_DIR)
set design  $::env(DESIGN)
set mode    $::env(HANDOFF_MODE)
set sdc     [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
file mkdir $handoff

read_db $build/final/$design.odb
read_kit_timing
read_spef $build/final/$design.spef

# The port delays count from the register whose clock arrives at the tree's
# mean, which the mode's constraints find on the block. The written copy
# names that register, so that it reads without the procedure that chose it.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $handoff/${design}_$mode.sdc
