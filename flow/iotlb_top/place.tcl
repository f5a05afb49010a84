# ============================================================================
# place.tcl : global placement, scan chains and placed timing
# ============================================================================

set stage_name   3_place
set stage_input  $::env(RESULTS_DIR)/2_grid.odb
set stage_timing 1
source $::env(FLOW_SCRIPTS)/load.tcl

set_routing_layers -signal M2-M7 -clock $::env(TOP_CLOCK_LAYERS)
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

# ============================================================================
# Port buffers
# ============================================================================
# Every port that switches gets a buffer of its own. Those of the fabric
# ports land in the rows of the west margin. The buffers are kept as they
# are, since hold repair would otherwise turn them into the weak hold cells
# and leave the slices' pins with slow edges.
buffer_ports -inputs -outputs
set_dont_touch [get_cells {input* output*}]

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Module locations
# ============================================================================
# Where each unit's registers landed (by their module's name), against the
# notch's inner corner and the channel between slices 1 and 2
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

proc percentile {values share} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]
}

set location_report [open $::env(REPORTS_DIR)/3_place_modules.rpt w]
puts $location_report [format "notch corner at %.1f %.1f um, channel between slices 1 and 2 at y %.1f um" \
  [expr {[$notch_box xMin] / double($dbu)}] [expr {[$notch_box yMin] / double($dbu)}] $channel_12]
puts $location_report [format "%-12s %8s   %-20s %-20s %-20s" "unit" "registers" \
  "x 10/50/90% (um)" "y 10/50/90% (um)" ""]
foreach {unit patterns} {
  crossbars   {u_req_xbar.* u_rsp_xbar.*}
  walker      {u_walker.*}
  registers   {u_core_regs.* u_csr_port.*}
  fault_queue {u_fault_queue.*}
} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        break
      }
    }
  }
  if {[llength $xs] == 0} {
    error "no register of $unit found ($patterns)"
  }
  puts $location_report [format "%-12s %8d   %6.1f %6.1f %6.1f   %6.1f %6.1f %6.1f" $unit [llength $xs] \
    [percentile $xs 0.1] [percentile $xs 0.5] [percentile $xs 0.9] \
    [percentile $ys 0.1] [percentile $ys 0.5] [percentile $ys 0.9]]
}
close $location_report

source $::env(FLOW_SCRIPTS)/timing.tcl

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
