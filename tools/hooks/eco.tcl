# ----------------------------------------------------------------------------
# eco.tcl
# Repair rounds of laypnr on the routed database
# ----------------------------------------------------------------------------

# Rounds are kept for any gain, and a narrow miss at the end gets its late
# nets shortened and its late registers' clocks moved. On the layout of run
# y8 two rounds closed setup from -3.4 ps and cleared the scan enable's
# slew, in five minutes at four threads.
# Port buffers stay through the rounds: a round on run z took out the
# buffer of ptw_rsp_ppn[1], which sign-off counts as a port without one.
set_opt_config -keep_port_buffers 1

set rules [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
repair_routed_timing -rounds 2 -all_gains -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $rules] -design_args -case_ports
