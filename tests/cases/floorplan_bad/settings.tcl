# ============================================================================
# settings.tcl : slice settings off the specification's targets
# ============================================================================
# Read after the slice's own settings. Each value below is one the flow would
# follow, and each must fail its settings item of check_floorplan.
set core_utilization    0.50
set tlb_channel         24.0
set macro_halo          0.0
set pin_layer           M5
set layer_max           M7
set scan_chain_limit    800
