# ============================================================================
# views.tcl : top Liberty view and parasitics of one corner
# ============================================================================

# One corner a session: with several loaded, the fast view takes the slow
# corner's clock-to-output. LIB_FILES and SLICE_LIB name this corner's views,
# and MODE the constraints' mode.
set corner [string toupper $::env(VIEW_CORNER)]
set name   [dict get {SS slow TT typ FF fast} $corner]
set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set design $::env(DESIGN_NAME)

set stage_name    views_${mode}_$name
set stage_input   $::env(VIEW_DB)
set stage_timing  1
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# ============================================================================
# Parasitics
# ============================================================================
# The func session extracts them. The shift session reads that file, so that
# both modes' views rest on the same wires.
set spef $::env(RESULTS_DIR)/$design.$corner.spef
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# ============================================================================
# Timing view
# ============================================================================
set library [expr {$mode eq "func" ? "${design}_$name" : "${design}_${mode}_$name"}]
report_checks -path_delay min_max -digits 1 > $::env(REPORTS_DIR)/views_${mode}_$name.rpt
write_timing_model -library_name $library $::env(RESULTS_DIR)/$library.lib
