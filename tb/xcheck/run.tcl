#!/usr/bin/env tclsh
# ============================================================================
# run.tcl : four-state run of the control-output check
# ============================================================================

# Usage: run.tcl "SIMULATOR COMMAND" [CASE_FILE] FILES...
# The simulator command comes from the make include, with its top and seed.
# A case file holds plusargs on one line. The check passes only when the
# simulator exits 0 and the bench's last verdict line is XCHECK PASS; the
# simulator's own messages after it are not read.
if {[llength $argv] < 2} {
  puts stderr "usage: run.tcl \"SIMULATOR COMMAND\" \[CASE_FILE\] FILES..."
  exit 2
}
set command [lindex $argv 0]
set files   [lrange $argv 1 end]

set plusargs {}
if {[string match *.args [lindex $files 0]]} {
  set case_file [lindex $files 0]
  set files     [lrange $files 1 end]
  set handle    [open $case_file]
  set plusargs  [string trim [read $handle]]
  close $handle
}

set status [catch {exec {*}$command {*}$files {*}$plusargs 2>@1} output]
puts $output

set last ""
foreach line [split $output "\n"] {
  if {[string match "XCHECK *" $line]} {
    set last [string trim $line]
  }
}
if {$status == 0 && $last eq "XCHECK PASS"} {
  puts "xcheck: pass"
  exit 0
}
puts "xcheck: fail"
exit 1
