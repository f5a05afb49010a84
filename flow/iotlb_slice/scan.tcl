# ============================================================================
# scan.tcl : slice scan flop swap after the floorplan
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
load_stage 2_pdn

set block [ord::get_db_block]
set swapped [scan_swap $block $scan_enable_port scan_swap.rpt]
puts "scan: $swapped flops swapped"
global_connect

flow_hook scan
save_stage 3_scan
