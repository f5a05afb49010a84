#!/usr/bin/env tclsh
# ============================================================================
# flat_summary.tcl : worst setup and hold of the flat reports
# ============================================================================

# Every report (one mode and corner) must have its parasitics section and a
# section for setup and hold with a slack line; the least slack of the path
# groups counts. A missing section, an empty one or "No paths found" fails.
set failures 0
set rows {}
foreach report $argv {
  if {![file readable $report]} {
    puts "FAIL $report: no report"
    incr failures
    continue
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  if {![regexp {mode (\w+), corner (\w+), parasitics (\w+) (\w+), top clocks (\w+)} $text -> mode corner parasitics style clocks]} {
    puts "FAIL $report: no header line"
    incr failures
    continue
  }
  if {![regexp {=== parasitics[^\n]*\nFound (\d+) unannotated drivers\.\nFound (\d+) partially unannotated drivers} \
        $text -> unannotated partial]} {
    puts "FAIL $report: no parasitics section"
    incr failures
    continue
  }
  puts "note: $mode $corner: $unannotated drivers without parasitics, $partial with partial ones,\
    $parasitics top wires read $style, $clocks top clocks"

  # A driver that sees only part of its net times a short wire
  if {$partial > 0} {
    puts "FAIL $mode $corner: $partial drivers with partial parasitics"
    incr failures
  }
  foreach check {setup hold "boundary setup" "boundary hold"} {
    set title "=== $check $corner $mode"
    set start [string first $title $text]
    if {$start < 0} {
      puts "FAIL $check $corner $mode: section missing in $report"
      incr failures
      continue
    }
    set section [string range $text [expr {$start + [string length $title]}] end]
    set next [string first "\n===" $section]
    if {$next >= 0} { set section [string range $section 0 $next] }
    set slacks [regexp -all -inline {(-?[0-9]+\.?[0-9]*)\s+slack \((?:MET|VIOLATED)\)} $section]
    if {[llength $slacks] == 0} {
      puts "FAIL $check $corner $mode: no slack in its section"
      incr failures
      continue
    }
    set slack [tcl::mathfunc::min {*}[lmap {- value} $slacks {set value}]]
    # The boundary paths are a subset of all paths and are shown, not judged.
    set ok [expr {$slack >= 0.0 || [string match boundary* $check]}]
    if {!$ok} { incr failures }
    set verdict [expr {[string match boundary* $check] ? "    " : ($ok ? "PASS" : "FAIL")}]
    lappend rows [format "%s %-6s %-5s %-15s %10.1f ps  %s" $verdict $mode $corner $check \
      $slack $parasitics]
  }
}
foreach row $rows { puts $row }
if {[llength $argv] == 0} {
  puts "FAIL no report given"
  incr failures
}
puts "flat timing: [expr {$failures == 0 ? "PASS" : "FAIL"}]"
exit [expr {$failures == 0 ? 0 : 1}]
