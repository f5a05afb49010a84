# ============================================================================
# place.tcl : slice repair, detailed placement and placed timing
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
load_stage 4_gpl

# ============================================================================
# Legal placement
# ============================================================================
estimate_parasitics -placement
repair_design
detailed_placement
global_connect

# ============================================================================
# Setup repair
# ============================================================================
# Hold is repaired after the clock tree, when skew is known.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement
global_connect

# ============================================================================
# Placed timing
# ============================================================================
estimate_parasitics -placement
report_placed place

flow_hook place
save_stage 5_place 1
