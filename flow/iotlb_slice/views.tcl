# ============================================================================
# views.tcl : slice Liberty view of one corner
# ============================================================================

# One corner a session: with several loaded, the fast view takes the slow
# corner's clock-to-output and hides hold misses at the top.
set corner [dict get {views_slow SS views_typ TT views_fast FF} $::env(FLOW_STAGE)]
set ::env(FLOW_CORNER) $corner
set ::env(FLOW_SDC) $::env(FLOW_VIEWS_SDC)

source $::env(FLOW_DIR)/common/setup.tcl
load_stage $::env(FLOW_VIEWS_FROM)

estimate_parasitics -placement
set name [dict get {SS slow TT typ FF fast} $corner]
write_timing_model -library_name ${flow_block}_$name \
  [file join $flow_build ${flow_block}_$name.lib]
