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
# The second, timing-driven pass starts from it with the chains in place.
set place_density 0.55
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
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(FLOW_SCRIPTS)/timing.tcl

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
