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
close $summary

report_design_area
puts [format "timing %s: worst setup %.1f ps, tns %.1f ps, %d failing ends, worst hold %.1f ps" \
  $stage_name $worst_setup $total_setup $setup_ends $worst_hold]
