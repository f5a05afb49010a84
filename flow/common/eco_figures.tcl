# ============================================================================
# eco_figures.tcl : ECO timing, antenna rounds and change figures
# ============================================================================

# Masters and places of the base cells, before the patch
proc eco_snapshot {name} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set ::eco_snapshot_$name $cells
}

# Worst setup and hold slack of each loaded corner, in ps
proc eco_timing {name} {
  foreach corner [lmap c [sta::corners] {$c name}] {
    foreach delay {max min} {
      set worst ""
      foreach path_end [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1] {
        set slack [expr {[$path_end slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        error "eco: no $delay path at the $corner corner"
      }
      dict set ::eco_slack $name $corner $delay $worst
    }
  }
}

proc eco_drc_count {path} {
  if {![file exists $path]} {
    error "eco: no router violation report at $path"
  }
  set count 0
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[string match "*violation type*" $line]} {
      incr count
    }
  }
  close $channel
  return $count
}

# Rerouted long nets can break antenna rules again: repair and route again
# until the check is clean, three rounds at most.
proc eco_antenna_rounds {bottom top} {
  set ::eco_antenna_repairs 0
  for {set round 1} {$round <= 3} {incr round} {
    set count [check_antennas]
    puts "eco: antenna check round $round: $count nets"
    set ::eco_antenna_nets $count
    if {$count == 0} {
      return
    }
    repair_antennas
    incr ::eco_antenna_repairs
    detailed_route -output_drc [report_file eco_route_drc.rpt] \
      -bottom_routing_layer $bottom -top_routing_layer $top
  }
  set ::eco_antenna_nets [check_antennas]
}

# Paths that start at the new flip-flops or pass the new gates
proc eco_path_report {path} {
  set channel [open $path w]
  close $channel
  foreach inst $::eco_flop_insts {
    set name [$inst getName]
    foreach delay {max min} {
      report_checks -from [get_cells $name] -path_delay $delay -group_path_count 3 \
        -fields {slew cap fanout} -digits 1 >> $path
    }
  }
  set pins {}
  foreach inst $::eco_created {
    # Repair may have taken some new cells out again
    if {[catch {eco_output_iterm $inst} iterm]} {
      continue
    }
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $pins] > 0} {
    report_checks -through $pins -path_delay max -group_path_count 5 -digits 1 >> $path
    report_checks -through $pins -path_delay min -group_path_count 5 -digits 1 >> $path
    set ::eco_new_setup [expr {[sta::time_sta_ui [lindex [lmap p [find_timing_paths -through $pins -path_delay max] {$p slack}] 0]]}]
    set ::eco_new_hold  [expr {[sta::time_sta_ui [lindex [lmap p [find_timing_paths -through $pins -path_delay min] {$p slack}] 0]]}]
  }
}

proc eco_figures {path swept moved rerouted} {
  set base $::eco_snapshot_base
  set added 0
  set removed 0
  set resized 0
  set placed_apart 0
  set moved_names {}
  set now [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} {
      continue
    }
    set name [$inst getName]
    dict set now $name 1
    if {![dict exists $base $name]} {
      incr added
      continue
    }
    lassign [dict get $base $name] old_master x y orient
    if {$old_master ne $master} {
      incr resized
    }
    lassign [$inst getLocation] new_x new_y
    if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient} {
      incr placed_apart
      lappend moved_names $name
    }
  }
  foreach name [dict keys $base] {
    if {![dict exists $now $name]} {
      incr removed
    }
  }
  set violations [eco_drc_count [report_file eco_route_drc.rpt]]

  set channel [open $path w]
  puts $channel [format "%-40s %10d" "cells added" $added]
  puts $channel [format "%-40s %10d" "  of them new flip-flops" [llength $::eco_flop_insts]]
  puts $channel [format "%-40s %10d" "  of them added by repair" $::eco_repair_cells]
  puts $channel [format "%-40s %10d" "cells removed" $removed]
  puts $channel [format "%-40s %10d" "  of them swept as dead" $swept]
  puts $channel [format "%-40s %10d" "cells resized" $resized]
  puts $channel [format "%-40s %10d" "cells moved (place differs from base)" $placed_apart]
  puts $channel [format "%-40s %10d" "cells moved by legalization" $moved]
  puts $channel [format "%-40s %10d" "nets rerouted" $rerouted]
  puts $channel [format "%-40s %10d" "load pins found swapped by the router" $::eco_swapped_pins]
  puts $channel [format "%-40s %10d" "load pins taken by name alone" [llength $::eco_unverified_pins]]
  puts $channel [format "%-40s %10d" "antenna repair rounds" $::eco_antenna_repairs]
  puts $channel [format "%-40s %10d" "nets with antenna violations" $::eco_antenna_nets]
  puts $channel [format "%-40s %10d" "router violations" $violations]
  foreach corner [dict keys [dict get $::eco_slack base]] {
    foreach delay {max min} {
      set label [expr {$delay eq "max" ? "setup" : "hold"}]
      puts $channel [format "%-40s %10.1f %10.1f" "worst $label slack $corner (ps), base and ECO" \
        [dict get $::eco_slack base $corner $delay] [dict get $::eco_slack eco $corner $delay]]
    }
  }
  if {[info exists ::eco_new_setup]} {
    puts $channel [format "%-40s %10.1f" "worst setup slack through new cells (ps)" $::eco_new_setup]
    puts $channel [format "%-40s %10.1f" "worst hold slack through new cells (ps)" $::eco_new_hold]
  }
  puts $channel ""
  puts $channel "Load pins taken by name alone, their base driver rebuilt by the router:"
  foreach name $::eco_unverified_pins {
    puts $channel "  $name"
  }
  puts $channel ""
  puts $channel "Cells whose place differs from the base:"
  foreach name $moved_names {
    puts $channel "  $name"
  }
  close $channel
  puts [read [set channel [open $path]]]
  close $channel
  if {$violations > 0} {
    error "eco: $violations router violations"
  }
}
