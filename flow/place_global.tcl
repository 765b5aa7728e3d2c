# ----------------------------------------------------------------------------
# place_global.tcl
# Global placement with padding and early repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_stage 3_scan
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ============================================================================
# Port buffers
# ============================================================================

# Every switching port gets a buffer. The scan controls sit under case
# analysis, which buffer_ports passes over, so they are buffered by hand.
buffer_ports
foreach port {scan_en scan_mode} {
    insert_buffer -buffer_cell $port_buffer -net $port -buffer_name ${port}_buffer -net_name ${port}_buffered
}

apply_padding

# ============================================================================
# Placement
# ============================================================================

# The fill buffer may reach 70% local density with its padding. Repair and
# legalization add to the placer's target, and 0.63 is the highest target
# that kept every 20 um bin of the center under 70% (runs/place_density.rst).
set place_density 0.63
use_design_cells
join_fences
global_placement -timing_driven -density $place_density

# ============================================================================
# Early repair
# ============================================================================

estimate_parasitics -placement
repair_design -case_ports
run_hook place_global

save_stage 4_gplace
