# ============================================================================
# eco_netlist.tcl : routed netlist of a database, for the patch
# ============================================================================

read_db $::env(ECO_DB)

# Taps, decaps and fill have no function
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $::env(NETLIST_OUT)
