# ----------------------------------------------------------------------------
# l2tlb.limits.toml
# Specification limits of the L2 TLB block
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 170000

[limits]
ir_drop_pct = 2

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ----------------------------------------------------------------------------
# Power for the drop analysis
# ----------------------------------------------------------------------------

[power]
corner                   = "SS"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64  = 1.5

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.8696
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "clk_axi"
modes          = ["func"]
period_ns      = 1.7392
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "clk_axi"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.050]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "ilk_*"
modes     = ["func"]
input_ns  = [0.0, 0.390]
output_ns = [0.0, 0.435]

[[timing.port]]
name      = "dlk_*"
modes     = ["func"]
input_ns  = [0.0, 0.390]
output_ns = [0.0, 0.435]

[[timing.port]]
name      = "rob_*"
modes     = ["func"]
input_ns  = [0.0, 0.480]

[[timing.port]]
name      = "ptw_*"
modes     = ["func"]
input_ns  = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name      = "inv_*"
modes     = ["func"]
input_ns  = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.700]
output_ns = [0.0, 0.700]

# ----------------------------------------------------------------------------
# Goals measured by the testbench workload
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_lookups_per_kcycle"
min    = 1980

[[goal]]
figure = "bench_hit_latency_max"
max    = 6

[[goal]]
figure = "bench_sweep_cycles_max"
max    = 600

# ----------------------------------------------------------------------------
# Outline fixed at RTL freeze
# ----------------------------------------------------------------------------

# 62% starting utilization at 4:1 on the frozen netlist: 470.88 x 117.72 um
[[goal]]
figure = "die_area_um2"
max    = 55432
