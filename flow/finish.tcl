# ----------------------------------------------------------------------------
# finish.tcl
# Fill, final database, netlist and parasitics
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

open_corners 10_eco
report_vt_mix $reports/10_final_vt.txt

# ============================================================================
# Fill
# ============================================================================

# Every row gap gets a filler cell of its neighbours' threshold implant.
# Decap cells stay out: placed after routing they can come within spacing
# of the wires on M1.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fill_cells
connect_supplies
check_placement -verbose

# ============================================================================
# Final views
# ============================================================================

# The database and DEF are written before extraction, which drops the
# router's patches from the database.
set final_dir $build/final
file mkdir $final_dir
save_stage final/$::env(DESIGN) 1

set spef $final_dir/$::env(DESIGN).spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef

# ============================================================================
# Timing on extracted wires
# ============================================================================

read_spef $spef
read_built_sdc
report_corner_timing $reports/10_final
