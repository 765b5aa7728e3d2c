# ----------------------------------------------------------------------------
# l2tlb_shift.sdc
# Scan shift mode constraints of the L2 TLB
# ----------------------------------------------------------------------------

set shift_period 10000

# ============================================================================
# clk_core
# ============================================================================

create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ============================================================================
# clk_axi
# ============================================================================

# Shifted at the same rate and phase as clk_core.
create_clock -name clk_axi -period $shift_period [get_ports clk_axi]
set_clock_uncertainty -setup 50 [get_clocks clk_axi]
set_clock_uncertainty -hold  8  [get_clocks clk_axi]

# Crossings in both directions keep the AXI clock's margin.
set_clock_uncertainty -setup 50 -from [get_clocks clk_core] -to [get_clocks clk_axi]
set_clock_uncertainty -setup 50 -from [get_clocks clk_axi]  -to [get_clocks clk_core]

# ============================================================================
# Variation
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late  1.10 $sram_cells

# ============================================================================
# Mode
# ============================================================================

# Shift mode: synchronized resets follow their ports, every flop takes its
# scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set axi  [at_mean_arrival clk_axi]

# ============================================================================
# Scan chains (both clocks)
# ============================================================================

# A chain may begin or end in either domain, so its ports are timed to both.
set scan_in  [get_ports scan_in*]
set scan_out [get_ports scan_out*]
set_input_delay  {*}$core -max 2000 $scan_in
set_input_delay  {*}$core -min 0    $scan_in
set_input_delay  {*}$axi  -max 2000 $scan_in -add_delay
set_input_delay  {*}$axi  -min 0    $scan_in -add_delay
set_output_delay {*}$core -max 2000 $scan_out
set_output_delay {*}$core -min 0    $scan_out
set_output_delay {*}$axi  -max 2000 $scan_out -add_delay
set_output_delay {*}$axi  -min 0    $scan_out -add_delay

# ============================================================================
# Functional ports (clk_core and clk_axi)
# ============================================================================

set core_in  [get_ports {ilk_* dlk_* rob_* ptw_* inv_*} -filter "direction == input"]
set core_out [get_ports {ilk_* dlk_* ptw_* inv_*} -filter "direction == output"]
set_input_delay  {*}$core -max 2000 $core_in
set_input_delay  {*}$core -min 0    $core_in
set_output_delay {*}$core -max 2000 $core_out
set_output_delay {*}$core -min 0    $core_out

set axi_in  [get_ports axi_* -filter "direction == input"]
set axi_out [get_ports axi_* -filter "direction == output"]
set_input_delay  {*}$axi -max 2000 $axi_in
set_input_delay  {*}$axi -min 0    $axi_in
set_output_delay {*}$axi -max 2000 $axi_out
set_output_delay {*}$axi -min 0    $axi_out

# ============================================================================
# Resets
# ============================================================================

# The tester holds both resets steady from the scan clocks while it shifts,
# so each is timed as an input of its own domain.
set_input_delay {*}$core -max 2000 [get_ports rst_core_n]
set_input_delay {*}$core -min 0    [get_ports rst_core_n]
set_input_delay {*}$axi  -max 2000 [get_ports rst_axi_n]
set_input_delay {*}$axi  -min 0    [get_ports rst_axi_n]
