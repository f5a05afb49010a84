# ============================================================================
# iotlb_top_eco.toml : sign-off configuration of the top ECO
# ============================================================================

include  = "signoff/iotlb_top.limits.toml"
design   = "designs/iotlb_top_eco.json"
patience = 2

[files]
synth = "build/synth/eco/iotlb_top/synth.v"
def   = "build/flow/iotlb_top_eco/final.def"
gds   = "build/flow/iotlb_top_eco/final.gds"

# Frozen against the routed base
[frozen]
start  = "build/flow/iotlb_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "u_core_regs.link_disable*",   # four bits of the new link-disable register
  "u_core_regs.link_refused*",   # status flag of a refused write to that register
  "u_core_regs.links_home*",     # status flag of every link's credits back at their peak
  "u_req_xbar.credit_peak*",     # high-water mark of each link's transmit credits
]
reason = "the 22 new flip-flops of the core registers and the request crossbar are connected to existing clock leaf nets, so the tree gains those sinks and nothing else"

# Macros
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

# The levels check reads the slice ECO's own whole run, never the base slice's
[[macro]]
name   = "iotlb_slice"
lef    = "build/flow/iotlb_slice_eco/iotlb_slice.lef"
gds    = "build/flow/iotlb_slice_eco/final.gds"
lib    = { slow = "build/flow/iotlb_slice_eco/iotlb_slice_slow.lib", typical = "build/flow/iotlb_slice_eco/iotlb_slice_typ.lib", fast = "build/flow/iotlb_slice_eco/iotlb_slice_fast.lib" }
report = "build/signoff/iotlb_slice_eco/report.json"

# Supply bumps on M9 at a 50 um pitch for each rail, each fed at seven points
# along its strap under the 16 um pad, as written by the top's grid stage
# (flow/iotlb_top/grid.tcl, reports/2_grid_bumps.toml); they move with the
# outline and the grid and are copied here from that report.
[power]
sources.VDD = [
  ["M9",   12.330,    17.500],
  ["M9",   12.330,    20.000],
  ["M9",   12.330,    22.500],
  ["M9",   12.330,    25.000],
  ["M9",   12.330,    27.500],
  ["M9",   12.330,    30.000],
  ["M9",   12.330,    32.500],
  ["M9",   12.330,    67.500],
  ["M9",   12.330,    70.000],
  ["M9",   12.330,    72.500],
  ["M9",   12.330,    75.000],
  ["M9",   12.330,    77.500],
  ["M9",   12.330,    80.000],
  ["M9",   12.330,    82.500],
  ["M9",   12.330,   117.500],
  ["M9",   12.330,   120.000],
  ["M9",   12.330,   122.500],
  ["M9",   12.330,   125.000],
  ["M9",   12.330,   127.500],
  ["M9",   12.330,   130.000],
  ["M9",   12.330,   132.500],
  ["M9",   12.330,   167.500],
  ["M9",   12.330,   170.000],
  ["M9",   12.330,   172.500],
  ["M9",   12.330,   175.000],
  ["M9",   12.330,   177.500],
  ["M9",   12.330,   180.000],
  ["M9",   12.330,   182.500],
  ["M9",   12.330,   217.500],
  ["M9",   12.330,   220.000],
  ["M9",   12.330,   222.500],
  ["M9",   12.330,   225.000],
  ["M9",   12.330,   227.500],
  ["M9",   12.330,   230.000],
  ["M9",   12.330,   232.500],
  ["M9",   12.330,   267.500],
  ["M9",   12.330,   270.000],
  ["M9",   12.330,   272.500],
  ["M9",   12.330,   275.000],
  ["M9",   12.330,   277.500],
  ["M9",   12.330,   280.000],
  ["M9",   12.330,   282.500],
  ["M9",   12.330,   317.500],
  ["M9",   12.330,   320.000],
  ["M9",   12.330,   322.500],
  ["M9",   12.330,   325.000],
  ["M9",   12.330,   327.500],
  ["M9",   12.330,   330.000],
  ["M9",   12.330,   332.500],
  ["M9",   12.330,   367.500],
  ["M9",   12.330,   370.000],
  ["M9",   12.330,   372.500],
  ["M9",   12.330,   375.000],
  ["M9",   12.330,   377.500],
  ["M9",   12.330,   380.000],
  ["M9",   12.330,   382.500],
  ["M9",   12.330,   417.500],
  ["M9",   12.330,   420.000],
  ["M9",   12.330,   422.500],
  ["M9",   12.330,   425.000],
  ["M9",   12.330,   427.500],
  ["M9",   12.330,   430.000],
  ["M9",   12.330,   432.500],
  ["M9",   12.330,   467.500],
  ["M9",   12.330,   470.000],
  ["M9",   12.330,   472.500],
  ["M9",   12.330,   475.000],
  ["M9",   62.330,    17.500],
  ["M9",   62.330,    20.000],
  ["M9",   62.330,    22.500],
  ["M9",   62.330,    25.000],
  ["M9",   62.330,    27.500],
  ["M9",   62.330,    30.000],
  ["M9",   62.330,    32.500],
  ["M9",   62.330,    67.500],
  ["M9",   62.330,    70.000],
  ["M9",   62.330,    72.500],
  ["M9",   62.330,    75.000],
  ["M9",   62.330,    77.500],
  ["M9",   62.330,    80.000],
  ["M9",   62.330,    82.500],
  ["M9",   62.330,   117.500],
  ["M9",   62.330,   120.000],
  ["M9",   62.330,   122.500],
  ["M9",   62.330,   125.000],
  ["M9",   62.330,   127.500],
  ["M9",   62.330,   130.000],
  ["M9",   62.330,   132.500],
  ["M9",   62.330,   167.500],
  ["M9",   62.330,   170.000],
  ["M9",   62.330,   172.500],
  ["M9",   62.330,   175.000],
  ["M9",   62.330,   177.500],
  ["M9",   62.330,   180.000],
  ["M9",   62.330,   182.500],
  ["M9",   62.330,   217.500],
  ["M9",   62.330,   220.000],
  ["M9",   62.330,   222.500],
  ["M9",   62.330,   225.000],
  ["M9",   62.330,   227.500],
  ["M9",   62.330,   230.000],
  ["M9",   62.330,   232.500],
  ["M9",   62.330,   267.500],
  ["M9",   62.330,   270.000],
  ["M9",   62.330,   272.500],
  ["M9",   62.330,   275.000],
  ["M9",   62.330,   277.500],
  ["M9",   62.330,   280.000],
  ["M9",   62.330,   282.500],
  ["M9",   62.330,   317.500],
  ["M9",   62.330,   320.000],
  ["M9",   62.330,   322.500],
  ["M9",   62.330,   325.000],
  ["M9",   62.330,   327.500],
  ["M9",   62.330,   330.000],
  ["M9",   62.330,   332.500],
  ["M9",   62.330,   367.500],
  ["M9",   62.330,   370.000],
  ["M9",   62.330,   372.500],
  ["M9",   62.330,   375.000],
  ["M9",   62.330,   377.500],
  ["M9",   62.330,   380.000],
  ["M9",   62.330,   382.500],
  ["M9",   62.330,   417.500],
  ["M9",   62.330,   420.000],
  ["M9",   62.330,   422.500],
  ["M9",   62.330,   425.000],
  ["M9",   62.330,   427.500],
  ["M9",   62.330,   430.000],
  ["M9",   62.330,   432.500],
  ["M9",   62.330,   467.500],
  ["M9",   62.330,   470.000],
  ["M9",   62.330,   472.500],
  ["M9",   62.330,   475.000],
  ["M9",  112.330,    17.500],
  ["M9",  112.330,    20.000],
  ["M9",  112.330,    22.500],
  ["M9",  112.330,    25.000],
  ["M9",  112.330,    27.500],
  ["M9",  112.330,    30.000],
  ["M9",  112.330,    32.500],
  ["M9",  112.330,    67.500],
  ["M9",  112.330,    70.000],
  ["M9",  112.330,    72.500],
  ["M9",  112.330,    75.000],
  ["M9",  112.330,    77.500],
  ["M9",  112.330,    80.000],
  ["M9",  112.330,    82.500],
  ["M9",  112.330,   117.500],
  ["M9",  112.330,   120.000],
  ["M9",  112.330,   122.500],
  ["M9",  112.330,   125.000],
  ["M9",  112.330,   127.500],
  ["M9",  112.330,   130.000],
  ["M9",  112.330,   132.500],
  ["M9",  112.330,   167.500],
  ["M9",  112.330,   170.000],
  ["M9",  112.330,   172.500],
  ["M9",  112.330,   175.000],
  ["M9",  112.330,   177.500],
  ["M9",  112.330,   180.000],
  ["M9",  112.330,   182.500],
  ["M9",  112.330,   217.500],
  ["M9",  112.330,   220.000],
  ["M9",  112.330,   222.500],
  ["M9",  112.330,   225.000],
  ["M9",  112.330,   227.500],
  ["M9",  112.330,   230.000],
  ["M9",  112.330,   232.500],
  ["M9",  112.330,   267.500],
  ["M9",  112.330,   270.000],
  ["M9",  112.330,   272.500],
  ["M9",  112.330,   275.000],
  ["M9",  112.330,   277.500],
  ["M9",  112.330,   280.000],
  ["M9",  112.330,   282.500],
  ["M9",  112.330,   317.500],
  ["M9",  112.330,   320.000],
  ["M9",  112.330,   322.500],
  ["M9",  112.330,   325.000],
  ["M9",  112.330,   327.500],
  ["M9",  112.330,   330.000],
  ["M9",  112.330,   332.500],
  ["M9",  112.330,   367.500],
  ["M9",  112.330,   370.000],
  ["M9",  112.330,   372.500],
  ["M9",  112.330,   375.000],
  ["M9",  112.330,   377.500],
  ["M9",  112.330,   380.000],
  ["M9",  112.330,   382.500],
  ["M9",  112.330,   417.500],
  ["M9",  112.330,   420.000],
  ["M9",  112.330,   422.500],
  ["M9",  112.330,   425.000],
  ["M9",  112.330,   427.500],
  ["M9",  112.330,   430.000],
  ["M9",  112.330,   432.500],
  ["M9",  112.330,   467.500],
  ["M9",  112.330,   470.000],
  ["M9",  112.330,   472.500],
  ["M9",  112.330,   475.000],
  ["M9",  162.330,    17.500],
  ["M9",  162.330,    20.000],
  ["M9",  162.330,    22.500],
  ["M9",  162.330,    25.000],
  ["M9",  162.330,    27.500],
  ["M9",  162.330,    30.000],
  ["M9",  162.330,    32.500],
  ["M9",  162.330,    67.500],
  ["M9",  162.330,    70.000],
  ["M9",  162.330,    72.500],
  ["M9",  162.330,    75.000],
  ["M9",  162.330,    77.500],
  ["M9",  162.330,    80.000],
  ["M9",  162.330,    82.500],
  ["M9",  162.330,   117.500],
  ["M9",  162.330,   120.000],
  ["M9",  162.330,   122.500],
  ["M9",  162.330,   125.000],
  ["M9",  162.330,   127.500],
  ["M9",  162.330,   130.000],
  ["M9",  162.330,   132.500],
  ["M9",  162.330,   167.500],
  ["M9",  162.330,   170.000],
  ["M9",  162.330,   172.500],
  ["M9",  162.330,   175.000],
  ["M9",  162.330,   177.500],
  ["M9",  162.330,   180.000],
  ["M9",  162.330,   182.500],
  ["M9",  162.330,   217.500],
  ["M9",  162.330,   220.000],
  ["M9",  162.330,   222.500],
  ["M9",  162.330,   225.000],
  ["M9",  162.330,   227.500],
  ["M9",  162.330,   230.000],
  ["M9",  162.330,   232.500],
  ["M9",  162.330,   267.500],
  ["M9",  162.330,   270.000],
  ["M9",  162.330,   272.500],
  ["M9",  162.330,   275.000],
  ["M9",  162.330,   277.500],
  ["M9",  162.330,   280.000],
  ["M9",  162.330,   282.500],
  ["M9",  162.330,   317.500],
  ["M9",  162.330,   320.000],
  ["M9",  162.330,   322.500],
  ["M9",  162.330,   325.000],
  ["M9",  162.330,   327.500],
  ["M9",  162.330,   330.000],
  ["M9",  162.330,   332.500],
  ["M9",  162.330,   367.500],
  ["M9",  162.330,   370.000],
  ["M9",  162.330,   372.500],
  ["M9",  162.330,   375.000],
  ["M9",  162.330,   377.500],
  ["M9",  162.330,   380.000],
  ["M9",  162.330,   382.500],
  ["M9",  162.330,   417.500],
  ["M9",  162.330,   420.000],
  ["M9",  162.330,   422.500],
  ["M9",  162.330,   425.000],
  ["M9",  162.330,   427.500],
  ["M9",  162.330,   430.000],
  ["M9",  162.330,   432.500],
  ["M9",  162.330,   467.500],
  ["M9",  162.330,   470.000],
  ["M9",  162.330,   472.500],
  ["M9",  162.330,   475.000],
  ["M9",  212.330,    17.500],
  ["M9",  212.330,    20.000],
  ["M9",  212.330,    22.500],
  ["M9",  212.330,    25.000],
  ["M9",  212.330,    27.500],
  ["M9",  212.330,    30.000],
  ["M9",  212.330,    32.500],
  ["M9",  212.330,    67.500],
  ["M9",  212.330,    70.000],
  ["M9",  212.330,    72.500],
  ["M9",  212.330,    75.000],
  ["M9",  212.330,    77.500],
  ["M9",  212.330,    80.000],
  ["M9",  212.330,    82.500],
  ["M9",  212.330,   117.500],
  ["M9",  212.330,   120.000],
  ["M9",  212.330,   122.500],
  ["M9",  212.330,   125.000],
  ["M9",  212.330,   127.500],
  ["M9",  212.330,   130.000],
  ["M9",  212.330,   132.500],
  ["M9",  212.330,   167.500],
  ["M9",  212.330,   170.000],
  ["M9",  212.330,   172.500],
  ["M9",  212.330,   175.000],
  ["M9",  212.330,   177.500],
  ["M9",  212.330,   180.000],
  ["M9",  212.330,   182.500],
  ["M9",  212.330,   217.500],
  ["M9",  212.330,   220.000],
  ["M9",  212.330,   222.500],
  ["M9",  212.330,   225.000],
  ["M9",  212.330,   227.500],
  ["M9",  212.330,   230.000],
  ["M9",  212.330,   232.500],
  ["M9",  212.330,   267.500],
  ["M9",  212.330,   270.000],
  ["M9",  212.330,   272.500],
  ["M9",  212.330,   275.000],
  ["M9",  212.330,   277.500],
  ["M9",  212.330,   280.000],
  ["M9",  212.330,   282.500],
  ["M9",  212.330,   317.500],
  ["M9",  212.330,   320.000],
  ["M9",  212.330,   322.500],
  ["M9",  212.330,   325.000],
  ["M9",  212.330,   327.500],
  ["M9",  212.330,   330.000],
  ["M9",  212.330,   332.500],
  ["M9",  212.330,   367.500],
  ["M9",  212.330,   370.000],
  ["M9",  212.330,   372.500],
  ["M9",  212.330,   375.000],
  ["M9",  212.330,   377.500],
  ["M9",  212.330,   380.000],
  ["M9",  212.330,   382.500],
  ["M9",  212.330,   417.500],
  ["M9",  212.330,   420.000],
  ["M9",  212.330,   422.500],
  ["M9",  212.330,   425.000],
  ["M9",  212.330,   427.500],
  ["M9",  212.330,   430.000],
  ["M9",  212.330,   432.500],
  ["M9",  212.330,   467.500],
  ["M9",  212.330,   470.000],
  ["M9",  212.330,   472.500],
  ["M9",  212.330,   475.000],
  ["M9",  262.330,    17.500],
  ["M9",  262.330,    20.000],
  ["M9",  262.330,    22.500],
  ["M9",  262.330,    25.000],
  ["M9",  262.330,    27.500],
  ["M9",  262.330,    30.000],
  ["M9",  262.330,    32.500],
  ["M9",  262.330,    67.500],
  ["M9",  262.330,    70.000],
  ["M9",  262.330,    72.500],
  ["M9",  262.330,    75.000],
  ["M9",  262.330,    77.500],
  ["M9",  262.330,    80.000],
  ["M9",  262.330,    82.500],
  ["M9",  262.330,   117.500],
  ["M9",  262.330,   120.000],
  ["M9",  262.330,   122.500],
  ["M9",  262.330,   125.000],
  ["M9",  262.330,   127.500],
  ["M9",  262.330,   130.000],
  ["M9",  262.330,   132.500],
  ["M9",  262.330,   167.500],
  ["M9",  262.330,   170.000],
  ["M9",  262.330,   172.500],
  ["M9",  262.330,   175.000],
  ["M9",  262.330,   177.500],
  ["M9",  262.330,   180.000],
  ["M9",  262.330,   182.500],
  ["M9",  262.330,   217.500],
  ["M9",  262.330,   220.000],
  ["M9",  262.330,   222.500],
  ["M9",  262.330,   225.000],
  ["M9",  262.330,   227.500],
  ["M9",  262.330,   230.000],
  ["M9",  262.330,   232.500],
  ["M9",  262.330,   267.500],
  ["M9",  262.330,   270.000],
  ["M9",  262.330,   272.500],
  ["M9",  262.330,   275.000],
  ["M9",  262.330,   277.500],
  ["M9",  262.330,   280.000],
  ["M9",  262.330,   282.500],
  ["M9",  262.330,   317.500],
  ["M9",  262.330,   320.000],
  ["M9",  262.330,   322.500],
  ["M9",  262.330,   325.000],
  ["M9",  262.330,   327.500],
  ["M9",  262.330,   330.000],
  ["M9",  262.330,   332.500],
  ["M9",  262.330,   367.500],
  ["M9",  262.330,   370.000],
  ["M9",  262.330,   372.500],
  ["M9",  262.330,   375.000],
  ["M9",  262.330,   377.500],
  ["M9",  262.330,   380.000],
  ["M9",  262.330,   382.500],
  ["M9",  262.330,   417.500],
  ["M9",  262.330,   420.000],
  ["M9",  262.330,   422.500],
  ["M9",  262.330,   425.000],
  ["M9",  262.330,   427.500],
  ["M9",  262.330,   430.000],
  ["M9",  262.330,   432.500],
  ["M9",  262.330,   467.500],
  ["M9",  262.330,   470.000],
  ["M9",  262.330,   472.500],
  ["M9",  262.330,   475.000],
  ["M9",  312.330,    17.500],
  ["M9",  312.330,    20.000],
  ["M9",  312.330,    22.500],
  ["M9",  312.330,    25.000],
  ["M9",  312.330,    27.500],
  ["M9",  312.330,    30.000],
  ["M9",  312.330,    32.500],
  ["M9",  312.330,    67.500],
  ["M9",  312.330,    70.000],
  ["M9",  312.330,    72.500],
  ["M9",  312.330,    75.000],
  ["M9",  312.330,    77.500],
  ["M9",  312.330,    80.000],
  ["M9",  312.330,    82.500],
  ["M9",  312.330,   117.500],
  ["M9",  312.330,   120.000],
  ["M9",  312.330,   122.500],
  ["M9",  312.330,   125.000],
  ["M9",  312.330,   127.500],
  ["M9",  312.330,   130.000],
  ["M9",  312.330,   132.500],
  ["M9",  312.330,   167.500],
  ["M9",  312.330,   170.000],
  ["M9",  312.330,   172.500],
  ["M9",  312.330,   175.000],
  ["M9",  312.330,   177.500],
  ["M9",  312.330,   180.000],
  ["M9",  312.330,   182.500],
  ["M9",  312.330,   217.500],
  ["M9",  312.330,   220.000],
  ["M9",  312.330,   222.500],
  ["M9",  312.330,   225.000],
  ["M9",  312.330,   227.500],
  ["M9",  312.330,   230.000],
  ["M9",  312.330,   232.500]
]
sources.VSS = [
  ["M9",    6.080,    17.500],
  ["M9",    6.080,    20.000],
  ["M9",    6.080,    22.500],
  ["M9",    6.080,    25.000],
  ["M9",    6.080,    27.500],
  ["M9",    6.080,    30.000],
  ["M9",    6.080,    32.500],
  ["M9",    6.080,    67.500],
  ["M9",    6.080,    70.000],
  ["M9",    6.080,    72.500],
  ["M9",    6.080,    75.000],
  ["M9",    6.080,    77.500],
  ["M9",    6.080,    80.000],
  ["M9",    6.080,    82.500],
  ["M9",    6.080,   117.500],
  ["M9",    6.080,   120.000],
  ["M9",    6.080,   122.500],
  ["M9",    6.080,   125.000],
  ["M9",    6.080,   127.500],
  ["M9",    6.080,   130.000],
  ["M9",    6.080,   132.500],
  ["M9",    6.080,   167.500],
  ["M9",    6.080,   170.000],
  ["M9",    6.080,   172.500],
  ["M9",    6.080,   175.000],
  ["M9",    6.080,   177.500],
  ["M9",    6.080,   180.000],
  ["M9",    6.080,   182.500],
  ["M9",    6.080,   217.500],
  ["M9",    6.080,   220.000],
  ["M9",    6.080,   222.500],
  ["M9",    6.080,   225.000],
  ["M9",    6.080,   227.500],
  ["M9",    6.080,   230.000],
  ["M9",    6.080,   232.500],
  ["M9",    6.080,   267.500],
  ["M9",    6.080,   270.000],
  ["M9",    6.080,   272.500],
  ["M9",    6.080,   275.000],
  ["M9",    6.080,   277.500],
  ["M9",    6.080,   280.000],
  ["M9",    6.080,   282.500],
  ["M9",    6.080,   317.500],
  ["M9",    6.080,   320.000],
  ["M9",    6.080,   322.500],
  ["M9",    6.080,   325.000],
  ["M9",    6.080,   327.500],
  ["M9",    6.080,   330.000],
  ["M9",    6.080,   332.500],
  ["M9",    6.080,   367.500],
  ["M9",    6.080,   370.000],
  ["M9",    6.080,   372.500],
  ["M9",    6.080,   375.000],
  ["M9",    6.080,   377.500],
  ["M9",    6.080,   380.000],
  ["M9",    6.080,   382.500],
  ["M9",    6.080,   417.500],
  ["M9",    6.080,   420.000],
  ["M9",    6.080,   422.500],
  ["M9",    6.080,   425.000],
  ["M9",    6.080,   427.500],
  ["M9",    6.080,   430.000],
  ["M9",    6.080,   432.500],
  ["M9",    6.080,   467.500],
  ["M9",    6.080,   470.000],
  ["M9",    6.080,   472.500],
  ["M9",    6.080,   475.000],
  ["M9",   56.080,    17.500],
  ["M9",   56.080,    20.000],
  ["M9",   56.080,    22.500],
  ["M9",   56.080,    25.000],
  ["M9",   56.080,    27.500],
  ["M9",   56.080,    30.000],
  ["M9",   56.080,    32.500],
  ["M9",   56.080,    67.500],
  ["M9",   56.080,    70.000],
  ["M9",   56.080,    72.500],
  ["M9",   56.080,    75.000],
  ["M9",   56.080,    77.500],
  ["M9",   56.080,    80.000],
  ["M9",   56.080,    82.500],
  ["M9",   56.080,   117.500],
  ["M9",   56.080,   120.000],
  ["M9",   56.080,   122.500],
  ["M9",   56.080,   125.000],
  ["M9",   56.080,   127.500],
  ["M9",   56.080,   130.000],
  ["M9",   56.080,   132.500],
  ["M9",   56.080,   167.500],
  ["M9",   56.080,   170.000],
  ["M9",   56.080,   172.500],
  ["M9",   56.080,   175.000],
  ["M9",   56.080,   177.500],
  ["M9",   56.080,   180.000],
  ["M9",   56.080,   182.500],
  ["M9",   56.080,   217.500],
  ["M9",   56.080,   220.000],
  ["M9",   56.080,   222.500],
  ["M9",   56.080,   225.000],
  ["M9",   56.080,   227.500],
  ["M9",   56.080,   230.000],
  ["M9",   56.080,   232.500],
  ["M9",   56.080,   267.500],
  ["M9",   56.080,   270.000],
  ["M9",   56.080,   272.500],
  ["M9",   56.080,   275.000],
  ["M9",   56.080,   277.500],
  ["M9",   56.080,   280.000],
  ["M9",   56.080,   282.500],
  ["M9",   56.080,   317.500],
  ["M9",   56.080,   320.000],
  ["M9",   56.080,   322.500],
  ["M9",   56.080,   325.000],
  ["M9",   56.080,   327.500],
  ["M9",   56.080,   330.000],
  ["M9",   56.080,   332.500],
  ["M9",   56.080,   367.500],
  ["M9",   56.080,   370.000],
  ["M9",   56.080,   372.500],
  ["M9",   56.080,   375.000],
  ["M9",   56.080,   377.500],
  ["M9",   56.080,   380.000],
  ["M9",   56.080,   382.500],
  ["M9",   56.080,   417.500],
  ["M9",   56.080,   420.000],
  ["M9",   56.080,   422.500],
  ["M9",   56.080,   425.000],
  ["M9",   56.080,   427.500],
  ["M9",   56.080,   430.000],
  ["M9",   56.080,   432.500],
  ["M9",   56.080,   467.500],
  ["M9",   56.080,   470.000],
  ["M9",   56.080,   472.500],
  ["M9",   56.080,   475.000],
  ["M9",  106.080,    17.500],
  ["M9",  106.080,    20.000],
  ["M9",  106.080,    22.500],
  ["M9",  106.080,    25.000],
  ["M9",  106.080,    27.500],
  ["M9",  106.080,    30.000],
  ["M9",  106.080,    32.500],
  ["M9",  106.080,    67.500],
  ["M9",  106.080,    70.000],
  ["M9",  106.080,    72.500],
  ["M9",  106.080,    75.000],
  ["M9",  106.080,    77.500],
  ["M9",  106.080,    80.000],
  ["M9",  106.080,    82.500],
  ["M9",  106.080,   117.500],
  ["M9",  106.080,   120.000],
  ["M9",  106.080,   122.500],
  ["M9",  106.080,   125.000],
  ["M9",  106.080,   127.500],
  ["M9",  106.080,   130.000],
  ["M9",  106.080,   132.500],
  ["M9",  106.080,   167.500],
  ["M9",  106.080,   170.000],
  ["M9",  106.080,   172.500],
  ["M9",  106.080,   175.000],
  ["M9",  106.080,   177.500],
  ["M9",  106.080,   180.000],
  ["M9",  106.080,   182.500],
  ["M9",  106.080,   217.500],
  ["M9",  106.080,   220.000],
  ["M9",  106.080,   222.500],
  ["M9",  106.080,   225.000],
  ["M9",  106.080,   227.500],
  ["M9",  106.080,   230.000],
  ["M9",  106.080,   232.500],
  ["M9",  106.080,   267.500],
  ["M9",  106.080,   270.000],
  ["M9",  106.080,   272.500],
  ["M9",  106.080,   275.000],
  ["M9",  106.080,   277.500],
  ["M9",  106.080,   280.000],
  ["M9",  106.080,   282.500],
  ["M9",  106.080,   317.500],
  ["M9",  106.080,   320.000],
  ["M9",  106.080,   322.500],
  ["M9",  106.080,   325.000],
  ["M9",  106.080,   327.500],
  ["M9",  106.080,   330.000],
  ["M9",  106.080,   332.500],
  ["M9",  106.080,   367.500],
  ["M9",  106.080,   370.000],
  ["M9",  106.080,   372.500],
  ["M9",  106.080,   375.000],
  ["M9",  106.080,   377.500],
  ["M9",  106.080,   380.000],
  ["M9",  106.080,   382.500],
  ["M9",  106.080,   417.500],
  ["M9",  106.080,   420.000],
  ["M9",  106.080,   422.500],
  ["M9",  106.080,   425.000],
  ["M9",  106.080,   427.500],
  ["M9",  106.080,   430.000],
  ["M9",  106.080,   432.500],
  ["M9",  106.080,   467.500],
  ["M9",  106.080,   470.000],
  ["M9",  106.080,   472.500],
  ["M9",  106.080,   475.000],
  ["M9",  156.080,    17.500],
  ["M9",  156.080,    20.000],
  ["M9",  156.080,    22.500],
  ["M9",  156.080,    25.000],
  ["M9",  156.080,    27.500],
  ["M9",  156.080,    30.000],
  ["M9",  156.080,    32.500],
  ["M9",  156.080,    67.500],
  ["M9",  156.080,    70.000],
  ["M9",  156.080,    72.500],
  ["M9",  156.080,    75.000],
  ["M9",  156.080,    77.500],
  ["M9",  156.080,    80.000],
  ["M9",  156.080,    82.500],
  ["M9",  156.080,   117.500],
  ["M9",  156.080,   120.000],
  ["M9",  156.080,   122.500],
  ["M9",  156.080,   125.000],
  ["M9",  156.080,   127.500],
  ["M9",  156.080,   130.000],
  ["M9",  156.080,   132.500],
  ["M9",  156.080,   167.500],
  ["M9",  156.080,   170.000],
  ["M9",  156.080,   172.500],
  ["M9",  156.080,   175.000],
  ["M9",  156.080,   177.500],
  ["M9",  156.080,   180.000],
  ["M9",  156.080,   182.500],
  ["M9",  156.080,   217.500],
  ["M9",  156.080,   220.000],
  ["M9",  156.080,   222.500],
  ["M9",  156.080,   225.000],
  ["M9",  156.080,   227.500],
  ["M9",  156.080,   230.000],
  ["M9",  156.080,   232.500],
  ["M9",  156.080,   267.500],
  ["M9",  156.080,   270.000],
  ["M9",  156.080,   272.500],
  ["M9",  156.080,   275.000],
  ["M9",  156.080,   277.500],
  ["M9",  156.080,   280.000],
  ["M9",  156.080,   282.500],
  ["M9",  156.080,   317.500],
  ["M9",  156.080,   320.000],
  ["M9",  156.080,   322.500],
  ["M9",  156.080,   325.000],
  ["M9",  156.080,   327.500],
  ["M9",  156.080,   330.000],
  ["M9",  156.080,   332.500],
  ["M9",  156.080,   367.500],
  ["M9",  156.080,   370.000],
  ["M9",  156.080,   372.500],
  ["M9",  156.080,   375.000],
  ["M9",  156.080,   377.500],
  ["M9",  156.080,   380.000],
  ["M9",  156.080,   382.500],
  ["M9",  156.080,   417.500],
  ["M9",  156.080,   420.000],
  ["M9",  156.080,   422.500],
  ["M9",  156.080,   425.000],
  ["M9",  156.080,   427.500],
  ["M9",  156.080,   430.000],
  ["M9",  156.080,   432.500],
  ["M9",  156.080,   467.500],
  ["M9",  156.080,   470.000],
  ["M9",  156.080,   472.500],
  ["M9",  156.080,   475.000],
  ["M9",  206.080,    17.500],
  ["M9",  206.080,    20.000],
  ["M9",  206.080,    22.500],
  ["M9",  206.080,    25.000],
  ["M9",  206.080,    27.500],
  ["M9",  206.080,    30.000],
  ["M9",  206.080,    32.500],
  ["M9",  206.080,    67.500],
  ["M9",  206.080,    70.000],
  ["M9",  206.080,    72.500],
  ["M9",  206.080,    75.000],
  ["M9",  206.080,    77.500],
  ["M9",  206.080,    80.000],
  ["M9",  206.080,    82.500],
  ["M9",  206.080,   117.500],
  ["M9",  206.080,   120.000],
  ["M9",  206.080,   122.500],
  ["M9",  206.080,   125.000],
  ["M9",  206.080,   127.500],
  ["M9",  206.080,   130.000],
  ["M9",  206.080,   132.500],
  ["M9",  206.080,   167.500],
  ["M9",  206.080,   170.000],
  ["M9",  206.080,   172.500],
  ["M9",  206.080,   175.000],
  ["M9",  206.080,   177.500],
  ["M9",  206.080,   180.000],
  ["M9",  206.080,   182.500],
  ["M9",  206.080,   217.500],
  ["M9",  206.080,   220.000],
  ["M9",  206.080,   222.500],
  ["M9",  206.080,   225.000],
  ["M9",  206.080,   227.500],
  ["M9",  206.080,   230.000],
  ["M9",  206.080,   232.500],
  ["M9",  206.080,   267.500],
  ["M9",  206.080,   270.000],
  ["M9",  206.080,   272.500],
  ["M9",  206.080,   275.000],
  ["M9",  206.080,   277.500],
  ["M9",  206.080,   280.000],
  ["M9",  206.080,   282.500],
  ["M9",  206.080,   317.500],
  ["M9",  206.080,   320.000],
  ["M9",  206.080,   322.500],
  ["M9",  206.080,   325.000],
  ["M9",  206.080,   327.500],
  ["M9",  206.080,   330.000],
  ["M9",  206.080,   332.500],
  ["M9",  206.080,   367.500],
  ["M9",  206.080,   370.000],
  ["M9",  206.080,   372.500],
  ["M9",  206.080,   375.000],
  ["M9",  206.080,   377.500],
  ["M9",  206.080,   380.000],
  ["M9",  206.080,   382.500],
  ["M9",  206.080,   417.500],
  ["M9",  206.080,   420.000],
  ["M9",  206.080,   422.500],
  ["M9",  206.080,   425.000],
  ["M9",  206.080,   427.500],
  ["M9",  206.080,   430.000],
  ["M9",  206.080,   432.500],
  ["M9",  206.080,   467.500],
  ["M9",  206.080,   470.000],
  ["M9",  206.080,   472.500],
  ["M9",  206.080,   475.000],
  ["M9",  256.080,    17.500],
  ["M9",  256.080,    20.000],
  ["M9",  256.080,    22.500],
  ["M9",  256.080,    25.000],
  ["M9",  256.080,    27.500],
  ["M9",  256.080,    30.000],
  ["M9",  256.080,    32.500],
  ["M9",  256.080,    67.500],
  ["M9",  256.080,    70.000],
  ["M9",  256.080,    72.500],
  ["M9",  256.080,    75.000],
  ["M9",  256.080,    77.500],
  ["M9",  256.080,    80.000],
  ["M9",  256.080,    82.500],
  ["M9",  256.080,   117.500],
  ["M9",  256.080,   120.000],
  ["M9",  256.080,   122.500],
  ["M9",  256.080,   125.000],
  ["M9",  256.080,   127.500],
  ["M9",  256.080,   130.000],
  ["M9",  256.080,   132.500],
  ["M9",  256.080,   167.500],
  ["M9",  256.080,   170.000],
  ["M9",  256.080,   172.500],
  ["M9",  256.080,   175.000],
  ["M9",  256.080,   177.500],
  ["M9",  256.080,   180.000],
  ["M9",  256.080,   182.500],
  ["M9",  256.080,   217.500],
  ["M9",  256.080,   220.000],
  ["M9",  256.080,   222.500],
  ["M9",  256.080,   225.000],
  ["M9",  256.080,   227.500],
  ["M9",  256.080,   230.000],
  ["M9",  256.080,   232.500],
  ["M9",  256.080,   267.500],
  ["M9",  256.080,   270.000],
  ["M9",  256.080,   272.500],
  ["M9",  256.080,   275.000],
  ["M9",  256.080,   277.500],
  ["M9",  256.080,   280.000],
  ["M9",  256.080,   282.500],
  ["M9",  256.080,   317.500],
  ["M9",  256.080,   320.000],
  ["M9",  256.080,   322.500],
  ["M9",  256.080,   325.000],
  ["M9",  256.080,   327.500],
  ["M9",  256.080,   330.000],
  ["M9",  256.080,   332.500],
  ["M9",  256.080,   367.500],
  ["M9",  256.080,   370.000],
  ["M9",  256.080,   372.500],
  ["M9",  256.080,   375.000],
  ["M9",  256.080,   377.500],
  ["M9",  256.080,   380.000],
  ["M9",  256.080,   382.500],
  ["M9",  256.080,   417.500],
  ["M9",  256.080,   420.000],
  ["M9",  256.080,   422.500],
  ["M9",  256.080,   425.000],
  ["M9",  256.080,   427.500],
  ["M9",  256.080,   430.000],
  ["M9",  256.080,   432.500],
  ["M9",  256.080,   467.500],
  ["M9",  256.080,   470.000],
  ["M9",  256.080,   472.500],
  ["M9",  256.080,   475.000],
  ["M9",  306.080,    17.500],
  ["M9",  306.080,    20.000],
  ["M9",  306.080,    22.500],
  ["M9",  306.080,    25.000],
  ["M9",  306.080,    27.500],
  ["M9",  306.080,    30.000],
  ["M9",  306.080,    32.500],
  ["M9",  306.080,    67.500],
  ["M9",  306.080,    70.000],
  ["M9",  306.080,    72.500],
  ["M9",  306.080,    75.000],
  ["M9",  306.080,    77.500],
  ["M9",  306.080,    80.000],
  ["M9",  306.080,    82.500],
  ["M9",  306.080,   117.500],
  ["M9",  306.080,   120.000],
  ["M9",  306.080,   122.500],
  ["M9",  306.080,   125.000],
  ["M9",  306.080,   127.500],
  ["M9",  306.080,   130.000],
  ["M9",  306.080,   132.500],
  ["M9",  306.080,   167.500],
  ["M9",  306.080,   170.000],
  ["M9",  306.080,   172.500],
  ["M9",  306.080,   175.000],
  ["M9",  306.080,   177.500],
  ["M9",  306.080,   180.000],
  ["M9",  306.080,   182.500],
  ["M9",  306.080,   217.500],
  ["M9",  306.080,   220.000],
  ["M9",  306.080,   222.500],
  ["M9",  306.080,   225.000],
  ["M9",  306.080,   227.500],
  ["M9",  306.080,   230.000],
  ["M9",  306.080,   232.500]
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

# Structure: ports that the interface fixes
[[allow]]
what   = "constant_output"
names  = ["csr_bresp", "csr_rresp", "ptw_arburst", "ptw_arlen", "ptw_arsize"]
reason = "every walker read is one INCR beat of 32 bytes and every AXI4-Lite response is OKAY, as the interface page states"

[[allow]]
what   = "unread_input"
names  = ["csr_araddr[0]", "csr_araddr[1]", "csr_awaddr[0]", "csr_awaddr[1]", "csr_wstrb", "ptw_rlast"]
reason = "registers are whole words, byte strobes are ignored by the interface, and every walker read is a single beat"

# Page table entry bits 11:3 and 63:40 of each of the four entries in a beat,
# which the entry format leaves unused
[[allow]]
what   = "unread_input"
names  = [
  "ptw_rdata[3]", "ptw_rdata[4]", "ptw_rdata[5]", "ptw_rdata[6]", "ptw_rdata[7]", "ptw_rdata[8]",
  "ptw_rdata[9]", "ptw_rdata[10]", "ptw_rdata[11]", "ptw_rdata[40]", "ptw_rdata[41]", "ptw_rdata[42]",
  "ptw_rdata[43]", "ptw_rdata[44]", "ptw_rdata[45]", "ptw_rdata[46]", "ptw_rdata[47]", "ptw_rdata[48]",
  "ptw_rdata[49]", "ptw_rdata[50]", "ptw_rdata[51]", "ptw_rdata[52]", "ptw_rdata[53]", "ptw_rdata[54]",
  "ptw_rdata[55]", "ptw_rdata[56]", "ptw_rdata[57]", "ptw_rdata[58]", "ptw_rdata[59]", "ptw_rdata[60]",
  "ptw_rdata[61]", "ptw_rdata[62]", "ptw_rdata[63]", "ptw_rdata[67]", "ptw_rdata[68]", "ptw_rdata[69]",
  "ptw_rdata[70]", "ptw_rdata[71]", "ptw_rdata[72]", "ptw_rdata[73]", "ptw_rdata[74]", "ptw_rdata[75]",
  "ptw_rdata[104]", "ptw_rdata[105]", "ptw_rdata[106]", "ptw_rdata[107]", "ptw_rdata[108]", "ptw_rdata[109]",
  "ptw_rdata[110]", "ptw_rdata[111]", "ptw_rdata[112]", "ptw_rdata[113]", "ptw_rdata[114]", "ptw_rdata[115]",
  "ptw_rdata[116]", "ptw_rdata[117]", "ptw_rdata[118]", "ptw_rdata[119]", "ptw_rdata[120]", "ptw_rdata[121]",
  "ptw_rdata[122]", "ptw_rdata[123]", "ptw_rdata[124]", "ptw_rdata[125]", "ptw_rdata[126]", "ptw_rdata[127]",
  "ptw_rdata[131]", "ptw_rdata[132]", "ptw_rdata[133]", "ptw_rdata[134]", "ptw_rdata[135]", "ptw_rdata[136]",
  "ptw_rdata[137]", "ptw_rdata[138]", "ptw_rdata[139]", "ptw_rdata[168]", "ptw_rdata[169]", "ptw_rdata[170]",
  "ptw_rdata[171]", "ptw_rdata[172]", "ptw_rdata[173]", "ptw_rdata[174]", "ptw_rdata[175]", "ptw_rdata[176]",
  "ptw_rdata[177]", "ptw_rdata[178]", "ptw_rdata[179]", "ptw_rdata[180]", "ptw_rdata[181]", "ptw_rdata[182]",
  "ptw_rdata[183]", "ptw_rdata[184]", "ptw_rdata[185]", "ptw_rdata[186]", "ptw_rdata[187]", "ptw_rdata[188]",
  "ptw_rdata[189]", "ptw_rdata[190]", "ptw_rdata[191]", "ptw_rdata[195]", "ptw_rdata[196]", "ptw_rdata[197]",
  "ptw_rdata[198]", "ptw_rdata[199]", "ptw_rdata[200]", "ptw_rdata[201]", "ptw_rdata[202]", "ptw_rdata[203]",
  "ptw_rdata[232]", "ptw_rdata[233]", "ptw_rdata[234]", "ptw_rdata[235]", "ptw_rdata[236]", "ptw_rdata[237]",
  "ptw_rdata[238]", "ptw_rdata[239]", "ptw_rdata[240]", "ptw_rdata[241]", "ptw_rdata[242]", "ptw_rdata[243]",
  "ptw_rdata[244]", "ptw_rdata[245]", "ptw_rdata[246]", "ptw_rdata[247]", "ptw_rdata[248]", "ptw_rdata[249]",
  "ptw_rdata[250]", "ptw_rdata[251]", "ptw_rdata[252]", "ptw_rdata[253]", "ptw_rdata[254]", "ptw_rdata[255]",
]
reason = "the page table entry format reads only present, read, write and the frame"

# Crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage"]
modes  = ["func"]
reason = "the core reset is asserted asynchronously and released through its synchroniser"

[[crossing]]
scheme = "reset"
from   = ["ctl_rst_n"]
to     = ["u_ctl_reset.stage"]
modes  = ["func"]
reason = "the control reset is asserted asynchronously and released through its synchroniser on the control clock"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan"
