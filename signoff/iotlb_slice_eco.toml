# ============================================================================
# iotlb_slice_eco.toml : sign-off configuration of the slice ECO
# ============================================================================

include  = "signoff/iotlb_slice.limits.toml"
design   = "designs/iotlb_slice_eco.json"
patience = 2

[files]
synth = "build/synth/eco/iotlb_slice/synth.v"
def   = "build/flow/iotlb_slice_eco/final.def"
gds   = "build/flow/iotlb_slice_eco/final.gds"

# Frozen against the routed base
[frozen]
start  = "build/flow/iotlb_slice/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "u_tracker.faulted_lookup*",   # faulted-stream flag of the lookup in L2
]
reason = "the one new flip-flop of the miss tracker is connected to an existing clock leaf net, so the tree gains that sink and nothing else"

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
