# ============================================================================
# flat_export.tcl : netlist and estimated parasitics of one level
# ============================================================================

set platform  $::env(PLATFORM_DIR)
set out_dir   $::env(CHECK_OUT)
set_thread_count $::env(CHECK_THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Physical-only cells have no timing view
foreach inst [$block getInsts] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
file mkdir $out_dir
write_verilog [file join $out_dir netlist.v]

# ============================================================================
# Estimated parasitics (placed stages only)
# ============================================================================
# The kit's layer RC gives one estimate, which stands for both corners.
if {$::env(CHECK_ESTIMATE) eq "1"} {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file [file join $out_dir estimated.spef]
}
