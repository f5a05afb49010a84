# ============================================================================
# timing.tcl : setup, hold and limits of a stage
# ============================================================================

set timing_report $::env(REPORTS_DIR)/${stage_name}_timing.rpt

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -digits 1 > $timing_report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

set worst_setup [sta::worst_slack -max]
set total_setup [sta::total_negative_slack -max]
set setup_ends  [sta::endpoint_violation_count max]
set worst_hold  [sta::worst_slack -min]

set summary [open $::env(REPORTS_DIR)/${stage_name}_summary.rpt w]
puts $summary [format "%-30s %10.1f" "worst setup slack (ps)"    $worst_setup]
puts $summary [format "%-30s %10.1f" "total negative slack (ps)" $total_setup]
puts $summary [format "%-30s %10d"   "failing setup endpoints"   $setup_ends]
puts $summary [format "%-30s %10.1f" "worst hold slack (ps)"     $worst_hold]

# Each corner apart, where several are loaded
proc worst_at {corner delay} {
  set worst ""
  foreach path_end [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1] {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "timing: no $delay path at the $corner corner"
  }
  return $worst
}

if {[info exists stage_corners]} {
  foreach corner $stage_corners {
    puts $summary [format "%-30s %10.1f" "worst setup slack, $corner" [worst_at $corner max]]
    puts $summary [format "%-30s %10.1f" "worst hold slack, $corner"  [worst_at $corner min]]
    report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 >> $timing_report
  }
}

# Worst setup slack through each port group and slice pin group
proc worst_through {objects} {
  if {[llength $objects] == 0} {
    error "timing: no port or pin in a group of the interface table"
  }
  set worst ""
  foreach path_end [find_timing_paths -through $objects -path_delay max -group_path_count 1] {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return "no path"
  }
  format "%.1f" $worst
}

puts $summary ""
puts $summary [format "%-30s %10s" "setup slack through" "(ps)"]
foreach {group objects} [list \
  "fab* ports"                [get_ports fab*] \
  "lnk* ports"                [get_ports lnk*] \
  "ptw_* ports"               [get_ports ptw_*] \
  "csr_* ports"               [get_ports csr_*] \
  "slice xb_req_* pins"       [get_pins u_slice*/xb_req_*] \
  "slice xb_rsp_* pins"       [get_pins u_slice*/xb_rsp_*] \
  "slice walk_* pins"         [get_pins u_slice*/walk_*] \
  "slice fault_* pins"        [get_pins u_slice*/fault_*] \
  "slice cmd_* pins"          [get_pins u_slice*/cmd_*] \
  "slice stat_*, ev_* pins"   [get_pins {u_slice*/stat_* u_slice*/ev_*}]] {
  puts $summary [format "%-30s %10s" $group [worst_through $objects]]
}
close $summary

report_design_area
puts [format "timing %s: worst setup %.1f ps, tns %.1f ps, %d failing ends, worst hold %.1f ps" \
  $stage_name $worst_setup $total_setup $setup_ends $worst_hold]
