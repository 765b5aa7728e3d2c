# ----------------------------------------------------------------------------
# l2tlb.toml
# Sign-off configuration of the flat l2tlb block
# ----------------------------------------------------------------------------

include  = "signoff/l2tlb.limits.toml"
design   = "design.json"

# The clock and SDC audits trace every port once before and once after the
# exceptions, in one timer session a mode. On release 1.4 the first pass
# alone took close to two hours, and patience 2 stopped both sessions at
# 120 minutes (run r16).
patience = 5

# clk_axi is divided from the same source and rises with every other clk_core edge
related_clocks = [["clk_core", "clk_axi"]]

[files]
synth = "build/l2tlb/1_synth.v"
def   = "build/rec/final/l2tlb.def"
gds   = "build/rec/final/l2tlb.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/l2tlb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/l2tlb_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------------

# The scan ports carry data only in shift mode, but every port needs a
# budget in every mode, so they take the walker ports' budget in func mode.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 10

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_axi_n"]
modes  = ["func"]
reason = "reset pins are asynchronous and pass a two-stage synchronizer on both edges"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_axi_n"]
modes  = ["shift"]
reason = "scan mode bypasses the synchronizers so that the resets are controllable"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches join the chain sections of clk_core and clk_axi"

[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_arprot*", "axi_awprot*"]
reason = "the register map decodes whole words and ignores address bits 1:0 and the protection type"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
