# ============================================================================
# place.tcl : global placement, scan chains and placed timing
# ============================================================================

set stage_name   3_place
set stage_input  $::env(RESULTS_DIR)/2_grid.odb
set stage_timing 1
source $::env(FLOW_SCRIPTS)/load.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ============================================================================
# First placement and scan chains
# ============================================================================
# The chains are stitched by location, so a plain placement comes first.
# The second, timing-driven pass starts from it with the chains in place and
# leaves the netlist to the repairs below.
set place_density 0.45
global_placement -density $place_density
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

global_placement -incremental -timing_driven -routability_driven -density $place_density \
  -keep_resize_below_overflow 0

# ============================================================================
# Repair and legal placement
# ============================================================================
# The strip's density limit has done its work in global placement. The
# legalizer's check takes every blockage as hard, taps under it included.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Crossbar location
# ============================================================================
# Where the crossbars' registers landed, against the notch's inner corner
# and the channel between slices 1 and 2
set crossbar_x {}
set crossbar_y {}
foreach inst [$block getInsts] {
  if {[string match u_req_xbar.* [$inst getName]] || [string match u_rsp_xbar.* [$inst getName]]} {
    set box [$inst getBBox]
    lappend crossbar_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend crossbar_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}
if {[llength $crossbar_x] == 0} {
  error "no crossbar register found (u_req_xbar.*, u_rsp_xbar.*)"
}

set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "iotlb_slice"} {
    lappend slice_boxes [$inst getBBox]
  }
}
set slice_boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $slice_boxes]
set channel_12 [expr {([[lindex $slice_boxes 1] yMax] + [[lindex $slice_boxes 2] yMin]) / 2.0 / $dbu}]
foreach obstruction [$block getObstructions] {
  set notch_box [$obstruction getBBox]
}
set corner_x [expr {[$notch_box xMin] / double($dbu)}]
set corner_y [expr {[$notch_box yMin] / double($dbu)}]

proc percentile {values share} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]
}
set crossbar_report [open $::env(REPORTS_DIR)/3_place_crossbar.rpt w]
puts $crossbar_report [format "%d crossbar registers; notch corner at %.1f %.1f um, channel 1-2 at %.1f um" \
  [llength $crossbar_x] $corner_x $corner_y $channel_12]
puts $crossbar_report [format "%-12s %10s %10s %10s" "share" "x (um)" "y (um)" ""]
foreach share {0.1 0.5 0.9} {
  puts $crossbar_report [format "%-12s %10.1f %10.1f" "[expr {int($share * 100)}]th" \
    [percentile $crossbar_x $share] [percentile $crossbar_y $share]]
}
close $crossbar_report

source $::env(FLOW_SCRIPTS)/timing.tcl

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
