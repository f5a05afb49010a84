# ============================================================================
# eco.tcl : top functional ECO on the routed database
# ============================================================================

set stage_name    eco
set stage_input   $::env(ECO_BASE_DB)
set stage_timing  1
set stage_corners {slow fast}
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(ECO_SCRIPTS)/eco_edit.tcl
source $::env(ECO_SCRIPTS)/eco_figures.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock $::env(TOP_CLOCK_LAYERS)

proc report_file {name} {
  return [file join $::env(REPORTS_DIR) $name]
}

# ============================================================================
# Base parasitics
# ============================================================================
foreach corner $stage_corners {
  read_spef -corner $corner [file join $::env(ECO_BASE_BUILD) 6_route_$corner.spef]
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

# Repair of the new paths, in ps: the base route stage's hold margin
# (TOP_ROUTE_HOLD_MARGIN), and a setup margin for the wires that routing
# adds. The link fold's new gates drive the base's long wires to the queue
# entries, which the placement's estimate reads up to 30 ps faster than
# routing. The repair also goes on past a worst end on base logic that it
# holds (the tools' repair option, tools/router_options.tcl). At a setup
# margin of 20 ps the routed fold missed setup by 11 ps; at 40 ps it met
# with 18 ps to spare.
set repaired [eco_repair $::env(TOP_ROUTE_HOLD_MARGIN) 40]
lappend ::eco_created {*}$repaired
incr moved [eco_legalize [concat $repaired $::eco_resized]]
check_placement -verbose

# ============================================================================
# Incremental route
# ============================================================================
set rerouted [eco_destroy_wires]
global_route -end_incremental -allow_congestion -congestion_report_file [report_file eco_congestion.rpt]
detailed_route -output_drc [report_file eco_route_drc.rpt] -bottom_routing_layer M2 -top_routing_layer M7
eco_antenna_rounds M2 M7

# ============================================================================
# Routed repair round
# ============================================================================
# The repair above times estimated wires. The link fold's new gates drive
# the base's long wires to the queue entries, and on release 1.3's layout
# the routed fold missed setup in flat timing by 4.4 ps (slice 3
# xb_req_flit[33] into request queue 3), where this stage read -16.2 ps on
# its extracted wires and the views at sign-off +8.1 ps. The router's routed
# repair (tools/router_options.tcl) extracts the wires, repairs setup to
# TOP_ECO_ROUTED_SETUP in ps without touching the clock tree, routes each
# round again and takes back a round that loses; with the target met it
# changes nothing. The router's own extraction keeps its patches, as its
# guide's order of steps has it. The round pads hold only at ends that miss,
# with the slices' clock pins carrying the route stage's extra hold margin
# (slice_hold.tcl), so that the slices' pins keep what the base keeps.
source $::env(FLOW_SCRIPTS)/slice_hold.tcl
slice_hold_round $::env(TOP_ROUTE_SLICE_HOLD_EXTRA) $::env(TOP_ECO_ROUTED_SETUP) $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::eco_routed_after [sta::worst_slack -max]
puts [format "eco: routed setup %.1f ps after the routed repair (target %s ps)" \
  $::eco_routed_after $::env(TOP_ECO_ROUTED_SETUP)]

set fillers {}
foreach vt {L SL} {
  foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# ============================================================================
# Save, routed timing and figures
# ============================================================================
write_db $::env(RESULTS_DIR)/6_route.odb
write_def $::env(RESULTS_DIR)/6_route.def
write_def $::env(RESULTS_DIR)/final.def

# Extraction drops the router's patches, so it comes after the save
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner $stage_corners {
  write_spef $::env(RESULTS_DIR)/6_route_$corner.spef
}
foreach corner $stage_corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_route_$corner.spef
}
source $::env(FLOW_SCRIPTS)/timing.tcl
eco_timing eco
eco_trace_chains [report_file eco_scan.rpt] [eco_bus_bits scan_in] [eco_bus_bits scan_out]
eco_path_report [report_file eco_paths.rpt]
eco_figures [report_file eco_figures.rpt] $swept $moved $rerouted
