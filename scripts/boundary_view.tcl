# ============================================================================
# boundary_view.tcl : slack at each slice pin through the views
# ============================================================================

# The top as its flow and sign-off time it, with the slice's timing view of
# one corner, so that each pin's slack can be set against flat timing.
set mode   $::env(MODE)
set corner $::env(CHECK_CORNER)

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_liberty $::env(CHECK_SLICE_VIEW)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design iotlb_top
read_spef $::env(CHECK_TOP_SPEF)

# Port budgets count from the registers' mean arrival, as in flat timing
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

proc pin_slacks {pin} {
  return [list [get_property $pin slack_max] [get_property $pin slack_min]]
}

source [file join [file dirname [info script]] boundary_table.tcl]
write_boundary_table $::env(CHECK_BOUNDARY_CSV) pin_slacks
puts "boundary_view: mode $mode, corner $corner"
