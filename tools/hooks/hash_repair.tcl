# ----------------------------------------------------------------------------
# hash_repair.tcl
# Sizing and buffering round of laypnr for the hash ECO
# ----------------------------------------------------------------------------

# No cell moves, remapping, cloning or register copies, and no touch of the
# clock tree: the start database's cells are dont_touch, so only the new
# cells are sized and only buffers are added. Hold repair mends only the
# ends under the margin: without -hold_missed_only it also padded 2,604
# pins that met it, most of them scan inputs that the patch did not touch
# (run e12; 6 buffers with it in run x3).
set_opt_config -keep_port_buffers 1
set_opt_config -area_per_period 30
repair_design -case_ports
repair_timing -setup -setup_margin 0 -skip_cell_moves -skip_pin_swap -skip_gate_cloning -skip_remap \
    -skip_buffer_removal -skip_last_gasp -copy_registers off
repair_timing -hold -hold_margin $::hold_margin -hold_missed_only -skip_cell_moves -copy_registers off
