# ============================================================================
# hold_groups.tcl : hold buffers of the top by path group
# ============================================================================

# Runs in the top's stage settings (make hold-groups), on the database and
# parasitics that HOLD_DB and HOLD_SPEF_DIR or HOLD_ESTIMATE name.
set check_name   hold_groups
set check_prefix HOLD
source [file join [file dirname [info script]] top_database.tcl]

# ============================================================================
# Strip
# ============================================================================
# The strip as the route stage finds it: from the east edge of slice 2 to the
# notch's west edge, from the bottom of slice 2 to the top of slice 3.
source $::env(FLOW_SCRIPTS)/strip_box.tcl

# ============================================================================
# Cells and area
# ============================================================================
set placed_cells 0
set cell_area    0.0
set tap_area     0.0
set unplaced     0
set hold_cells   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  if {[string match hold* [$inst getName]]} {
    lappend hold_cells $inst
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr placed_cells
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $hold_cells] == 0} {
  error "hold_groups: no hold buffers in $database"
}
if {$unplaced > 0} {
  error "hold_groups: $unplaced cells of $database are not placed"
}

# ============================================================================
# Padded pins
# ============================================================================
# Each hold buffer is followed through the hold buffers behind it to the
# pins that its chain pads. Some drive the same bit of several entries.
proc padded_pins {inst} {
  set pins {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[string match hold* [[$load getInst] getName]]} {
        lappend pins {*}[padded_pins [$load getInst]]
      } else {
        lappend pins [sta::db_to_sta_pin $load]
      }
    }
    foreach port [$net getBTerms] {
      lappend pins [get_ports [exact [$port getName]]]
    }
  }
  return $pins
}

set buffer_pins [dict create]
set pin_objects [dict create]
foreach inst $hold_cells {
  set names {}
  foreach pin [padded_pins $inst] {
    dict set pin_objects [get_full_name $pin] $pin
    lappend names [get_full_name $pin]
  }
  if {[llength $names] == 0} {
    error "hold_groups: hold buffer [$inst getName] pads no pin"
  }
  dict set buffer_pins [$inst getName] [lsort -unique $names]
}

# ============================================================================
# Worst hold path through each padded pin
# ============================================================================
# Register clock gate: the first clock gate upstream of the clock pin
# through buffers and inverters, or ungated where the clock port comes first
set gate_of [dict create]
proc clock_gate {inst} {
  global gate_of
  if {[dict exists $gate_of [$inst getName]]} {
    return [dict get $gate_of [$inst getName]]
  }
  set clock_pin ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock_pin $iterm
    }
  }
  if {$clock_pin eq "" || [$clock_pin getNet] eq "NULL"} {
    error "hold_groups: register [$inst getName] has no clock net"
  }
  set net [$clock_pin getNet]
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      set gate ungated
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "hold_groups: clock net [$net getName] of [$inst getName] has no driver"
    }
    set flags [flags_of [[$driver getMaster] getName]]
    if {[dict get $flags gate]} {
      set gate [$driver getName]
      break
    }
    if {![dict get $flags buffer] && ![dict get $flags inverter]} {
      error "hold_groups: clock of [$inst getName] passes [$driver getName], no buffer, inverter or gate"
    }
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      error "hold_groups: clock buffer [$driver getName] has no input net"
    }
  }
  dict set gate_of [$inst getName] $gate
  return $gate
}

# Top register: a sequential cell of the kit that is no clock gate
proc register_of {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return ""
  }
  set flags [flags_of [$master getName]]
  if {![dict get $flags sequential] || [dict get $flags gate]} {
    return ""
  }
  return $inst
}

proc master_of {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

proc is_input_port {pin pattern} {
  expr {[$pin is_top_level_port] && [get_property $pin direction] eq "input"
        && [string match $pattern [get_full_name $pin]]}
}

set group_names {
  "scan hop into another gate branch"
  "scan hop, same branch or ungated"
  "link inputs to receive buffers"
  "fabric inputs to slice pins"
  "walker read data"
  "slice outputs to top registers"
  "walk cache macro inputs"
  "register port inputs"
  "other register paths"
}

set pin_path [dict create]
set gated_to_ungated 0
dict for {name pin} $pin_objects {
  set worst ""
  foreach path_end [find_timing_paths -through $pin -path_delay min -corner fast] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq "" || [$worst is_unconstrained]} {
    error "hold_groups: no constrained hold path through $name"
  }
  set start [get_property $worst startpoint]
  set end   [get_property $worst endpoint]
  set start_register [register_of $start]
  set end_register   [register_of $end]
  set start_gate ""
  set end_gate   ""

  if {$end_register ne "" && [get_property $end lib_pin_name] eq "SI" && $start_register ne ""} {
    set start_gate [clock_gate $start_register]
    set end_gate   [clock_gate $end_register]
    if {$start_gate ne "ungated" && $end_gate eq "ungated"} {
      incr gated_to_ungated
    }

    # A hop counts into another branch only when both flip-flops are gated
    if {$start_gate ne "ungated" && $end_gate ne "ungated" && $start_gate ne $end_gate} {
      set group "scan hop into another gate branch"
    } else {
      set group "scan hop, same branch or ungated"
    }
  } elseif {[is_input_port $start lnk*]} {
    set group "link inputs to receive buffers"
  } elseif {[is_input_port $start fab*] && [string match u_slice*/* [get_full_name $end]]} {
    set group "fabric inputs to slice pins"
  } elseif {[master_of $start] eq "fakeram_256x64"} {
    set group "walker read data"
  } elseif {[string match u_slice*/* [get_full_name $start]]} {
    set group "slice outputs to top registers"
  } elseif {[master_of $end] eq "fakeram_256x64"} {
    set group "walk cache macro inputs"
  } elseif {[is_input_port $start *] && ![is_input_port $start lnk*] && ![is_input_port $start fab*]} {
    set group "register port inputs"
  } elseif {$start_register ne ""} {
    set group "other register paths"
  } else {
    error "hold_groups: path through $name from [get_full_name $start] to [get_full_name $end] fits no group"
  }

  dict set pin_path $name [list $group [$worst slack] [get_full_name $end] \
    [expr {[$worst target_clk_delay] * 1e12}] [expr {abs([$worst check_crpr]) * 1e12}] \
    [get_full_name $start] $start_gate $end_gate]
}

# ============================================================================
# Groups
# ============================================================================
# A buffer that pads several pins counts with the worst of them; an end
# reached through several pins keeps its worst path.
foreach group $group_names {
  dict set buffers $group 0
  dict set strip_buffers $group 0
  dict set ends $group [dict create]
}
set split_buffers 0
dict for {buffer names} $buffer_pins {
  set worst ""
  set pin_groups {}
  foreach name $names {
    lassign [dict get $pin_path $name] group slack
    lappend pin_groups $group
    if {$worst eq "" || $slack < [lindex [dict get $pin_path $worst] 1]} {
      set worst $name
    }
  }
  if {[llength [lsort -unique $pin_groups]] > 1} {
    incr split_buffers
  }
  set group [lindex [dict get $pin_path $worst] 0]
  dict incr buffers $group
  set box [[$block findInst $buffer] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x > $strip_x1 && $x < $strip_x2 && $y > $strip_y1 && $y < $strip_y2} {
    dict incr strip_buffers $group
  }
}

set all_ends [dict create]
dict for {name path} $pin_path {
  lassign $path group slack end capture crpr
  if {[dict exists $all_ends $end] && [lindex [dict get $all_ends $end] 1] <= $slack} {
    continue
  }
  dict set all_ends $end $path
}
dict for {end path} $all_ends {
  lassign $path group slack end capture crpr
  dict set ends $group [dict merge [dict get $ends $group] [dict create $end [list $capture $crpr]]]
}

# ============================================================================
# Report
# ============================================================================
set rows {}
foreach group $group_names {
  set group_ends [dict get $ends $group]
  set count [dict size $group_ends]
  set capture 0.0
  set crpr 0.0
  dict for {end figures} $group_ends {
    set capture [expr {$capture + [lindex $figures 0]}]
    set crpr    [expr {$crpr + [lindex $figures 1]}]
  }
  if {$count > 0} {
    set capture [format %.1f [expr {$capture / $count}]]
    set crpr    [format %.1f [expr {$crpr / $count}]]
  } else {
    set capture -
    set crpr    -
  }
  lappend rows [list $group $count [dict get $buffers $group] [dict get $strip_buffers $group] $capture $crpr]
}
set rows [lsort -integer -decreasing -index 2 $rows]

set rule [format "%-34s  %6s  %7s  %8s  %12s  %9s" [string repeat = 34] ====== ======= ======== \
  [string repeat = 12] =========]
set handle [open $report w]
puts $handle "hold buffers by path group"
puts $handle "database    $database"
puts $handle "parasitics  $parasitics"
puts $handle "corner      fast, worst hold path through each padded pin"
puts $handle [format "strip       %.1f to %.1f um east, %.1f to %.1f um north" \
  [expr {$strip_x1 / double($dbu)}] [expr {$strip_x2 / double($dbu)}] \
  [expr {$strip_y1 / double($dbu)}] [expr {$strip_y2 / double($dbu)}]]
puts $handle ""
puts $handle $rule
puts $handle [format "%-34s  %6s  %7s  %8s  %12s  %9s" Group Ends Buffers "In strip" "Capture (ps)" "CRPR (ps)"]
puts $handle $rule
set total_ends 0
set total_buffers 0
set total_strip 0
foreach row $rows {
  lassign $row group count buffer_count strip_count capture crpr
  puts $handle [format "%-34s  %6d  %7d  %8d  %12s  %9s" $group $count $buffer_count $strip_count $capture $crpr]
  incr total_ends $count
  incr total_buffers $buffer_count
  incr total_strip $strip_count
}
puts $handle $rule
puts $handle [format "%-34s  %6d  %7d  %8d" total $total_ends $total_buffers $total_strip]
puts $handle $rule
puts $handle ""
puts $handle [format "%-44s %10d" "hold buffers"                             [llength $hold_cells]]
puts $handle [format "%-44s %10d" "padded pins"                              [dict size $pin_path]]
puts $handle [format "%-44s %10d" "buffers padding pins of several groups"   $split_buffers]
puts $handle [format "%-44s %10d" "scan hop pins, gated to ungated flip-flop" $gated_to_ungated]
puts $handle [format "%-44s %10d" "placed cells, no fillers, decaps or taps" $placed_cells]
puts $handle [format "%-44s %10.1f" "standard cell area (um2)"               $cell_area]
puts $handle [format "%-44s %10.1f" "standard cell area with taps (um2)"     [expr {$cell_area + $tap_area}]]
close $handle

# Every padded pin with its path, beside the table
set handle [open [file rootname $report].csv w]
puts $handle "pin,group,start,end,slack_ps,capture_ps,crpr_ps,start_gate,end_gate"
dict for {name path} $pin_path {
  lassign $path group slack end capture crpr start start_gate end_gate
  puts $handle [format {"%s","%s","%s","%s",%.1f,%.1f,%.1f,"%s","%s"} $name $group $start $end [expr {$slack * 1e12}] \
    $capture $crpr $start_gate $end_gate]
}
close $handle

if {$total_buffers != [llength $hold_cells]} {
  error "hold_groups: $total_buffers buffers in the groups against [llength $hold_cells] in the design"
}
puts "hold_groups: [llength $hold_cells] hold buffers in [llength $group_names] groups, wrote $report"
