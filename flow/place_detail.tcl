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
use_design_cells
estimate_parasitics -placement
repair_design -case_ports
legalize

# Setup repair may use SLVT repeaters, and no other SLVT cell.
use_setup_cells
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
legalize
run_hook place_detail
check_placement -verbose

save_stage 6_dplace 1
