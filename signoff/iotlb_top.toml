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
