# ============================================================================
# iotlb_top.toml : sign-off configuration of the bridge top
# ============================================================================

include  = "signoff/iotlb_top.limits.toml"
design   = "designs/iotlb_top.json"
patience = 2

[files]
synth = "build/synth/iotlb_top/synth.v"
def   = "build/flow/iotlb_top/final.def"
gds   = "build/flow/iotlb_top/final.gds"

# Macros
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "iotlb_slice"
lef  = "build/flow/iotlb_slice/iotlb_slice.lef"
lib  = { slow = "build/flow/iotlb_slice/iotlb_slice_slow.lib", typical = "build/flow/iotlb_slice/iotlb_slice_typ.lib", fast = "build/flow/iotlb_slice/iotlb_slice_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/iotlb_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/iotlb_top.sdc"]
vars = { MODE = "shift" }

# Port budgets beyond the specification's: the clock phase comes from the
# south edge like the walker port; the locked budgets hold in shift too
[[timing.port]]
name      = "ctl_clk_en"
input_ns  = [0.0, 0.480]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "fab*"
modes     = ["shift"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name      = "lnk*"
modes     = ["shift"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name      = "ptw_*"
modes     = ["shift"]
input_ns  = [0.0, 0.480]
output_ns = [0.0, 0.480]

[[timing.port]]
name      = "csr_*"
modes     = ["shift"]
input_ns  = [0.0, 0.890]
output_ns = [0.0, 0.890]

[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan"
