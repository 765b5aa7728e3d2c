# ----------------------------------------------------------------------------
# synth.tcl
# Synthesis of the block to ASAP7 cells
# ----------------------------------------------------------------------------

set top      $::env(TOP)
set out_dir  $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# Libraries
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

# Barred cells
set_dont_use $::env(SYNTH_DONT_USE)

# Sources
read_rtl -top $top {*}$::env(RTL_FILES)

# Registers and hierarchy
# Modules stay as cell groups so that cells carry their unit's path.
set_keep_hierarchy -all -across
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# The inner stages guide the equivalence checker and leave the netlist as it is.
file delete -force $out_dir/synth_stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/synth_stages

# Results
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_register_record $out_dir/synth_registers.tsv
write_netlist -flat -paths $out_dir/synth.v
