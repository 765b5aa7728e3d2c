# ----------------------------------------------------------------------------
# l2tlb.toml
# Sign-off configuration of the flat l2tlb block
# ----------------------------------------------------------------------------

include = "signoff/l2tlb.limits.toml"
design  = "design.json"
patience = 2

# clk_axi is divided from the same source and rises with every other clk_core edge
related_clocks = [["clk_core", "clk_axi"]]

[files]
synth = "build/l2tlb/synth/l2tlb.v"
def   = "build/l2tlb/final/l2tlb.def"
gds   = "build/l2tlb/final/l2tlb.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_axi_n"]
reason = "reset pins are asynchronous and pass a two-stage synchronizer on both edges"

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
