# ============================================================================
# netlist.tcl : gate netlist of a stage's DEF, for equivalence
# ============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VTS) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {LVT L RVT R SLVT SL} $vt]_1x_220121a.lef
}
foreach master $::env(FLOW_MACROS) {
  read_lef $platform/lef/$master.lef
}
read_def $::env(NETLIST_DEF)

# Taps, decaps and fill have no function and no Liberty view
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $::env(NETLIST_OUT)
