# ============================================================================
# route.tcl : slice global and detailed routing
# ============================================================================

set ::env(FLOW_CORNERS) "SS FF"
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
set ::clock_tree_built 1
load_stage 6_cts
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# ============================================================================
# Global route and repair
# ============================================================================
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file [report_file congestion.rpt]

estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
global_route -congestion_report_file [report_file congestion.rpt]

# ============================================================================
# Detailed route and fill
# ============================================================================
detailed_route -output_drc [report_file route_drc.rpt] \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]

set fillers {}
foreach tag $vt_tags {
  foreach master $fill_masters {
    lappend fillers ${master}_$tag
  }
}
filler_placement $fillers
global_connect
check_placement

# ============================================================================
# Routed timing and save
# ============================================================================
save_stage 7_route 1
write_def [file join $flow_build final.def]

# Extraction drops the router's patches, so it comes after the save
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file join $flow_build 7_route.spef]
read_spef [file join $flow_build 7_route.spef]
report_placed route
flow_hook route
