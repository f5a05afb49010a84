# ============================================================================
# cts.tcl : slice clock tree, then setup and hold repair
# ============================================================================

set ::env(FLOW_CORNERS) "SS FF"
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/report.tcl
load_stage 5_place

# ============================================================================
# Clock tree
# ============================================================================
# The tree is routed on M5 and above; its wires are estimated on M5 rather
# than by the platform's average clock wire.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers

# Port budgets count from the tree's mean arrival once it is built
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# ============================================================================
# Repair
# ============================================================================
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_placed cts
report_clock_skew >> [report_file cts.rpt]

flow_hook cts
save_stage 6_cts 1
