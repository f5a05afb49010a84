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
layers = ["M8", "V7", "M9", "V8"]   # power straps only: signals stop at M7
except = [
  "u_core_regs.link_disable*",   # four bits of the new link-disable register
  "u_core_regs.link_refused*",   # status flag of a refused write to that register
  "u_core_regs.links_home*",     # status flag of every link's credits back at their peak
  "u_req_xbar.credit_peak*",     # high-water mark of each link's transmit credits
  "u_core_regs.link_pending*",   # write flag of the link-disable register
  "u_core_regs.reset_pins*",     # both stages of the two reset pins' synchronisers
]
reason = "the 27 new flip-flops of the core registers and the request crossbar are connected to existing clock leaf nets, so the tree gains those sinks and nothing else"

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
  ["M9",    9.205,    17.500],
  ["M9",    9.205,    20.000],
  ["M9",    9.205,    22.500],
  ["M9",    9.205,    25.000],
  ["M9",    9.205,    27.500],
  ["M9",    9.205,    30.000],
  ["M9",    9.205,    32.500],
  ["M9",    9.205,    67.500],
  ["M9",    9.205,    70.000],
  ["M9",    9.205,    72.500],
  ["M9",    9.205,    75.000],
  ["M9",    9.205,    77.500],
  ["M9",    9.205,    80.000],
  ["M9",    9.205,    82.500],
  ["M9",    9.205,   117.500],
  ["M9",    9.205,   120.000],
  ["M9",    9.205,   122.500],
  ["M9",    9.205,   125.000],
  ["M9",    9.205,   127.500],
  ["M9",    9.205,   130.000],
  ["M9",    9.205,   132.500],
  ["M9",    9.205,   167.500],
  ["M9",    9.205,   170.000],
  ["M9",    9.205,   172.500],
  ["M9",    9.205,   175.000],
  ["M9",    9.205,   177.500],
  ["M9",    9.205,   180.000],
  ["M9",    9.205,   182.500],
  ["M9",    9.205,   217.500],
  ["M9",    9.205,   220.000],
  ["M9",    9.205,   222.500],
  ["M9",    9.205,   225.000],
  ["M9",    9.205,   227.500],
  ["M9",    9.205,   230.000],
  ["M9",    9.205,   232.500],
  ["M9",    9.205,   267.500],
  ["M9",    9.205,   270.000],
  ["M9",    9.205,   272.500],
  ["M9",    9.205,   275.000],
  ["M9",    9.205,   277.500],
  ["M9",    9.205,   280.000],
  ["M9",    9.205,   282.500],
  ["M9",    9.205,   317.500],
  ["M9",    9.205,   320.000],
  ["M9",    9.205,   322.500],
  ["M9",    9.205,   325.000],
  ["M9",    9.205,   327.500],
  ["M9",    9.205,   330.000],
  ["M9",    9.205,   332.500],
  ["M9",    9.205,   367.500],
  ["M9",    9.205,   370.000],
  ["M9",    9.205,   372.500],
  ["M9",    9.205,   375.000],
  ["M9",    9.205,   377.500],
  ["M9",    9.205,   380.000],
  ["M9",    9.205,   382.500],
  ["M9",    9.205,   417.500],
  ["M9",    9.205,   420.000],
  ["M9",    9.205,   422.500],
  ["M9",    9.205,   425.000],
  ["M9",    9.205,   427.500],
  ["M9",    9.205,   430.000],
  ["M9",    9.205,   432.500],
  ["M9",    9.205,   467.500],
  ["M9",    9.205,   470.000],
  ["M9",    9.205,   472.500],
  ["M9",    9.205,   475.000],
  ["M9",   59.205,    17.500],
  ["M9",   59.205,    20.000],
  ["M9",   59.205,    22.500],
  ["M9",   59.205,    25.000],
  ["M9",   59.205,    27.500],
  ["M9",   59.205,    30.000],
  ["M9",   59.205,    32.500],
  ["M9",   59.205,    67.500],
  ["M9",   59.205,    70.000],
  ["M9",   59.205,    72.500],
  ["M9",   59.205,    75.000],
  ["M9",   59.205,    77.500],
  ["M9",   59.205,    80.000],
  ["M9",   59.205,    82.500],
  ["M9",   59.205,   117.500],
  ["M9",   59.205,   120.000],
  ["M9",   59.205,   122.500],
  ["M9",   59.205,   125.000],
  ["M9",   59.205,   127.500],
  ["M9",   59.205,   130.000],
  ["M9",   59.205,   132.500],
  ["M9",   59.205,   167.500],
  ["M9",   59.205,   170.000],
  ["M9",   59.205,   172.500],
  ["M9",   59.205,   175.000],
  ["M9",   59.205,   177.500],
  ["M9",   59.205,   180.000],
  ["M9",   59.205,   182.500],
  ["M9",   59.205,   217.500],
  ["M9",   59.205,   220.000],
  ["M9",   59.205,   222.500],
  ["M9",   59.205,   225.000],
  ["M9",   59.205,   227.500],
  ["M9",   59.205,   230.000],
  ["M9",   59.205,   232.500],
  ["M9",   59.205,   267.500],
  ["M9",   59.205,   270.000],
  ["M9",   59.205,   272.500],
  ["M9",   59.205,   275.000],
  ["M9",   59.205,   277.500],
  ["M9",   59.205,   280.000],
  ["M9",   59.205,   282.500],
  ["M9",   59.205,   317.500],
  ["M9",   59.205,   320.000],
  ["M9",   59.205,   322.500],
  ["M9",   59.205,   325.000],
  ["M9",   59.205,   327.500],
  ["M9",   59.205,   330.000],
  ["M9",   59.205,   332.500],
  ["M9",   59.205,   367.500],
  ["M9",   59.205,   370.000],
  ["M9",   59.205,   372.500],
  ["M9",   59.205,   375.000],
  ["M9",   59.205,   377.500],
  ["M9",   59.205,   380.000],
  ["M9",   59.205,   382.500],
  ["M9",   59.205,   417.500],
  ["M9",   59.205,   420.000],
  ["M9",   59.205,   422.500],
  ["M9",   59.205,   425.000],
  ["M9",   59.205,   427.500],
  ["M9",   59.205,   430.000],
  ["M9",   59.205,   432.500],
  ["M9",   59.205,   467.500],
  ["M9",   59.205,   470.000],
  ["M9",   59.205,   472.500],
  ["M9",   59.205,   475.000],
  ["M9",  109.205,    17.500],
  ["M9",  109.205,    20.000],
  ["M9",  109.205,    22.500],
  ["M9",  109.205,    25.000],
  ["M9",  109.205,    27.500],
  ["M9",  109.205,    30.000],
  ["M9",  109.205,    32.500],
  ["M9",  109.205,    67.500],
  ["M9",  109.205,    70.000],
  ["M9",  109.205,    72.500],
  ["M9",  109.205,    75.000],
  ["M9",  109.205,    77.500],
  ["M9",  109.205,    80.000],
  ["M9",  109.205,    82.500],
  ["M9",  109.205,   117.500],
  ["M9",  109.205,   120.000],
  ["M9",  109.205,   122.500],
  ["M9",  109.205,   125.000],
  ["M9",  109.205,   127.500],
  ["M9",  109.205,   130.000],
  ["M9",  109.205,   132.500],
  ["M9",  109.205,   167.500],
  ["M9",  109.205,   170.000],
  ["M9",  109.205,   172.500],
  ["M9",  109.205,   175.000],
  ["M9",  109.205,   177.500],
  ["M9",  109.205,   180.000],
  ["M9",  109.205,   182.500],
  ["M9",  109.205,   217.500],
  ["M9",  109.205,   220.000],
  ["M9",  109.205,   222.500],
  ["M9",  109.205,   225.000],
  ["M9",  109.205,   227.500],
  ["M9",  109.205,   230.000],
  ["M9",  109.205,   232.500],
  ["M9",  109.205,   267.500],
  ["M9",  109.205,   270.000],
  ["M9",  109.205,   272.500],
  ["M9",  109.205,   275.000],
  ["M9",  109.205,   277.500],
  ["M9",  109.205,   280.000],
  ["M9",  109.205,   282.500],
  ["M9",  109.205,   317.500],
  ["M9",  109.205,   320.000],
  ["M9",  109.205,   322.500],
  ["M9",  109.205,   325.000],
  ["M9",  109.205,   327.500],
  ["M9",  109.205,   330.000],
  ["M9",  109.205,   332.500],
  ["M9",  109.205,   367.500],
  ["M9",  109.205,   370.000],
  ["M9",  109.205,   372.500],
  ["M9",  109.205,   375.000],
  ["M9",  109.205,   377.500],
  ["M9",  109.205,   380.000],
  ["M9",  109.205,   382.500],
  ["M9",  109.205,   417.500],
  ["M9",  109.205,   420.000],
  ["M9",  109.205,   422.500],
  ["M9",  109.205,   425.000],
  ["M9",  109.205,   427.500],
  ["M9",  109.205,   430.000],
  ["M9",  109.205,   432.500],
  ["M9",  109.205,   467.500],
  ["M9",  109.205,   470.000],
  ["M9",  109.205,   472.500],
  ["M9",  109.205,   475.000],
  ["M9",  159.205,    17.500],
  ["M9",  159.205,    20.000],
  ["M9",  159.205,    22.500],
  ["M9",  159.205,    25.000],
  ["M9",  159.205,    27.500],
  ["M9",  159.205,    30.000],
  ["M9",  159.205,    32.500],
  ["M9",  159.205,    67.500],
  ["M9",  159.205,    70.000],
  ["M9",  159.205,    72.500],
  ["M9",  159.205,    75.000],
  ["M9",  159.205,    77.500],
  ["M9",  159.205,    80.000],
  ["M9",  159.205,    82.500],
  ["M9",  159.205,   117.500],
  ["M9",  159.205,   120.000],
  ["M9",  159.205,   122.500],
  ["M9",  159.205,   125.000],
  ["M9",  159.205,   127.500],
  ["M9",  159.205,   130.000],
  ["M9",  159.205,   132.500],
  ["M9",  159.205,   167.500],
  ["M9",  159.205,   170.000],
  ["M9",  159.205,   172.500],
  ["M9",  159.205,   175.000],
  ["M9",  159.205,   177.500],
  ["M9",  159.205,   180.000],
  ["M9",  159.205,   182.500],
  ["M9",  159.205,   217.500],
  ["M9",  159.205,   220.000],
  ["M9",  159.205,   222.500],
  ["M9",  159.205,   225.000],
  ["M9",  159.205,   227.500],
  ["M9",  159.205,   230.000],
  ["M9",  159.205,   232.500],
  ["M9",  159.205,   267.500],
  ["M9",  159.205,   270.000],
  ["M9",  159.205,   272.500],
  ["M9",  159.205,   275.000],
  ["M9",  159.205,   277.500],
  ["M9",  159.205,   280.000],
  ["M9",  159.205,   282.500],
  ["M9",  159.205,   317.500],
  ["M9",  159.205,   320.000],
  ["M9",  159.205,   322.500],
  ["M9",  159.205,   325.000],
  ["M9",  159.205,   327.500],
  ["M9",  159.205,   330.000],
  ["M9",  159.205,   332.500],
  ["M9",  159.205,   367.500],
  ["M9",  159.205,   370.000],
  ["M9",  159.205,   372.500],
  ["M9",  159.205,   375.000],
  ["M9",  159.205,   377.500],
  ["M9",  159.205,   380.000],
  ["M9",  159.205,   382.500],
  ["M9",  159.205,   417.500],
  ["M9",  159.205,   420.000],
  ["M9",  159.205,   422.500],
  ["M9",  159.205,   425.000],
  ["M9",  159.205,   427.500],
  ["M9",  159.205,   430.000],
  ["M9",  159.205,   432.500],
  ["M9",  159.205,   467.500],
  ["M9",  159.205,   470.000],
  ["M9",  159.205,   472.500],
  ["M9",  159.205,   475.000],
  ["M9",  209.205,    17.500],
  ["M9",  209.205,    20.000],
  ["M9",  209.205,    22.500],
  ["M9",  209.205,    25.000],
  ["M9",  209.205,    27.500],
  ["M9",  209.205,    30.000],
  ["M9",  209.205,    32.500],
  ["M9",  209.205,    67.500],
  ["M9",  209.205,    70.000],
  ["M9",  209.205,    72.500],
  ["M9",  209.205,    75.000],
  ["M9",  209.205,    77.500],
  ["M9",  209.205,    80.000],
  ["M9",  209.205,    82.500],
  ["M9",  209.205,   117.500],
  ["M9",  209.205,   120.000],
  ["M9",  209.205,   122.500],
  ["M9",  209.205,   125.000],
  ["M9",  209.205,   127.500],
  ["M9",  209.205,   130.000],
  ["M9",  209.205,   132.500],
  ["M9",  209.205,   167.500],
  ["M9",  209.205,   170.000],
  ["M9",  209.205,   172.500],
  ["M9",  209.205,   175.000],
  ["M9",  209.205,   177.500],
  ["M9",  209.205,   180.000],
  ["M9",  209.205,   182.500],
  ["M9",  209.205,   217.500],
  ["M9",  209.205,   220.000],
  ["M9",  209.205,   222.500],
  ["M9",  209.205,   225.000],
  ["M9",  209.205,   227.500],
  ["M9",  209.205,   230.000],
  ["M9",  209.205,   232.500],
  ["M9",  209.205,   267.500],
  ["M9",  209.205,   270.000],
  ["M9",  209.205,   272.500],
  ["M9",  209.205,   275.000],
  ["M9",  209.205,   277.500],
  ["M9",  209.205,   280.000],
  ["M9",  209.205,   282.500],
  ["M9",  209.205,   317.500],
  ["M9",  209.205,   320.000],
  ["M9",  209.205,   322.500],
  ["M9",  209.205,   325.000],
  ["M9",  209.205,   327.500],
  ["M9",  209.205,   330.000],
  ["M9",  209.205,   332.500],
  ["M9",  209.205,   367.500],
  ["M9",  209.205,   370.000],
  ["M9",  209.205,   372.500],
  ["M9",  209.205,   375.000],
  ["M9",  209.205,   377.500],
  ["M9",  209.205,   380.000],
  ["M9",  209.205,   382.500],
  ["M9",  209.205,   417.500],
  ["M9",  209.205,   420.000],
  ["M9",  209.205,   422.500],
  ["M9",  209.205,   425.000],
  ["M9",  209.205,   427.500],
  ["M9",  209.205,   430.000],
  ["M9",  209.205,   432.500],
  ["M9",  209.205,   467.500],
  ["M9",  209.205,   470.000],
  ["M9",  209.205,   472.500],
  ["M9",  209.205,   475.000],
  ["M9",  259.205,    17.500],
  ["M9",  259.205,    20.000],
  ["M9",  259.205,    22.500],
  ["M9",  259.205,    25.000],
  ["M9",  259.205,    27.500],
  ["M9",  259.205,    30.000],
  ["M9",  259.205,    32.500],
  ["M9",  259.205,    67.500],
  ["M9",  259.205,    70.000],
  ["M9",  259.205,    72.500],
  ["M9",  259.205,    75.000],
  ["M9",  259.205,    77.500],
  ["M9",  259.205,    80.000],
  ["M9",  259.205,    82.500],
  ["M9",  259.205,   117.500],
  ["M9",  259.205,   120.000],
  ["M9",  259.205,   122.500],
  ["M9",  259.205,   125.000],
  ["M9",  259.205,   127.500],
  ["M9",  259.205,   130.000],
  ["M9",  259.205,   132.500],
  ["M9",  259.205,   167.500],
  ["M9",  259.205,   170.000],
  ["M9",  259.205,   172.500],
  ["M9",  259.205,   175.000],
  ["M9",  259.205,   177.500],
  ["M9",  259.205,   180.000],
  ["M9",  259.205,   182.500],
  ["M9",  259.205,   217.500],
  ["M9",  259.205,   220.000],
  ["M9",  259.205,   222.500],
  ["M9",  259.205,   225.000],
  ["M9",  259.205,   227.500],
  ["M9",  259.205,   230.000],
  ["M9",  259.205,   232.500],
  ["M9",  259.205,   267.500],
  ["M9",  259.205,   270.000],
  ["M9",  259.205,   272.500],
  ["M9",  259.205,   275.000],
  ["M9",  259.205,   277.500],
  ["M9",  259.205,   280.000],
  ["M9",  259.205,   282.500],
  ["M9",  259.205,   317.500],
  ["M9",  259.205,   320.000],
  ["M9",  259.205,   322.500],
  ["M9",  259.205,   325.000],
  ["M9",  259.205,   327.500],
  ["M9",  259.205,   330.000],
  ["M9",  259.205,   332.500],
  ["M9",  259.205,   367.500],
  ["M9",  259.205,   370.000],
  ["M9",  259.205,   372.500],
  ["M9",  259.205,   375.000],
  ["M9",  259.205,   377.500],
  ["M9",  259.205,   380.000],
  ["M9",  259.205,   382.500],
  ["M9",  259.205,   417.500],
  ["M9",  259.205,   420.000],
  ["M9",  259.205,   422.500],
  ["M9",  259.205,   425.000],
  ["M9",  259.205,   427.500],
  ["M9",  259.205,   430.000],
  ["M9",  259.205,   432.500],
  ["M9",  259.205,   467.500],
  ["M9",  259.205,   470.000],
  ["M9",  259.205,   472.500],
  ["M9",  259.205,   475.000],
  ["M9",  309.205,    17.500],
  ["M9",  309.205,    20.000],
  ["M9",  309.205,    22.500],
  ["M9",  309.205,    25.000],
  ["M9",  309.205,    27.500],
  ["M9",  309.205,    30.000],
  ["M9",  309.205,    32.500],
  ["M9",  309.205,    67.500],
  ["M9",  309.205,    70.000],
  ["M9",  309.205,    72.500],
  ["M9",  309.205,    75.000],
  ["M9",  309.205,    77.500],
  ["M9",  309.205,    80.000],
  ["M9",  309.205,    82.500],
  ["M9",  309.205,   117.500],
  ["M9",  309.205,   120.000],
  ["M9",  309.205,   122.500],
  ["M9",  309.205,   125.000],
  ["M9",  309.205,   127.500],
  ["M9",  309.205,   130.000],
  ["M9",  309.205,   132.500],
  ["M9",  309.205,   167.500],
  ["M9",  309.205,   170.000],
  ["M9",  309.205,   172.500],
  ["M9",  309.205,   175.000],
  ["M9",  309.205,   177.500],
  ["M9",  309.205,   180.000],
  ["M9",  309.205,   182.500],
  ["M9",  309.205,   217.500],
  ["M9",  309.205,   220.000],
  ["M9",  309.205,   222.500],
  ["M9",  309.205,   225.000],
  ["M9",  309.205,   227.500],
  ["M9",  309.205,   230.000],
  ["M9",  309.205,   232.500],
]
sources.VSS = [
  ["M9",   31.080,    17.500],
  ["M9",   31.080,    20.000],
  ["M9",   31.080,    22.500],
  ["M9",   31.080,    25.000],
  ["M9",   31.080,    27.500],
  ["M9",   31.080,    30.000],
  ["M9",   31.080,    32.500],
  ["M9",   31.080,    67.500],
  ["M9",   31.080,    70.000],
  ["M9",   31.080,    72.500],
  ["M9",   31.080,    75.000],
  ["M9",   31.080,    77.500],
  ["M9",   31.080,    80.000],
  ["M9",   31.080,    82.500],
  ["M9",   31.080,   117.500],
  ["M9",   31.080,   120.000],
  ["M9",   31.080,   122.500],
  ["M9",   31.080,   125.000],
  ["M9",   31.080,   127.500],
  ["M9",   31.080,   130.000],
  ["M9",   31.080,   132.500],
  ["M9",   31.080,   167.500],
  ["M9",   31.080,   170.000],
  ["M9",   31.080,   172.500],
  ["M9",   31.080,   175.000],
  ["M9",   31.080,   177.500],
  ["M9",   31.080,   180.000],
  ["M9",   31.080,   182.500],
  ["M9",   31.080,   217.500],
  ["M9",   31.080,   220.000],
  ["M9",   31.080,   222.500],
  ["M9",   31.080,   225.000],
  ["M9",   31.080,   227.500],
  ["M9",   31.080,   230.000],
  ["M9",   31.080,   232.500],
  ["M9",   31.080,   267.500],
  ["M9",   31.080,   270.000],
  ["M9",   31.080,   272.500],
  ["M9",   31.080,   275.000],
  ["M9",   31.080,   277.500],
  ["M9",   31.080,   280.000],
  ["M9",   31.080,   282.500],
  ["M9",   31.080,   317.500],
  ["M9",   31.080,   320.000],
  ["M9",   31.080,   322.500],
  ["M9",   31.080,   325.000],
  ["M9",   31.080,   327.500],
  ["M9",   31.080,   330.000],
  ["M9",   31.080,   332.500],
  ["M9",   31.080,   367.500],
  ["M9",   31.080,   370.000],
  ["M9",   31.080,   372.500],
  ["M9",   31.080,   375.000],
  ["M9",   31.080,   377.500],
  ["M9",   31.080,   380.000],
  ["M9",   31.080,   382.500],
  ["M9",   31.080,   417.500],
  ["M9",   31.080,   420.000],
  ["M9",   31.080,   422.500],
  ["M9",   31.080,   425.000],
  ["M9",   31.080,   427.500],
  ["M9",   31.080,   430.000],
  ["M9",   31.080,   432.500],
  ["M9",   31.080,   467.500],
  ["M9",   31.080,   470.000],
  ["M9",   31.080,   472.500],
  ["M9",   31.080,   475.000],
  ["M9",   81.080,    17.500],
  ["M9",   81.080,    20.000],
  ["M9",   81.080,    22.500],
  ["M9",   81.080,    25.000],
  ["M9",   81.080,    27.500],
  ["M9",   81.080,    30.000],
  ["M9",   81.080,    32.500],
  ["M9",   81.080,    67.500],
  ["M9",   81.080,    70.000],
  ["M9",   81.080,    72.500],
  ["M9",   81.080,    75.000],
  ["M9",   81.080,    77.500],
  ["M9",   81.080,    80.000],
  ["M9",   81.080,    82.500],
  ["M9",   81.080,   117.500],
  ["M9",   81.080,   120.000],
  ["M9",   81.080,   122.500],
  ["M9",   81.080,   125.000],
  ["M9",   81.080,   127.500],
  ["M9",   81.080,   130.000],
  ["M9",   81.080,   132.500],
  ["M9",   81.080,   167.500],
  ["M9",   81.080,   170.000],
  ["M9",   81.080,   172.500],
  ["M9",   81.080,   175.000],
  ["M9",   81.080,   177.500],
  ["M9",   81.080,   180.000],
  ["M9",   81.080,   182.500],
  ["M9",   81.080,   217.500],
  ["M9",   81.080,   220.000],
  ["M9",   81.080,   222.500],
  ["M9",   81.080,   225.000],
  ["M9",   81.080,   227.500],
  ["M9",   81.080,   230.000],
  ["M9",   81.080,   232.500],
  ["M9",   81.080,   267.500],
  ["M9",   81.080,   270.000],
  ["M9",   81.080,   272.500],
  ["M9",   81.080,   275.000],
  ["M9",   81.080,   277.500],
  ["M9",   81.080,   280.000],
  ["M9",   81.080,   282.500],
  ["M9",   81.080,   317.500],
  ["M9",   81.080,   320.000],
  ["M9",   81.080,   322.500],
  ["M9",   81.080,   325.000],
  ["M9",   81.080,   327.500],
  ["M9",   81.080,   330.000],
  ["M9",   81.080,   332.500],
  ["M9",   81.080,   367.500],
  ["M9",   81.080,   370.000],
  ["M9",   81.080,   372.500],
  ["M9",   81.080,   375.000],
  ["M9",   81.080,   377.500],
  ["M9",   81.080,   380.000],
  ["M9",   81.080,   382.500],
  ["M9",   81.080,   417.500],
  ["M9",   81.080,   420.000],
  ["M9",   81.080,   422.500],
  ["M9",   81.080,   425.000],
  ["M9",   81.080,   427.500],
  ["M9",   81.080,   430.000],
  ["M9",   81.080,   432.500],
  ["M9",   81.080,   467.500],
  ["M9",   81.080,   470.000],
  ["M9",   81.080,   472.500],
  ["M9",   81.080,   475.000],
  ["M9",  131.080,    17.500],
  ["M9",  131.080,    20.000],
  ["M9",  131.080,    22.500],
  ["M9",  131.080,    25.000],
  ["M9",  131.080,    27.500],
  ["M9",  131.080,    30.000],
  ["M9",  131.080,    32.500],
  ["M9",  131.080,    67.500],
  ["M9",  131.080,    70.000],
  ["M9",  131.080,    72.500],
  ["M9",  131.080,    75.000],
  ["M9",  131.080,    77.500],
  ["M9",  131.080,    80.000],
  ["M9",  131.080,    82.500],
  ["M9",  131.080,   117.500],
  ["M9",  131.080,   120.000],
  ["M9",  131.080,   122.500],
  ["M9",  131.080,   125.000],
  ["M9",  131.080,   127.500],
  ["M9",  131.080,   130.000],
  ["M9",  131.080,   132.500],
  ["M9",  131.080,   167.500],
  ["M9",  131.080,   170.000],
  ["M9",  131.080,   172.500],
  ["M9",  131.080,   175.000],
  ["M9",  131.080,   177.500],
  ["M9",  131.080,   180.000],
  ["M9",  131.080,   182.500],
  ["M9",  131.080,   217.500],
  ["M9",  131.080,   220.000],
  ["M9",  131.080,   222.500],
  ["M9",  131.080,   225.000],
  ["M9",  131.080,   227.500],
  ["M9",  131.080,   230.000],
  ["M9",  131.080,   232.500],
  ["M9",  131.080,   267.500],
  ["M9",  131.080,   270.000],
  ["M9",  131.080,   272.500],
  ["M9",  131.080,   275.000],
  ["M9",  131.080,   277.500],
  ["M9",  131.080,   280.000],
  ["M9",  131.080,   282.500],
  ["M9",  131.080,   317.500],
  ["M9",  131.080,   320.000],
  ["M9",  131.080,   322.500],
  ["M9",  131.080,   325.000],
  ["M9",  131.080,   327.500],
  ["M9",  131.080,   330.000],
  ["M9",  131.080,   332.500],
  ["M9",  131.080,   367.500],
  ["M9",  131.080,   370.000],
  ["M9",  131.080,   372.500],
  ["M9",  131.080,   375.000],
  ["M9",  131.080,   377.500],
  ["M9",  131.080,   380.000],
  ["M9",  131.080,   382.500],
  ["M9",  131.080,   417.500],
  ["M9",  131.080,   420.000],
  ["M9",  131.080,   422.500],
  ["M9",  131.080,   425.000],
  ["M9",  131.080,   427.500],
  ["M9",  131.080,   430.000],
  ["M9",  131.080,   432.500],
  ["M9",  131.080,   467.500],
  ["M9",  131.080,   470.000],
  ["M9",  131.080,   472.500],
  ["M9",  131.080,   475.000],
  ["M9",  181.080,    17.500],
  ["M9",  181.080,    20.000],
  ["M9",  181.080,    22.500],
  ["M9",  181.080,    25.000],
  ["M9",  181.080,    27.500],
  ["M9",  181.080,    30.000],
  ["M9",  181.080,    32.500],
  ["M9",  181.080,    67.500],
  ["M9",  181.080,    70.000],
  ["M9",  181.080,    72.500],
  ["M9",  181.080,    75.000],
  ["M9",  181.080,    77.500],
  ["M9",  181.080,    80.000],
  ["M9",  181.080,    82.500],
  ["M9",  181.080,   117.500],
  ["M9",  181.080,   120.000],
  ["M9",  181.080,   122.500],
  ["M9",  181.080,   125.000],
  ["M9",  181.080,   127.500],
  ["M9",  181.080,   130.000],
  ["M9",  181.080,   132.500],
  ["M9",  181.080,   167.500],
  ["M9",  181.080,   170.000],
  ["M9",  181.080,   172.500],
  ["M9",  181.080,   175.000],
  ["M9",  181.080,   177.500],
  ["M9",  181.080,   180.000],
  ["M9",  181.080,   182.500],
  ["M9",  181.080,   217.500],
  ["M9",  181.080,   220.000],
  ["M9",  181.080,   222.500],
  ["M9",  181.080,   225.000],
  ["M9",  181.080,   227.500],
  ["M9",  181.080,   230.000],
  ["M9",  181.080,   232.500],
  ["M9",  181.080,   267.500],
  ["M9",  181.080,   270.000],
  ["M9",  181.080,   272.500],
  ["M9",  181.080,   275.000],
  ["M9",  181.080,   277.500],
  ["M9",  181.080,   280.000],
  ["M9",  181.080,   282.500],
  ["M9",  181.080,   317.500],
  ["M9",  181.080,   320.000],
  ["M9",  181.080,   322.500],
  ["M9",  181.080,   325.000],
  ["M9",  181.080,   327.500],
  ["M9",  181.080,   330.000],
  ["M9",  181.080,   332.500],
  ["M9",  181.080,   367.500],
  ["M9",  181.080,   370.000],
  ["M9",  181.080,   372.500],
  ["M9",  181.080,   375.000],
  ["M9",  181.080,   377.500],
  ["M9",  181.080,   380.000],
  ["M9",  181.080,   382.500],
  ["M9",  181.080,   417.500],
  ["M9",  181.080,   420.000],
  ["M9",  181.080,   422.500],
  ["M9",  181.080,   425.000],
  ["M9",  181.080,   427.500],
  ["M9",  181.080,   430.000],
  ["M9",  181.080,   432.500],
  ["M9",  181.080,   467.500],
  ["M9",  181.080,   470.000],
  ["M9",  181.080,   472.500],
  ["M9",  181.080,   475.000],
  ["M9",  231.080,    17.500],
  ["M9",  231.080,    20.000],
  ["M9",  231.080,    22.500],
  ["M9",  231.080,    25.000],
  ["M9",  231.080,    27.500],
  ["M9",  231.080,    30.000],
  ["M9",  231.080,    32.500],
  ["M9",  231.080,    67.500],
  ["M9",  231.080,    70.000],
  ["M9",  231.080,    72.500],
  ["M9",  231.080,    75.000],
  ["M9",  231.080,    77.500],
  ["M9",  231.080,    80.000],
  ["M9",  231.080,    82.500],
  ["M9",  231.080,   117.500],
  ["M9",  231.080,   120.000],
  ["M9",  231.080,   122.500],
  ["M9",  231.080,   125.000],
  ["M9",  231.080,   127.500],
  ["M9",  231.080,   130.000],
  ["M9",  231.080,   132.500],
  ["M9",  231.080,   167.500],
  ["M9",  231.080,   170.000],
  ["M9",  231.080,   172.500],
  ["M9",  231.080,   175.000],
  ["M9",  231.080,   177.500],
  ["M9",  231.080,   180.000],
  ["M9",  231.080,   182.500],
  ["M9",  231.080,   217.500],
  ["M9",  231.080,   220.000],
  ["M9",  231.080,   222.500],
  ["M9",  231.080,   225.000],
  ["M9",  231.080,   227.500],
  ["M9",  231.080,   230.000],
  ["M9",  231.080,   232.500],
  ["M9",  231.080,   267.500],
  ["M9",  231.080,   270.000],
  ["M9",  231.080,   272.500],
  ["M9",  231.080,   275.000],
  ["M9",  231.080,   277.500],
  ["M9",  231.080,   280.000],
  ["M9",  231.080,   282.500],
  ["M9",  231.080,   317.500],
  ["M9",  231.080,   320.000],
  ["M9",  231.080,   322.500],
  ["M9",  231.080,   325.000],
  ["M9",  231.080,   327.500],
  ["M9",  231.080,   330.000],
  ["M9",  231.080,   332.500],
  ["M9",  231.080,   367.500],
  ["M9",  231.080,   370.000],
  ["M9",  231.080,   372.500],
  ["M9",  231.080,   375.000],
  ["M9",  231.080,   377.500],
  ["M9",  231.080,   380.000],
  ["M9",  231.080,   382.500],
  ["M9",  231.080,   417.500],
  ["M9",  231.080,   420.000],
  ["M9",  231.080,   422.500],
  ["M9",  231.080,   425.000],
  ["M9",  231.080,   427.500],
  ["M9",  231.080,   430.000],
  ["M9",  231.080,   432.500],
  ["M9",  231.080,   467.500],
  ["M9",  231.080,   470.000],
  ["M9",  231.080,   472.500],
  ["M9",  231.080,   475.000],
  ["M9",  281.080,    17.500],
  ["M9",  281.080,    20.000],
  ["M9",  281.080,    22.500],
  ["M9",  281.080,    25.000],
  ["M9",  281.080,    27.500],
  ["M9",  281.080,    30.000],
  ["M9",  281.080,    32.500],
  ["M9",  281.080,    67.500],
  ["M9",  281.080,    70.000],
  ["M9",  281.080,    72.500],
  ["M9",  281.080,    75.000],
  ["M9",  281.080,    77.500],
  ["M9",  281.080,    80.000],
  ["M9",  281.080,    82.500],
  ["M9",  281.080,   117.500],
  ["M9",  281.080,   120.000],
  ["M9",  281.080,   122.500],
  ["M9",  281.080,   125.000],
  ["M9",  281.080,   127.500],
  ["M9",  281.080,   130.000],
  ["M9",  281.080,   132.500],
  ["M9",  281.080,   167.500],
  ["M9",  281.080,   170.000],
  ["M9",  281.080,   172.500],
  ["M9",  281.080,   175.000],
  ["M9",  281.080,   177.500],
  ["M9",  281.080,   180.000],
  ["M9",  281.080,   182.500],
  ["M9",  281.080,   217.500],
  ["M9",  281.080,   220.000],
  ["M9",  281.080,   222.500],
  ["M9",  281.080,   225.000],
  ["M9",  281.080,   227.500],
  ["M9",  281.080,   230.000],
  ["M9",  281.080,   232.500],
  ["M9",  331.080,    17.500],
  ["M9",  331.080,    20.000],
  ["M9",  331.080,    22.500],
  ["M9",  331.080,    25.000],
  ["M9",  331.080,    27.500],
  ["M9",  331.080,    30.000],
  ["M9",  331.080,    32.500],
  ["M9",  331.080,    67.500],
  ["M9",  331.080,    70.000],
  ["M9",  331.080,    72.500],
  ["M9",  331.080,    75.000],
  ["M9",  331.080,    77.500],
  ["M9",  331.080,    80.000],
  ["M9",  331.080,    82.500],
  ["M9",  331.080,   117.500],
  ["M9",  331.080,   120.000],
  ["M9",  331.080,   122.500],
  ["M9",  331.080,   125.000],
  ["M9",  331.080,   127.500],
  ["M9",  331.080,   130.000],
  ["M9",  331.080,   132.500],
  ["M9",  331.080,   167.500],
  ["M9",  331.080,   170.000],
  ["M9",  331.080,   172.500],
  ["M9",  331.080,   175.000],
  ["M9",  331.080,   177.500],
  ["M9",  331.080,   180.000],
  ["M9",  331.080,   182.500],
  ["M9",  331.080,   217.500],
  ["M9",  331.080,   220.000],
  ["M9",  331.080,   222.500],
  ["M9",  331.080,   225.000],
  ["M9",  331.080,   227.500],
  ["M9",  331.080,   230.000],
  ["M9",  331.080,   232.500],
]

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

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "ctl_rst_n"]
to     = ["u_core_regs.reset_pins_meta"]
modes  = ["func"]
reason = "both reset pins are sampled as data on clk, so that LINK_DISABLE is cleared only on an edge at which both are asserted"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan"
