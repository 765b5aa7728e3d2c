# ----------------------------------------------------------------------------
# hash_repair_placed.tcl
# Sizing and buffering of laypnr on global routes for the hash ECO
# ----------------------------------------------------------------------------

# No cell moves, remapping, cloning or register copies, and no change of the
# clock tree. Hold waits for the extracted wires. The repair's area rule
# stopped the first trial (run x1) at -152 ps with room left, so area is
# weighed low against slack here.
set_opt_config -keep_port_buffers 1
set_opt_config -area_per_period 30
repair_design -case_ports
repair_timing -setup -setup_margin 10 -skip_cell_moves -skip_pin_swap -skip_gate_cloning -skip_remap \
    -skip_buffer_removal -skip_last_gasp -copy_registers off
