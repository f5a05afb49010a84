# ============================================================================
# tree_report.tcl : levels, latency and shared paths of clk
# ============================================================================

# Runs in the top's stage settings (make tree-report), on the database and
# parasitics that TREE_DB and TREE_SPEF_DIR or TREE_ESTIMATE name.
set check_name   tree_report
set check_prefix TREE
source [file join [file dirname [info script]] top_database.tcl]

# ============================================================================
# Tree levels
# ============================================================================
# Each load of a clock net is a tree cell, passed, or a sink. Its level is
# the count of buffers, inverters and gates from the port.
set root [$block findBTerm clk]
if {$root eq "NULL" || [$root getNet] eq "NULL"} {
  error "tree_report: no clk port or net"
}
set tree_cells [dict create buffer 0 inverter 0 gate 0]
set sinks [dict create]
set level_of [dict create]
set front [list [list [$root getNet] 0]]
while {[llength $front] > 0} {
  set next {}
  foreach item $front {
    lassign $item net level
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set flags  [flags_of [$master getName]]
      if {[dict get $flags buffer] || [dict get $flags inverter] || [dict get $flags gate]} {
        if {[dict get $flags gate] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
          error "tree_report: clk reaches the enable of gate [$inst getName]"
        }
        foreach kind {buffer inverter gate} {
          if {[dict get $flags $kind]} {
            dict incr tree_cells $kind
            break
          }
        }
        dict set level_of [$inst getName] [expr {$level + 1}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$level + 1}]]
          }
        }
        continue
      }
      if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
        error "tree_report: clk reaches [$inst getName]/[[$iterm getMTerm] getName], no clock pin"
      }
      if {[$master getName] eq "iotlb_slice"} {
        set group "slice clock pins"
      } elseif {[$master getName] eq "fakeram_256x64"} {
        set group "walk cache macros"
      } elseif {![$master isBlock] && [dict get $flags sequential]} {
        set group "top registers"
      } else {
        error "tree_report: clk reaches [$inst getName] ([$master getName]), no register, slice or macro"
      }
      dict lappend sinks $group [list [sta::db_to_sta_pin $iterm] $level]
    }
  }
  set front $next
}

set sink_groups {"top registers" "slice clock pins" "walk cache macros"}
foreach group $sink_groups {
  if {![dict exists $sinks $group]} {
    error "tree_report: clk reaches no $group"
  }
}

# ============================================================================
# Latency at each corner
# ============================================================================
# A sink's arrival is that of the rising clk edge, early and late. Registers
# behind the control gate are on ctl_clk, which is that edge passed on, so
# they take its arrival.
proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  foreach clock {clk ctl_clk} {
    foreach line [split $text \n] {
      if {![regexp "^\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $line -> rise_early rise_late fall_early fall_late]} {
        continue
      }
      if {[string is double -strict $rise_early] && [string is double -strict $rise_late]} {
        return [list $rise_early $rise_late]
      }
      if {[string is double -strict $fall_early] && [string is double -strict $fall_late]} {
        return [list $fall_early $fall_late]
      }
    }
  }
  error "tree_report: no clk arrival read at [get_full_name $pin], $corner corner"
}

proc spread {values} {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]
}

set latency [dict create]
foreach corner $stage_corners {
  foreach group $sink_groups {
    set early {}
    set late  {}
    set mid   {}
    foreach sink [dict get $sinks $group] {
      lassign [arrival [lindex $sink 0] $corner] pin_early pin_late
      lappend early $pin_early
      lappend late  $pin_late
      lappend mid   [expr {($pin_early + $pin_late) / 2.0}]
    }
    dict set latency $corner $group [list [spread $mid] [spread $early] [spread $late]]
  }
}

# ============================================================================
# Shared clock path of a hold path
# ============================================================================
# The launch clock path runs from the port to the register before the
# startpoint, the capture path is the target's. Their last common cell is
# where the pessimism is taken back.
proc clock_drivers {pins} {
  lmap pin $pins {
    if {[$pin is_top_level_port] || ![$pin is_driver]} {
      continue
    }
    set pin
  }
}

proc shared_path {path_end} {
  set data_pins [lreverse [[$path_end path] pins]]
  set start [get_property $path_end startpoint]
  set index [lsearch -exact $data_pins $start]
  if {$index < 1} {
    error "tree_report: no launch clock path before [get_full_name $start]"
  }
  set launch_pin   [lindex $data_pins [expr {$index - 1}]]
  set capture_pins [lreverse [[$path_end target_clk_path] pins]]
  set common ""
  foreach launch [clock_drivers [lrange $data_pins 0 [expr {$index - 1}]]] \
      capture [clock_drivers $capture_pins] {
    if {$launch eq "" || $capture eq "" || [get_full_name $launch] ne [get_full_name $capture]} {
      break
    }
    set common $launch
  }
  list $common $launch_pin [lindex $capture_pins end]
}

proc hold_buffers_on {path_end} {
  set masters {}
  foreach pin [[$path_end path] pins] {
    if {![$pin is_top_level_port] && [$pin is_driver]} {
      set cell [get_cells -of_objects $pin]
      if {[string match hold* [get_full_name $cell]]} {
        lappend masters [get_property $cell ref_name]
      }
    }
  }
  return $masters
}

# The median of path ends by slack
proc median_end {path_ends} {
  set sorted [lsort -real -index 1 [lmap path_end $path_ends {list $path_end [$path_end slack]}]]
  lindex $sorted [expr {([llength $sorted] - 1) / 2}] 0
}

# Typical scan hop: a register's SI pin fed by another top register
set scan_pins {}
foreach sink [dict get $sinks "top registers"] {
  set cell [get_cells -of_objects [lindex $sink 0]]
  set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SI"]
  if {$pin ne ""} {
    lappend scan_pins $pin
  }
}
if {[llength $scan_pins] == 0} {
  error "tree_report: no scan flip-flops on clk"
}
set hops {}
foreach path_end [find_timing_paths -to $scan_pins -path_delay min -corner fast \
    -group_path_count [llength $scan_pins] -endpoint_path_count 1] {
  set start [get_property $path_end startpoint]
  if {![$start is_top_level_port] && ![string match u_slice* [get_full_name $start]]
      && ![$path_end is_unconstrained]} {
    lappend hops $path_end
  }
}
if {[llength $hops] == 0} {
  error "tree_report: no register to register path into a scan input"
}
set hop [median_end $hops]
lassign [shared_path $hop] common launch_pin capture_pin
if {$common eq ""} {
  error "tree_report: the scan hop shares no tree cell"
}
set common_cell [get_full_name [get_cells -of_objects $common]]
lassign [arrival $common fast] common_early common_late
lassign [arrival $launch_pin fast] launch_early launch_late
set hop_figures [dict create \
  start        [get_full_name [get_property $hop startpoint]] \
  end          [get_full_name [get_property $hop endpoint]] \
  common       $common_cell \
  level        [dict get $level_of $common_cell] \
  common_early $common_early \
  common_late  $common_late \
  launch       $launch_early \
  capture      [expr {[$hop target_clk_delay] * 1e12}] \
  crpr         [expr {abs([$hop check_crpr]) * 1e12}] \
  slack        [expr {[$hop slack] * 1e12}] \
  buffers      [hold_buffers_on $hop] \
  count        [llength $hops]]

# Typical link input: a lnk* input port to its receive register
set link_ports [get_ports -quiet lnk* -filter "direction == input"]
if {[llength $link_ports] == 0} {
  error "tree_report: no lnk* input ports"
}
set links {}
foreach path_end [find_timing_paths -from $link_ports -path_delay min -corner fast \
    -group_path_count 100000 -endpoint_path_count 1] {
  if {![$path_end is_unconstrained]} {
    lappend links $path_end
  }
}
if {[llength $links] == 0} {
  error "tree_report: no hold path from the lnk* ports"
}
set link [median_end $links]
set link_points [get_property $link points]
set mean_fast [lindex [dict get $latency fast "top registers"] 0 1]
set mean_fast_early [lindex [dict get $latency fast "top registers"] 1 1]
set link_figures [dict create \
  start     [get_full_name [get_property $link startpoint]] \
  end       [get_full_name [get_property $link endpoint]] \
  reference [get_property [lindex $link_points 0] arrival] \
  capture   [expr {[$link target_clk_delay] * 1e12}] \
  crpr      [expr {abs([$link check_crpr]) * 1e12}] \
  slack     [expr {[$link slack] * 1e12}] \
  buffers   [hold_buffers_on $link] \
  count     [llength $links]]

# ============================================================================
# Control clock gate
# ============================================================================
# ctl_clk is generated at the gate's output. With both corners loaded its
# arrival there must follow the same corner's clk arrival at the gate input.
# On the routed base it does (fast 166.5 in, 177.7 out; slow 265.5 in, 285.3
# out, early), so the corners do not mix here.
set gate_rows {}
foreach clock [all_clocks] {
  if {[get_full_name $clock] eq "clk"} {
    continue
  }
  foreach source [get_property $clock sources] {
    set gate [get_cells -of_objects $source]
    set input [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    foreach corner $stage_corners {
      lassign [arrival $input $corner] input_early input_late
      lassign [arrival $source $corner] output_early output_late
      set delay_early [expr {$output_early - $input_early}]
      set delay_late  [expr {$output_late - $input_late}]
      if {$delay_early <= 0 || $delay_late <= 0 || $delay_early > 100 || $delay_late > 100} {
        error "tree_report: [get_full_name $clock] at [get_full_name $source] does not follow clk at the $corner corner"
      }
      lappend gate_rows [list [get_full_name $clock] $corner $input_early $input_late $output_early $output_late]
    }
  }
}

# ============================================================================
# Report
# ============================================================================
proc rule {widths} {
  join [lmap width $widths {string repeat = $width}] "  "
}

set handle [open $report w]
puts $handle "clock tree of clk"
puts $handle "database    $database"
puts $handle "parasitics  $parasitics"
puts $handle ""

puts $handle "Levels are the buffers, inverters and gates from the clk port to a sink."
set widths {18 6 4 4}
puts $handle [rule $widths]
puts $handle [format "%-18s  %6s  %4s  %4s" Sinks Count Min Max]
puts $handle [rule $widths]
foreach group $sink_groups {
  set levels [lmap sink [dict get $sinks $group] {lindex $sink 1}]
  puts $handle [format "%-18s  %6d  %4d  %4d" $group [llength $levels] \
    [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels]]
}
puts $handle [rule $widths]
puts $handle [format "tree cells: %d buffers, %d inverters, %d gates" \
  [dict get $tree_cells buffer] [dict get $tree_cells inverter] [dict get $tree_cells gate]]
puts $handle ""

puts $handle "Latency is the rising edge's arrival in ps, the mean of early and late"
puts $handle "(derated) arrival at each pin; earliest and latest are the derated extremes."
puts $handle "Slice pins are at the top, without the slice's own tree."
set widths {6 18 6 7 7 7 6 8 7}
puts $handle [rule $widths]
puts $handle [format "%-6s  %-18s  %6s  %7s  %7s  %7s  %6s  %8s  %7s" Corner Sinks Count Min Mean Max Skew Earliest Latest]
puts $handle [rule $widths]
foreach corner $stage_corners {
  foreach group $sink_groups {
    lassign [dict get $latency $corner $group] mid early late
    puts $handle [format "%-6s  %-18s  %6d  %7.1f  %7.1f  %7.1f  %6.1f  %8.1f  %7.1f" $corner $group \
      [llength [dict get $sinks $group]] {*}$mid [lindex $early 0] [lindex $late 2]]
  }
}
puts $handle [rule $widths]
foreach row $gate_rows {
  lassign $row clock corner input_early input_late output_early output_late
  puts $handle [format "%s gate, %s: clk in %.1f:%.1f, %s out %.1f:%.1f (early:late)" \
    $clock $corner $input_early $input_late $clock $output_early $output_late]
}
puts $handle ""

puts $handle [format "Scan hop at the fast corner, the median by hold slack of %d register to SI paths:" \
  [dict get $hop_figures count]]
puts $handle "  from [dict get $hop_figures start]"
puts $handle "  to   [dict get $hop_figures end]"
puts $handle "  hold buffers on the path: [llength [dict get $hop_figures buffers]] [dict get $hop_figures buffers]"
set widths {52 12}
puts $handle [rule $widths]
puts $handle [format "%-52s  %12s" Point "Arrival (ps)"]
puts $handle [rule $widths]
puts $handle [format "%-52s  %12.1f" "[dict get $hop_figures common], level [dict get $hop_figures level], launch (early)" \
  [dict get $hop_figures common_early]]
puts $handle [format "%-52s  %12.1f" "[dict get $hop_figures common], level [dict get $hop_figures level], capture (late)" \
  [dict get $hop_figures common_late]]
puts $handle [format "%-52s  %12.1f" "launch clock pin (early)"  [dict get $hop_figures launch]]
puts $handle [format "%-52s  %12.1f" "capture clock pin (late)"  [dict get $hop_figures capture]]
puts $handle [format "%-52s  %12.1f" "clock reconvergence pessimism taken back" [dict get $hop_figures crpr]]
puts $handle [format "%-52s  %12.1f" "hold slack" [dict get $hop_figures slack]]
puts $handle [rule $widths]
puts $handle ""

puts $handle [format "Link input at the fast corner, the median by hold slack of %d lnk* port paths:" \
  [dict get $link_figures count]]
puts $handle "  from [dict get $link_figures start]"
puts $handle "  to   [dict get $link_figures end]"
puts $handle "  hold buffers on the path: [llength [dict get $link_figures buffers]] [dict get $link_figures buffers]"
puts $handle [rule $widths]
puts $handle [format "%-52s  %12s" Point "Arrival (ps)"]
puts $handle [rule $widths]
puts $handle [format "%-52s  %12.1f" "port reference, the launch edge at the port"    [dict get $link_figures reference]]
puts $handle [format "%-52s  %12.1f" "mean register arrival (early)"                  $mean_fast_early]
puts $handle [format "%-52s  %12.1f" "mean register arrival (early and late)"         $mean_fast]
puts $handle [format "%-52s  %12.1f" "capture clock pin (late)"                       [dict get $link_figures capture]]
puts $handle [format "%-52s  %12.1f" "capture less port reference"                    \
  [expr {[dict get $link_figures capture] - [dict get $link_figures reference]}]]
puts $handle [format "%-52s  %12.1f" "clock reconvergence pessimism taken back"       [dict get $link_figures crpr]]
puts $handle [format "%-52s  %12.1f" "hold slack" [dict get $link_figures slack]]
puts $handle [rule $widths]
close $handle
puts "tree_report: wrote $report"
