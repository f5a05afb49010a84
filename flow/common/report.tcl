# ============================================================================
# report.tcl : placed timing, area and Vt share
# ============================================================================

proc report_placed {name} {
  set path [report_file $name.rpt]

  report_worst_slack -max > $path
  report_worst_slack -min >> $path
  report_tns >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
  report_design_area >> $path
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set file [open $path a]
  puts $file [vt_share]
  puts $file [format "setup slack %.1f ps against a target of %.1f ps: %s" $worst $::setup_slack_target \
    [expr {$worst >= $::setup_slack_target ? "met" : "missed"}]]
  close $file
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 >> $path
}

# Share of each threshold flavor in the standard cells
proc vt_share {} {
  set counts [dict create]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> tag
    dict incr counts $tag
    incr total
  }
  set lines {}
  foreach tag [lsort [dict keys $counts]] {
    lappend lines [format "cells %-4s %7d  %5.1f %%" $tag [dict get $counts $tag] [expr {100.0 * [dict get $counts $tag] / $total}]]
  }
  return [join $lines \n]
}
