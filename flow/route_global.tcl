# ----------------------------------------------------------------------------
# route_global.tcl
# Global routing and repair on its wires
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

open_corners 7_cts

# The router tells clock nets by the constraints, so they come first.
estimate_parasitics -placement
read_built_sdc

# ============================================================================
# Layers
# ============================================================================

# The reserved M6 and M7 tracks are obstructions in the floorplan database,
# so the router sees the layers' remaining capacity. Trunk nets keep to M6
# and M7, and leaf nets to the layers below.
set trunk_layers  {M6 M7}
set leaf_layers   {M2 M5}
set_routing_layers -signal [join $signal_layers -] -clock [join $trunk_layers -]

# ============================================================================
# Route
# ============================================================================

set congestion_rounds 100
run_hook route_global
global_route -congestion_iterations $congestion_rounds \
    -congestion_report_file $reports/8_groute_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corner_timing $reports/8_groute_before_repair

# ============================================================================
# Repair on routed wires
# ============================================================================

# Setup repair keeps to the placement's rule on SLVT, which held the share
# at 8% after the tree. Hold keeps the margin of the tree stage at both
# corners.
set hold_margin 20
global_route -start_incremental
use_design_cells
repair_design -case_ports
use_setup_cells
repair_timing -setup -setup_margin 0
use_hold_cells
repair_timing -hold -hold_margin $hold_margin
legalize
global_route -end_incremental -congestion_report_file $reports/8_groute_congestion_final.rpt
check_placement -verbose

# ============================================================================
# Reports and save
# ============================================================================

estimate_parasitics -global_routing -spef_file $build/8_groute.spef
report_corner_timing $reports/8_groute
report_vt_mix $reports/8_groute_vt.txt
save_stage 8_groute
