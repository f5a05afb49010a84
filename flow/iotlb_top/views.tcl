# ============================================================================
# views.tcl : top Liberty view and parasitics of one corner
# ============================================================================

# One corner a session: with several loaded, the fast view takes the slow
# corner's clock-to-output. LIB_FILES and SLICE_LIB name this corner's views.
set corner [string toupper $::env(VIEW_CORNER)]
set name   [dict get {SS slow TT typ FF fast} $corner]

set stage_name    views_$name
set stage_input   $::env(RESULTS_DIR)/6_route.odb
set stage_timing  1
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# ============================================================================
# Parasitics
# ============================================================================
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).$corner.spef
write_spef $spef
read_spef $spef

# ============================================================================
# Timing view
# ============================================================================
report_checks -path_delay min_max -digits 1 > $::env(REPORTS_DIR)/views_$name.rpt
write_timing_model -library_name $::env(DESIGN_NAME)_$name \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$name.lib
