# ============================================================================
# check_floorplan.tcl : slice floorplan and scan targets on a DEF
# ============================================================================

set failures 0

proc result {ok name detail} {
  if {$ok} {
    puts [format "PASS %-22s %s" $name $detail]
  } else {
    puts [format "FAIL %-22s %s" $name $detail]
    incr ::failures
  }
}

set block_name  $::env(FLOW_BLOCK)
set stage       $::env(CHECK_STAGE)
set platform    $::env(PLATFORM_DIR)
source [file join flow $block_name settings.tcl]

# ============================================================================
# Design
# ============================================================================
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VTS) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {LVT L RVT R SLVT SL} $vt]_1x_220121a.lef
}
foreach master $::env(FLOW_MACROS) {
  read_lef $platform/lef/$master.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc is_tap {master} {
  return [string match "CORE_WELLTAP" [$master getType]]
}

# ============================================================================
# Starting utilization (floorplan only)
# ============================================================================
# Standard-cell and macro area over core area, taps left out: taps are
# physical cells that the floorplan adds after sizing the core.
if {$stage eq "floorplan"} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_tap $master]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {$area / $core_area}]
  result [expr {abs($utilization - $core_utilization) <= $utilization_margin}] utilization \
    [format "%.2f %% of %.1f um2 (target %.1f +- %.1f)" [expr {100 * $utilization}] $core_area \
      [expr {100 * $core_utilization}] [expr {100 * $utilization_margin}]]
}

# ============================================================================
# Macros: count, orientation, columns and channel
# ============================================================================
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

set tlb [macros_of $tlb_master]
result [expr {[llength $tlb] == $tlb_count}] tlb_count "[llength $tlb] of $tlb_master"
set tlb_columns [dict create]
foreach inst $tlb {
  dict lappend tlb_columns [[$inst getBBox] xMin] $inst
}
set columns [lsort -integer [dict keys $tlb_columns]]
result [expr {[llength $columns] == 2}] tlb_columns "[llength $columns] columns"
if {[llength $columns] == 2} {
  lassign $columns left right
  set orients_ok 1
  foreach inst [dict get $tlb_columns $left] {
    if {[$inst getOrient] ne "MY"} { set orients_ok 0 }
  }
  foreach inst [dict get $tlb_columns $right] {
    if {[$inst getOrient] ne "R0"} { set orients_ok 0 }
  }
  result $orients_ok tlb_orientation "left column MY, right column R0"
  set left_edge  [[[lindex [dict get $tlb_columns $left] 0] getBBox] xMax]
  set channel [um [expr {$right - $left_edge}]]
  result [expr {abs($channel - $tlb_channel) <= 1.0}] tlb_channel [format "%.2f um (target %.1f +- 1)" $channel $tlb_channel]
}

set buffers [macros_of $buffer_master]
result [expr {[llength $buffers] == $buffer_count}] buffer_count "[llength $buffers] of $buffer_master"
set buffer_ok 1
set buffer_x {}
foreach inst $buffers {
  if {[$inst getOrient] ne "R0"} { set buffer_ok 0 }
  lappend buffer_x [[$inst getBBox] xMin]
}
set buffer_x [lsort -unique $buffer_x]
result [expr {$buffer_ok && [llength $buffer_x] == 1}] buffer_column "one column, R0, pins west"
if {[llength $buffer_x] == 1 && [llength $tlb] > 0} {
  set buffer_box [[lindex $buffers 0] getBBox]
  set east_strip [um [expr {[$core xMax] - [$buffer_box xMax]}]]
  set tlb_east 0
  foreach inst $tlb {
    set tlb_east [expr {max($tlb_east, [[$inst getBBox] xMax])}]
  }
  result [expr {[$buffer_box xMin] > $tlb_east && $east_strip >= $buffer_east_strip - 1.0}] buffer_east \
    [format "east of the TLB, %.2f um from the core's east edge" $east_strip]
}

set macro_ok 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    set macro_ok 0
  }
}
result $macro_ok macro_fixed "every macro fixed inside the core"

# ============================================================================
# Keep-outs: no standard cell and no row within the halo of a macro
# ============================================================================
set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} { continue }
    set cbox [$cell getBBox]
    if {[$cbox xMax] > $x0 && [$cbox xMin] < $x1 && [$cbox yMax] > $y0 && [$cbox yMin] < $y1} {
      lappend intruders [$cell getName]
    }
  }
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMax] > $x0 && [$rbox xMin] < $x1 && [$rbox yMax] > $y0 && [$rbox yMin] < $y1} {
      lappend intruders [$row getName]
    }
  }
}
result [expr {[llength $intruders] == 0}] keep_out \
  "[llength $intruders] cells or rows within $macro_halo um of a macro [lrange $intruders 0 4]"

# ============================================================================
# Pins: sides, order and layers
# ============================================================================
proc pin_place {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}

proc edge_of {x} {
  set margin [expr {$::dbu / 2}]
  if {$x <= [$::die xMin] + $margin} { return west }
  if {$x >= [$::die xMax] - $margin} { return east }
  return inside
}

proc group_of {name groups} {
  regsub {\[[0-9]+\]$} $name {} base
  return [lsearch -exact $groups $base]
}

set side_errors {}
set layer_errors {}
set order_errors {}
foreach side {west east} groups [list $pins_west $pins_east] {
  set seen {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set name [$bterm getName]
    set group [group_of $name $groups]
    if {$group < 0} { continue }
    set place [pin_place $bterm]
    if {$place eq {}} {
      lappend side_errors "$name unplaced"
      continue
    }
    lassign $place layer x y
    if {[edge_of $x] ne $side} { lappend side_errors "$name [edge_of $x]" }
    if {$layer ne $pin_layer} { lappend layer_errors "$name $layer" }
    regexp {\[([0-9]+)\]$} $name -> index
    if {![info exists index]} { set index 0 }
    lappend seen [list $y $group $index $name]
    unset index
  }
  set previous {-1 -1}
  foreach entry [lsort -integer -index 0 $seen] {
    lassign $entry y group index name
    if {[lindex $previous 0] > $group || ([lindex $previous 0] == $group && [lindex $previous 1] > $index)} {
      lappend order_errors $name
    }
    set previous [list $group $index]
  }
}

set fabric_ok 1
set unlisted {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set name [$bterm getName]
  set west [expr {[group_of $name $pins_west] >= 0}]
  set east [expr {[group_of $name $pins_east] >= 0}]
  if {$west + $east != 1} { lappend unlisted $name }
  if {[string match fab_* $name] != $west} { set fabric_ok 0 }
}
result [expr {$fabric_ok && [llength $unlisted] == 0}] pin_groups "fab_* west, all else east; unlisted: [llength $unlisted]"
result [expr {[llength $side_errors] == 0}] pin_sides "[llength $side_errors] off their edge [lrange $side_errors 0 4]"
result [expr {[llength $order_errors] == 0}] pin_order "[llength $order_errors] out of order [lrange $order_errors 0 4]"
result [expr {[llength $layer_errors] == 0}] pin_layer "[llength $layer_errors] not on $pin_layer [lrange $layer_errors 0 4]"

# ============================================================================
# Routing and supply layers
# ============================================================================
set tech [ord::get_db_tech]
proc layer_level {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}
set top_level [layer_level $layer_max]
set layers_ok 1
foreach range [list $signal_layers $clock_layers] {
  lassign [split $range -] low high
  if {[layer_level $high] > $top_level || [layer_level $low] < [layer_level $layer_min]} {
    set layers_ok 0
  }
}
result $layers_ok routing_layers "signal $signal_layers, clock $clock_layers, within $layer_min-$layer_max"

set supply_errors {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
    lappend supply_errors "$name missing"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  set pins 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr pins
        if {[[$box getTechLayer] getName] ne $supply_layer} {
          lappend supply_errors "[$net getName] pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  if {$pins == 0} { lappend supply_errors "[$net getName] has no pin" }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        lappend supply_errors "[$net getName] wire on [$layer getName]"
      }
    }
  }
}
if {$stage ne "floorplan"} {
  result [expr {[llength $supply_errors] == 0}] supply_layers \
    "VDD and VSS pins on $supply_layer, grid under $layer_max [lrange [lsort -unique $supply_errors] 0 4]"
}

# ============================================================================
# Scan chains (placed only)
# ============================================================================
# A chain is traced from its scan_in port through buffers and inverters to
# the next flop's SI pin, and so on to the scan_out port.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc is_repeater {inst} {
  set master [$inst getMaster]
  return [expr {[regexp {^(BUF|INV|HB)} [$master getName]] && ![$master isBlock]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Returns the SI pin or the scan_out port that a net reaches.
proc next_stage {net depth} {
  if {$net eq "NULL" || $depth > 8} { return {} }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
  }
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend found [list flop $inst]
    } elseif {[is_repeater $inst]} {
      lappend found {*}[next_stage [output_net $inst] [expr {$depth + 1}]]
    }
  }
  return $found
}

if {$stage ne "floorplan"} {
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
  }

  set chain_errors {}
  set lengths {}
  set chained 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      lappend chain_errors "scan_in\[$chain\] missing"
      continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    while 1 {
      set next [next_stage $net 0]
      if {[llength $next] != 1} {
        lappend chain_errors "chain $chain breaks after $length flops ([llength $next] successors)"
        break
      }
      lassign [lindex $next 0] kind item
      if {$kind eq "port"} {
        if {$item ne "scan_out\[$chain\]"} { lappend chain_errors "chain $chain ends at $item" }
        break
      }
      incr length
      if {$length > $scan_flops} {
        lappend chain_errors "chain $chain loops"
        break
      }
      set last [$item getName]
      set net [[$item findITerm QN] getNet]
    }
    lappend lengths $length
    incr chained $length
    if {$length > $scan_chain_limit} { lappend chain_errors "chain $chain holds $length flops" }
    foreach pattern $scan_no_end {
      if {$last ne "" && [string match $pattern $last]} { lappend chain_errors "chain $chain ends on $last" }
    }
  }
  result [expr {[llength $chain_errors] == 0}] scan_chains \
    "$scan_chains chains of at most $scan_chain_limit, lengths $lengths [lrange $chain_errors 0 3]"
  result [expr {$chained == $scan_flops && $scan_flops > 0}] scan_coverage "$chained of $scan_flops scan flops in chains"

  # Scan enable reaches every SE pin through a buffer tree
  set enable_loads 0
  set widest 0
  set pending [list [[$block findBTerm $scan_enable_port] getNet]]
  set se_pins 0
  foreach inst [$block getInsts] {
    set term [$inst findITerm SE]
    if {$term ne "NULL" && [regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} { incr se_pins }
  }
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} { continue }
    set loads [net_loads $net]
    set widest [expr {max($widest, [llength $loads])}]
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend pending [output_net $inst]
      } elseif {[[$iterm getMTerm] getName] eq "SE"} {
        incr enable_loads
      }
    }
  }
  result [expr {$enable_loads == $se_pins && $widest <= $scan_enable_fanout}] scan_enable \
    "$enable_loads of $se_pins SE pins, widest net $widest loads (at most $scan_enable_fanout)"
}

# ============================================================================
# Verdict
# ============================================================================
if {$failures > 0} {
  puts "check_floorplan: $stage: $failures failed"
  exit 1
}
puts "check_floorplan: $stage: all passed"
exit 0
