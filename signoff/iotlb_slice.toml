# ============================================================================
# iotlb_slice.toml : sign-off configuration of the slice partition
# ============================================================================

include  = "signoff/iotlb_slice.limits.toml"
design   = "designs/iotlb_slice.json"
patience = 2

[files]
synth = "build/synth/iotlb_slice/synth.v"
def   = "build/flow/iotlb_slice/final.def"
gds   = "build/flow/iotlb_slice/final.gds"

# Macros
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/iotlb_slice.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/iotlb_slice.sdc"]
vars = { MODE = "shift" }

# Port budgets: fabric pins keep the fabric budget; east-edge pins leave
# 600 ps of the period to the hop between slice and crossbar
[[timing.port]]
name      = "fab_*"
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan"
