# ============================================================================
# gpl.tcl : slice global placement with scan chains stitched
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
load_stage 3_scan

set block [ord::get_db_block]

# ============================================================================
# First placement and chains
# ============================================================================
# Chains are cut by location, so a wire-length placement comes first.
global_placement -density $place_density
scan_stitch $block $scan_chains $scan_chain_limit $scan_no_end scan_chains.rpt
set buffers [scan_enable_tree $block $scan_enable_port $scan_enable_fanout $scan_enable_buffer]
puts "scan: $buffers buffers in the scan enable tree"

# Every port meets a buffer of its own before any logic
buffer_ports -inputs -outputs

# ============================================================================
# Timing-driven placement
# ============================================================================
global_placement -timing_driven -density $place_density -skip_initial_place

# Wide nets buffered, then cells legalized so that the check sees rows
estimate_parasitics -placement
repair_design
detailed_placement
global_connect

flow_hook gpl
save_stage 4_gpl 1
