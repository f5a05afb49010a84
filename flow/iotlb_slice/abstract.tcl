# ============================================================================
# abstract.tcl : slice LEF for the top
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/abstract.tcl
load_stage 2_pdn

write_block_lef [file join $flow_build $flow_block.lef] $layer_max [list $pin_layer $supply_layer]
