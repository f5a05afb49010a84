# ============================================================================
# boundary_view.tcl : slack at each slice pin through the views
# ============================================================================

# The top as its flow and sign-off time it, with the slice's timing view of
# one corner. Each pin's worst path is read for the check that the corner
# judges (setup at SS, hold at FF). CHECK_SHARD "i n" reads every n-th pin
# from the i-th, so that sessions can share the table.
set mode   $::env(MODE)
set corner $::env(CHECK_CORNER)
set delay  [dict get {slow max fast min} $corner]
lassign $::env(CHECK_SHARD) shard shards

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

source [file join [file dirname [info script]] boundary_paths.tcl]

# A view's input pin with no arc onward is only an endpoint, and every path
# through it ends there: the search to it is exact and takes a millisecond,
# against about a third of a second through it.
set table [open $::env(CHECK_BOUNDARY_CSV) w]
puts $table "pin,direction,slack"
set index 0
set read 0
foreach pin [boundary_pins] {
  if {$index % $shards != $shard} {
    incr index
    continue
  }
  incr index
  set direction [get_property $pin direction]
  if {$direction eq "input" && [llength [get_fanout -from $pin -flat -trace_arcs all]] == 1} {
    set slack [worst_path_slack $delay -to $pin]
  } else {
    set slack [worst_path_slack $delay -through $pin]
  }
  if {$slack eq ""} {
    set slack INF
  }
  puts $table "[get_full_name $pin],$direction,$slack"
  incr read
}
close $table
puts "boundary_view: mode $mode, corner $corner, shard $shard of $shards, $read pins"
