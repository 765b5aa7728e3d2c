# ----------------------------------------------------------------------------
# rcx.tcl
# Sign-off style extraction of a routed DEF
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(RCX_DEF)

# Cut resistances in ohms. The technology LEF has none, and these are the
# values that the sign-off extraction sets.
set cut_ohms {
    V1 17.2  V2 17.2  V3 17.2
    V4 11.8  V5 11.8
    V6 8.2   V7 8.2
    V8 6.3   V9 6.3
}
foreach {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# One process corner, the first model of the rules file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RCX_SPEF)
