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

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/iotlb_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/iotlb_top.sdc"]
vars = { MODE = "shift" }

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan"
