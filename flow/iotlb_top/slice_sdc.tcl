# ============================================================================
# slice_sdc.tcl : slice constraints as the timer holds them
# ============================================================================

# The routed slice with its own constraints, so that the port budgets
# against the mean clock arrival are written as plain numbers.
source $::env(FLOW_DIR)/common/setup.tcl
set ::clock_tree_built 1
load_stage $routed_stage
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(SDC_OUT)
