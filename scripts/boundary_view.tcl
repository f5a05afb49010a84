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

set table [open $::env(CHECK_BOUNDARY_CSV) w]
puts $table "pin,direction,setup,hold"
foreach pin [get_pins u_slice*/*] {
  set name [get_full_name $pin]
  if {[string match */clk $name]} {
    continue
  }
  puts $table "$name,[get_property $pin direction],[get_property $pin slack_max],[get_property $pin slack_min]"
}
close $table
puts "boundary_view: wrote $::env(CHECK_BOUNDARY_CSV), mode $mode, corner $corner"
