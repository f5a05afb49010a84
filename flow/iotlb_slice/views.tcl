# ============================================================================
# views.tcl : slice Liberty view of one corner
# ============================================================================

# One corner a session: with several loaded, the fast view takes the slow
# corner's clock-to-output and hides hold misses at the top.
set corner [dict get {views_slow SS views_typ TT views_fast FF} $::env(FLOW_STAGE)]
set ::env(FLOW_CORNER) $corner
set ::env(FLOW_SDC) $::env(FLOW_VIEWS_SDC)

source $::env(FLOW_DIR)/common/setup.tcl

# Behind the tree the port budgets count from its mean arrival
set tree_built [expr {[lsearch -exact $clocked_stages $::env(FLOW_VIEWS_FROM)] >= 0}]
if {$tree_built} {
  set ::clock_tree_built 1
}
load_stage $::env(FLOW_VIEWS_FROM)
if {$tree_built} {
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
}

if {$::env(FLOW_VIEWS_FROM) eq $routed_stage} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file join $flow_build ${routed_stage}_$corner.spef]
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}
# The library's name carries a mode other than func, as the top's views do,
# since the slice's func and shift views can time alike
set name [dict get {SS slow TT typ FF fast} $corner]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set library [expr {$mode eq "func" ? "${flow_block}_$name" : "${flow_block}_${mode}_$name"}]
write_timing_model -library_name $library [file join $flow_build ${flow_block}_$name.lib]
