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
gds  = "build/flow/iotlb_slice/final.gds"
lib  = { slow = "build/flow/iotlb_slice/iotlb_slice_slow.lib", typical = "build/flow/iotlb_slice/iotlb_slice_typ.lib", fast = "build/flow/iotlb_slice/iotlb_slice_fast.lib" }

# Supply bumps on M9 at a 50 um pitch for each rail, as written by the
# top's grid stage (flow/iotlb_top/grid.tcl, reports/2_grid_bumps.toml);
# they move with the outline and are copied here from that report.
[power]
sources.VDD = [
  ["M9",   18.580,   25.000],
  ["M9",   18.580,   75.000],
  ["M9",   18.580,  125.000],
  ["M9",   18.580,  175.000],
  ["M9",   18.580,  225.000],
  ["M9",   18.580,  275.000],
  ["M9",   18.580,  325.000],
  ["M9",   18.580,  375.000],
  ["M9",   18.580,  425.000],
  ["M9",   18.580,  475.000],
  ["M9",   68.580,   25.000],
  ["M9",   68.580,   75.000],
  ["M9",   68.580,  125.000],
  ["M9",   68.580,  175.000],
  ["M9",   68.580,  225.000],
  ["M9",   68.580,  275.000],
  ["M9",   68.580,  325.000],
  ["M9",   68.580,  375.000],
  ["M9",   68.580,  425.000],
  ["M9",   68.580,  475.000],
  ["M9",  118.580,   25.000],
  ["M9",  118.580,   75.000],
  ["M9",  118.580,  125.000],
  ["M9",  118.580,  175.000],
  ["M9",  118.580,  225.000],
  ["M9",  118.580,  275.000],
  ["M9",  118.580,  325.000],
  ["M9",  118.580,  375.000],
  ["M9",  118.580,  425.000],
  ["M9",  118.580,  475.000],
  ["M9",  168.580,   25.000],
  ["M9",  168.580,   75.000],
  ["M9",  168.580,  125.000],
  ["M9",  168.580,  175.000],
  ["M9",  168.580,  225.000],
  ["M9",  168.580,  275.000],
  ["M9",  168.580,  325.000],
  ["M9",  168.580,  375.000],
  ["M9",  168.580,  425.000],
  ["M9",  168.580,  475.000],
  ["M9",  218.580,   25.000],
  ["M9",  218.580,   75.000],
  ["M9",  218.580,  125.000],
  ["M9",  218.580,  175.000],
  ["M9",  218.580,  225.000],
  ["M9",  218.580,  275.000],
  ["M9",  218.580,  325.000],
  ["M9",  218.580,  375.000],
  ["M9",  218.580,  425.000],
  ["M9",  218.580,  475.000],
  ["M9",  268.580,   25.000],
  ["M9",  268.580,   75.000],
  ["M9",  268.580,  125.000],
  ["M9",  268.580,  175.000],
  ["M9",  268.580,  225.000],
  ["M9",  268.580,  275.000],
  ["M9",  268.580,  325.000],
  ["M9",  268.580,  375.000],
  ["M9",  268.580,  425.000],
  ["M9",  268.580,  475.000],
  ["M9",  318.580,   25.000],
  ["M9",  318.580,   75.000],
  ["M9",  318.580,  125.000],
  ["M9",  318.580,  175.000],
  ["M9",  318.580,  225.000],
]
sources.VSS = [
  ["M9",    6.080,   25.000],
  ["M9",    6.080,   75.000],
  ["M9",    6.080,  125.000],
  ["M9",    6.080,  175.000],
  ["M9",    6.080,  225.000],
  ["M9",    6.080,  275.000],
  ["M9",    6.080,  325.000],
  ["M9",    6.080,  375.000],
  ["M9",    6.080,  425.000],
  ["M9",    6.080,  475.000],
  ["M9",   56.080,   25.000],
  ["M9",   56.080,   75.000],
  ["M9",   56.080,  125.000],
  ["M9",   56.080,  175.000],
  ["M9",   56.080,  225.000],
  ["M9",   56.080,  275.000],
  ["M9",   56.080,  325.000],
  ["M9",   56.080,  375.000],
  ["M9",   56.080,  425.000],
  ["M9",   56.080,  475.000],
  ["M9",  106.080,   25.000],
  ["M9",  106.080,   75.000],
  ["M9",  106.080,  125.000],
  ["M9",  106.080,  175.000],
  ["M9",  106.080,  225.000],
  ["M9",  106.080,  275.000],
  ["M9",  106.080,  325.000],
  ["M9",  106.080,  375.000],
  ["M9",  106.080,  425.000],
  ["M9",  106.080,  475.000],
  ["M9",  156.080,   25.000],
  ["M9",  156.080,   75.000],
  ["M9",  156.080,  125.000],
  ["M9",  156.080,  175.000],
  ["M9",  156.080,  225.000],
  ["M9",  156.080,  275.000],
  ["M9",  156.080,  325.000],
  ["M9",  156.080,  375.000],
  ["M9",  156.080,  425.000],
  ["M9",  156.080,  475.000],
  ["M9",  206.080,   25.000],
  ["M9",  206.080,   75.000],
  ["M9",  206.080,  125.000],
  ["M9",  206.080,  175.000],
  ["M9",  206.080,  225.000],
  ["M9",  206.080,  275.000],
  ["M9",  206.080,  325.000],
  ["M9",  206.080,  375.000],
  ["M9",  206.080,  425.000],
  ["M9",  206.080,  475.000],
  ["M9",  256.080,   25.000],
  ["M9",  256.080,   75.000],
  ["M9",  256.080,  125.000],
  ["M9",  256.080,  175.000],
  ["M9",  256.080,  225.000],
  ["M9",  256.080,  275.000],
  ["M9",  256.080,  325.000],
  ["M9",  256.080,  375.000],
  ["M9",  256.080,  425.000],
  ["M9",  256.080,  475.000],
  ["M9",  306.080,   25.000],
  ["M9",  306.080,   75.000],
  ["M9",  306.080,  125.000],
  ["M9",  306.080,  175.000],
  ["M9",  306.080,  225.000],
]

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
