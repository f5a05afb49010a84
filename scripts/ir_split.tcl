#!/usr/bin/env tclsh
# ============================================================================
# ir_split.tcl : static drop of both levels against the total
# ============================================================================

package require json

# The drops of the two levels add: the top's from the bumps to the slices'
# M6 pins, the slice's from those pins to its cells. Each level's own share
# is judged by its sign-off run; only the sum is judged here.
set total_limit_pct 3.0

if {[llength $argv] != 2} {
  puts "usage: ir_split.tcl TOP_REPORT SLICE_REPORT"
  exit 2
}

set failures 0
set sum 0.0
foreach level {top slice} report $argv {
  if {![file readable $report]} {
    puts "FAIL $level: no sign-off report $report"
    incr failures
    continue
  }
  set handle [open $report]
  if {[catch {json::json2dict [read $handle]} data]} {
    puts "FAIL $level: $report is not readable JSON"
    incr failures
    close $handle
    continue
  }
  close $handle
  if {![dict exists $data figures ir_drop_pct]} {
    puts "FAIL $level: no ir_drop_pct in $report (verdict [expr {[dict exists $data verdict] ? [dict get $data verdict] : "none"}])"
    incr failures
    continue
  }
  set drop [dict get $data figures ir_drop_pct]
  if {![string is double -strict $drop]} {
    puts "FAIL $level: ir_drop_pct '$drop' is not a number"
    incr failures
    continue
  }
  puts [format "     %-6s %6.3f %%  (%s)" $level $drop $report]
  set sum [expr {$sum + $drop}]
}

if {$failures == 0} {
  set ok [expr {$sum <= $total_limit_pct}]
  if {!$ok} { incr failures }
  puts [format "%s total  %6.3f %%  at most %.1f %%" [expr {$ok ? "PASS" : "FAIL"}] $sum $total_limit_pct]
}
puts "ir split: [expr {$failures == 0 ? "PASS" : "FAIL"}]"
exit [expr {$failures == 0 ? 0 : 1}]
