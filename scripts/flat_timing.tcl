# ============================================================================
# flat_timing.tcl : both levels timed flat, one mode and corner
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]
set report [file join $::env(CHECK_OUT) flat_${mode}_$corner.rpt]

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
