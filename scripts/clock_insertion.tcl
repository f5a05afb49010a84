# ============================================================================
# clock_insertion.tcl : clock insertion delay to both levels' registers
# ============================================================================

# In the router's shell the script measures one mode and corner. In tclsh
# it reads the reports named as arguments and fails on a missing report,
# section or row, and on any line that it does not parse.
if {[info commands report_arrival] eq ""} {
  set failures 0
  set row {^(clk|ctl_clk)\s+(top|slice[0-3]|registers)\s+(\d+)(\s+-?[0-9.]+){4}$}
  foreach path $argv {
    if {![file readable $path]} {
      puts "FAIL $path: no report"
      incr failures
      continue
    }
    set handle [open $path]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    set found {}
    set phase ""
    set corner ""
    foreach line $lines {
      if {[regexp {^clock insertion, mode (\w+), corner (\w+), parasitics \w+$} $line -> mode corner]} {
        continue
      }
      if {[regexp {^(run: .*|clock\s+group\s+sinks.*|ctl_clk period .*|offset slice registers .*|)$} $line]} {
        continue
      }
      if {[regexp {^phase ctl_clk - clk at the top registers ([-+][0-9.]+) ps$} $line -> phase]} {
        continue
      }
      if {[regexp $row $line -> clock group]} {
        dict set found "$clock $group" $line
        continue
      }
      puts "FAIL $path: unparsed line '$line'"
      incr failures
    }
    if {$corner eq ""} {
      puts "FAIL $path: no header line"
      incr failures
    }
    foreach key {"clk top" "clk slice0" "clk slice1" "clk slice2" "clk slice3" "clk registers" "ctl_clk top"} {
      if {![dict exists $found $key]} {
        puts "FAIL $path: no row '$key'"
        incr failures
      }
    }
    if {$phase eq ""} {
      puts "FAIL $path: no control clock phase"
      incr failures
    }
    foreach key {"clk top" "clk slice0" "clk slice1" "clk slice2" "clk slice3" "clk registers" "ctl_clk top"} {
      if {[dict exists $found $key]} {
        puts "$corner [dict get $found $key]"
      }
    }
    if {$phase ne ""} {
      puts "$corner phase ctl_clk - clk $phase ps"
    }
  }
  if {[llength $argv] == 0} {
    puts "FAIL no reports named"
    incr failures
  }
  if {$failures > 0} {
    puts "CLOCK INSERTION FAIL: $failures items"
    exit 1
  }
  puts "CLOCK INSERTION PASS: [llength $argv] reports"
  exit 0
}

# Both levels are loaded and timed flat by the flat timing script, one mode
# and corner a session, which also leaves its own reports in CHECK_OUT.
source [file join [file dirname [info script]] flat_timing.tcl]

set report [file join $::env(CHECK_OUT) clock_${mode}_$corner.rpt]

# ============================================================================
# Arrival at each register clock pin
# ============================================================================
# The latency of a pin is the mean of its early and late arrival of a
# clock's rising edge, counted from that edge at the clk port. Clock gates
# are no sinks. A pin with no rising arrival that can be read fails the run.
set rises {}
foreach clock [all_clocks] {
  dict set rises [get_name $clock] [sta::time_sta_ui [lindex [$clock waveform] 0]]
}

proc sink_group {cell} {
  return [expr {[regexp {^u_slice(\d)/} [get_full_name $cell] -> index] ? "slice$index" : "top"}]
}

set latency {}
set unread {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set arrivals [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text]
  if {[llength $arrivals] == 0} {
    lappend unread [get_full_name $pin]
    continue
  }
  foreach {match clock early late} $arrivals {
    if {![dict exists $rises $clock]} {
      lappend unread "[get_full_name $pin] ($clock)"
      continue
    }
    dict lappend latency "$clock|[sink_group $cell]" [expr {($early + $late) / 2.0 - [dict get $rises $clock]}]
  }
}
if {[llength $unread] > 0} {
  error "clock_insertion: no arrival read at [llength $unread] clock pins, such as [lrange $unread 0 4]"
}

# ============================================================================
# Report
# ============================================================================
proc spread {values} {
  set sum [tcl::mathop::+ {*}$values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [llength $values] $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}

set handle [open $report w]
puts $handle "clock insertion, mode $mode, corner $corner, parasitics $::env(CHECK_PARASITICS)"
puts $handle "run: $::env(CHECK_RUN)"
puts $handle ""
puts $handle [format "%-8s %-14s %6s %9s %9s %9s %9s" clock group sinks min_ps mean_ps max_ps skew_ps]

set groups {top slice0 slice1 slice2 slice3}
set mean {}
foreach clock_name {clk ctl_clk} {
  set registers {}
  foreach group $groups {
    if {![dict exists $latency "$clock_name|$group"]} {
      continue
    }
    set values [dict get $latency "$clock_name|$group"]
    lassign [spread $values] count low average high skew
    puts $handle [format "%-8s %-14s %6d %9.1f %9.1f %9.1f %9.1f" $clock_name $group $count $low $average $high $skew]
    dict set mean $clock_name $group $average
    lappend registers {*}$values
  }
  if {[llength $registers] == 0} {
    close $handle
    error "clock_insertion: no register on $clock_name"
  }
  lassign [spread $registers] count low average high skew
  puts $handle [format "%-8s %-14s %6d %9.1f %9.1f %9.1f %9.1f" $clock_name registers $count $low $average $high $skew]
  dict set mean $clock_name registers $average
}

# Every level has its registers on clk, and ctl_clk reaches no slice.
foreach group {top slice0 slice1 slice2 slice3} {
  if {![dict exists $mean clk $group]} {
    close $handle
    error "clock_insertion: no clk register in $group"
  }
  if {$group ne "top" && [dict exists $mean ctl_clk $group]} {
    close $handle
    error "clock_insertion: ctl_clk reaches registers in $group"
  }
}
foreach key [dict keys $latency] {
  if {[lindex [split $key |] 0] ni {clk ctl_clk}} {
    close $handle
    error "clock_insertion: registers on an unknown clock, [lindex [split $key |] 0]"
  }
}

# ============================================================================
# Control clock phase
# ============================================================================
# ctl_clk rises on clk edges, so its phase against the core clock is the
# difference of the two mean latencies at the top's registers.
set ctl_clock [lindex [get_clocks ctl_clk] 0]
set ctl_rise [sta::time_sta_ui [lindex [$ctl_clock waveform] 0]]
set ctl_period [get_property $ctl_clock period]
set phase [expr {[dict get $mean ctl_clk top] - [dict get $mean clk top]}]
puts $handle ""
puts $handle [format "ctl_clk period %.1f ps, rising edge at %.1f ps of clk" $ctl_period $ctl_rise]
puts $handle [format "phase ctl_clk - clk at the top registers %+.1f ps" $phase]
puts $handle [format "offset slice registers - top registers on clk %+.1f ps" \
  [expr {([dict get $mean clk slice0] + [dict get $mean clk slice1] + [dict get $mean clk slice2] \
    + [dict get $mean clk slice3]) / 4.0 - [dict get $mean clk top]}]]
close $handle
puts "clock_insertion: wrote $report"
