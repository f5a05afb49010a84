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

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan"
