# ============================================================================
# eco.tcl : slice functional ECO on the routed database
# ============================================================================

set ::env(FLOW_CORNERS) "SS FF"
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/eco_edit.tcl
source $::env(FLOW_DIR)/common/eco_figures.tcl
set ::clock_tree_built 1

# ============================================================================
# Base layout and its parasitics
# ============================================================================
read_db $::env(ECO_BASE_DB)
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner [file join $::env(ECO_BASE_BUILD) ${routed_stage}_$corner.spef]
}
eco_snapshot base
eco_timing base

# ============================================================================
# Patch
# ============================================================================
remove_fillers
global_route -start_incremental

source $::env(ECO_PATCH)
eco_apply eco_scan_master
set swept [eco_sweep]
eco_seed_places
eco_hook_flops [report_file eco_scan.rpt]
set moved [eco_legalize $::eco_created]

# Repair of the new paths, in ps: estimated wires read about 20 ps faster
# than the routed ones on the new paths
set repaired [eco_repair $hold_margin 20]
lappend ::eco_created {*}$repaired
incr moved [eco_legalize [concat $repaired $::eco_resized]]
check_placement

# ============================================================================
# Incremental route
# ============================================================================
set rerouted [eco_destroy_wires]
global_route -end_incremental -congestion_report_file [report_file eco_congestion.rpt]
detailed_route -output_drc [report_file eco_route_drc.rpt] \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
eco_antenna_rounds [lindex [split $signal_layers -] 0] [lindex [split $signal_layers -] 1]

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
# Save, routed timing and figures
# ============================================================================
save_stage $routed_stage 1
write_def [file join $flow_build final.def]

# Extraction drops the router's patches, so it comes after the save
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file join $flow_build $routed_stage.spef]
foreach corner {SS FF} {
  read_spef -corner $corner [file join $flow_build $routed_stage.spef]
}
report_placed eco
eco_timing eco
eco_trace_chains [report_file eco_scan.rpt] [eco_bus_bits scan_in] [eco_bus_bits scan_out]
eco_path_report [report_file eco_paths.rpt]
eco_figures [report_file eco_figures.rpt] $swept $moved $rerouted
