# ============================================================================
# flat_timing.tcl : both levels timed flat, one mode and corner
# ============================================================================

# One corner a session: with several corners defined, parasitics read with
# -path did not reach the slices' nets.
set mode    $::env(MODE)
set corner  $::env(CHECK_CORNER)
set report  [file join $::env(CHECK_OUT) flat_${mode}_$corner.rpt]

# The first library sets the units that the constraints use.
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

# ============================================================================
# Netlists: the slice netlist stands in for the top's abstract
# ============================================================================
read_verilog $::env(CHECK_SLICE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design iotlb_top

set slices [get_cells u_slice*]
if {[llength $slices] != 4} {
  error "flat_timing: [llength $slices] slice instances, 4 expected"
}
foreach slice $slices {
  if {[get_property $slice ref_name] ne "iotlb_slice" || ![get_property $slice is_hierarchical]} {
    error "flat_timing: [get_full_name $slice] is not linked to the slice netlist"
  }
}

# ============================================================================
# Parasitics
# ============================================================================
# The joined file holds each boundary net whole, from the driver on one level
# to the loads on the other. Read apart, each level's file gave the driver
# only its own level's part of such a net, and boundary hold read up to 40 ps
# short. The split reading stays only to show that difference.
if {$::env(CHECK_PARASITIC_STYLE) eq "split"} {
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(CHECK_SLICE_SPEF)
  }
  read_spef $::env(CHECK_TOP_SPEF)
} else {
  read_spef $::env(CHECK_FLAT_SPEF)
}

# ============================================================================
# Constraints
# ============================================================================
# The slices are routed and their trees count from their clock pins. The
# top's own tree exists only from its clock-tree stage on, and until then
# the top's clocks stay ideal up to those pins. Once it is built, the port
# budgets count from the registers' mean arrival, as in the flow and at
# sign-off, so the constraints are read after the parasitics with the tree
# marked built; read before, every budget counted from an ideal edge and
# ports missed by the tree's whole latency.
if {$::env(CHECK_PROPAGATED) eq "1"} {
  set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
if {$::env(CHECK_PROPAGATED) eq "1"} {
  set_propagated_clock [all_clocks]
} else {
  set_propagated_clock [get_pins u_slice*/clk]
}

# ============================================================================
# Reports
# ============================================================================
set handle [open $report w]
puts $handle "flat timing, mode $mode, corner $corner, parasitics $::env(CHECK_PARASITICS) $::env(CHECK_PARASITIC_STYLE),\
  top clocks [expr {$::env(CHECK_PROPAGATED) eq "1" ? "propagated" : "ideal"}]"
puts $handle "\n=== parasitics $corner $mode"
close $handle
report_parasitic_annotation >> $report

foreach {check delay} {setup max hold min} {
  set handle [open $report a]
  puts $handle "\n=== $check $corner $mode"
  close $handle
  report_checks -path_delay $delay -group_path_count 1 -format full_clock_expanded -fields {cap slew} \
    -digits 1 >> $report
}
puts "flat_timing: wrote $report"

# Paths that cross a slice boundary, in either direction
set boundary [get_pins {u_slice*/fab_* u_slice*/xb_* u_slice*/walk_* u_slice*/fault_* u_slice*/cmd_*
  u_slice*/stat_* u_slice*/ev_*}]
foreach {check delay} {setup max hold min} {
  set handle [open $report a]
  puts $handle "\n=== boundary $check $corner $mode"
  close $handle
  report_checks -path_delay $delay -through $boundary -format full_clock_expanded -fields {cap slew} \
    -digits 1 >> $report
}

# ============================================================================
# Slack at each slice pin
# ============================================================================
# The slack of the leaf pin inside the slice on each pin's net, which the
# boundary correlation sets against the top's reading through the views.
# The clock insertion run, which reads this script too, needs no table.
proc leaf_slacks {pin} {
  set name [get_full_name $pin]
  set setup ""
  set hold ""
  foreach leaf [get_pins -of_objects [get_nets $name]] {
    if {[get_full_name $leaf] eq $name} {
      continue
    }
    set leaf_setup [get_property $leaf slack_max]
    set leaf_hold [get_property $leaf slack_min]
    if {$setup eq "" || $leaf_setup < $setup} { set setup $leaf_setup }
    if {$hold eq "" || $leaf_hold < $hold} { set hold $leaf_hold }
  }
  if {$setup eq ""} {
    error "flat_timing: no leaf pin inside the slice on $name"
  }
  return [list $setup $hold]
}

if {[info exists ::env(CHECK_BOUNDARY_CSV)]} {
  source [file join [file dirname [info script]] boundary_table.tcl]
  write_boundary_table $::env(CHECK_BOUNDARY_CSV) leaf_slacks
}
