# ----------------------------------------------------------------------------
# place_detail.tcl
# Legal placement, repair and placed timing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_stage 5_chains
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
apply_padding

# ============================================================================
# Repair
# ============================================================================

# The chains added loads and new cells, so limits are repaired once more
# before the cells are made legal. SLVT stays out until setup repair.
set_dont_use [get_lib_cells $repair_vt_cells]
estimate_parasitics -placement
repair_design -case_ports
legalize

# Setup repair may use SLVT repeaters, and no other SLVT cell.
set fast_logic {}
foreach lib_cell [get_lib_cells $repair_vt_cells] {
    set name [get_name $lib_cell]
    if {![llength [lmap kind $repair_vt_kinds {expr {[string match $kind $name] ? 1 : [continue]}}]]} {
        lappend fast_logic $lib_cell
    }
}
unset_dont_use [get_lib_cells $repair_vt_cells]
set_dont_use $fast_logic
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
legalize
run_hook place_detail
check_placement -verbose

save_stage 6_dplace 1
