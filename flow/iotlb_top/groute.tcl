# ============================================================================
# groute.tcl : global route, strip congestion and routed-estimate timing
# ============================================================================

set stage_name   4_groute
set stage_input  $::env(RESULTS_DIR)/3_place.odb
set stage_timing 1
source $::env(FLOW_SCRIPTS)/load.tcl

set_routing_layers -signal M2-M7 -clock $::env(TOP_CLOCK_LAYERS)
set_global_routing_layer_adjustment M2-M7 0.25

# Overflow is reported below, the strip's apart, so the router is let finish
# with it
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/4_groute_congestion.rpt

source $::env(FLOW_SCRIPTS)/strip.tcl

estimate_parasitics -global_routing
source $::env(FLOW_SCRIPTS)/timing.tcl

write_db $::env(RESULTS_DIR)/4_groute.odb
write_def $::env(RESULTS_DIR)/4_groute.def
