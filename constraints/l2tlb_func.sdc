# ----------------------------------------------------------------------------
# l2tlb_func.sdc
# Functional mode constraints of the L2 TLB
# ----------------------------------------------------------------------------

set core_period  869.565
set axi_period   1739.13

# ============================================================================
# clk_core
# ============================================================================

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ============================================================================
# clk_axi
# ============================================================================

# Half rate and synchronous, so its rising edges fall on every other
# rising edge of clk_core.
create_clock -name clk_axi -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports clk_axi]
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

# Functional mode holds the scan controls low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set axi  [at_mean_arrival clk_axi]

# ============================================================================
# Lookup ports (clk_core)
# ============================================================================

set lookup_in  [get_ports {ilk_* dlk_*} -filter "direction == input"]
set lookup_out [get_ports {ilk_* dlk_*} -filter "direction == output"]
set_input_delay  {*}$core -max 390 $lookup_in
set_input_delay  {*}$core -min 0   $lookup_in
set_output_delay {*}$core -max 435 $lookup_out
set_output_delay {*}$core -min 0   $lookup_out

# ============================================================================
# Retire and squash (clk_core)
# ============================================================================

set retire_in [get_ports rob_*]
set_input_delay  {*}$core -max 480 $retire_in
set_input_delay  {*}$core -min 0   $retire_in

# ============================================================================
# Walker and invalidation (clk_core)
# ============================================================================

set walker_in  [get_ports {ptw_* inv_*} -filter "direction == input"]
set walker_out [get_ports {ptw_* inv_*} -filter "direction == output"]
set_input_delay  {*}$core -max 350 $walker_in
set_input_delay  {*}$core -min 0   $walker_in
set_output_delay {*}$core -max 350 $walker_out
set_output_delay {*}$core -min 0   $walker_out

# ============================================================================
# AXI4-Lite slave (clk_axi)
# ============================================================================

set axi_in  [get_ports axi_* -filter "direction == input"]
set axi_out [get_ports axi_* -filter "direction == output"]
set_input_delay  {*}$axi -max 700 $axi_in
set_input_delay  {*}$axi -min 0   $axi_in
set_output_delay {*}$axi -max 700 $axi_out
set_output_delay {*}$axi -min 0   $axi_out

# ============================================================================
# Resets
# ============================================================================

# Both resets change at any time and each enters a two-stage synchronizer in
# its own domain. The bound keeps the wire to the first stage short, and hold
# has no meaning for an edge that is not clocked.
set resets [get_ports {rst_core_n rst_axi_n}]
set_max_delay 600 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# ============================================================================
# Scan ports (clk_core)
# ============================================================================

# The chains carry data only in shift mode. Here the ports keep the walker
# ports' budget, which their one-buffer paths meet with room to spare.
set scan_in  [get_ports scan_in*]
set scan_out [get_ports scan_out*]
set_input_delay  {*}$core -max 350 $scan_in
set_input_delay  {*}$core -min 0   $scan_in
set_output_delay {*}$core -max 350 $scan_out
set_output_delay {*}$core -min 0   $scan_out
