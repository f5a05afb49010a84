# ============================================================================
# check_floorplan.tcl : slice floorplan and scan targets on a DEF
# ============================================================================

set failures 0

proc result {ok name detail} {
  if {$ok} {
    puts [format "PASS %-22s %s" $name [string trimright $detail]]
  } else {
    puts [format "FAIL %-22s %s" $name [string trimright $detail]]
    incr ::failures
  }
}

# Settings off their target, appended to an item's detail
proc off_target {errors} {
  if {[llength $errors] == 0} { return "" }
  return "; [join $errors {, }]"
}

set block_name  $::env(FLOW_BLOCK)
set stage       $::env(CHECK_STAGE)
set platform    $::env(PLATFORM_DIR)

# ============================================================================
# Specification's targets
# ============================================================================
# Utilization and macros (specification, sections 6 and 7.2)
set spec_utilization     0.46
set spec_tlb_master      fakeram_256x64
set spec_tlb_count       4
set spec_tlb_channel     20.0
set spec_buffer_master   fakeram7_64x256
set spec_buffer_count    2

# Pins (specification, section 7.2)
set spec_west_pins       fab_*
set spec_pin_layer       M4

# Layers (specification, sections 7.5 and 9)
set spec_layer_min       M1
set spec_layer_max       M6
set spec_supply_layer    M6

# Scan (specification, section 5)
set spec_scan_chains     10
set spec_chain_limit     600

# The core is rounded to whole sites and rows and the macros to their
# placement grid, so each measure is held within a tolerance.
set utilization_margin   0.005
set channel_margin       1.0

# ============================================================================
# Flow settings
# ============================================================================
# The settings are read in an interpreter of their own, so that no setting
# can overwrite a target. CHECK_SETTINGS may list more files, read in order.
set settings_files [file join flow $block_name settings.tcl]
if {[info exists ::env(CHECK_SETTINGS)]} {
  set settings_files $::env(CHECK_SETTINGS)
}
set reader [interp create]
foreach settings_file $settings_files {
  set handle [open $settings_file]
  interp eval $reader [read $handle]
  close $handle
}
foreach name [interp eval $reader {info globals}] {
  if {![interp eval $reader [list array exists $name]]} {
    set setting($name) [interp eval $reader [list set $name]]
  }
}
interp delete $reader

set missing {}
foreach name {
  core_utilization tlb_master tlb_count tlb_channel buffer_master buffer_count buffer_east_strip
  macro_halo pin_layer pins_west pins_east supply_layer signal_layers clock_layers layer_min layer_max
  scan_chains scan_chain_limit scan_enable_port scan_enable_fanout scan_no_end
} {
  if {![info exists setting($name)]} { lappend missing $name }
}
if {[llength $missing] > 0} {
  result 0 settings_read "not set in $settings_files: $missing"
  puts "check_floorplan: $stage: settings incomplete"
  exit 1
}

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
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc is_tap {master} {
  return [string match "CORE_WELLTAP" [$master getType]]
}

# Routing level of a layer name, or 0 for a name that is no routing layer
proc layer_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} { return 0 }
  return [$layer getRoutingLevel]
}

# A range such as M2-M6 lies within the targets' layers
proc layers_within {range} {
  lassign [split $range -] low high
  set low_level  [layer_level $low]
  set high_level [layer_level $high]
  return [expr {$low_level > 0 && $high_level >= $low_level &&
    $low_level >= [layer_level $::spec_layer_min] && $high_level <= [layer_level $::spec_layer_max]}]
}

# ============================================================================
# Settings against the targets
# ============================================================================
result [expr {[string is double -strict $setting(core_utilization)] &&
  abs($setting(core_utilization) - $spec_utilization) < 1e-6}] settings_utilization \
  "core_utilization $setting(core_utilization) (target $spec_utilization)"

set macro_errors {}
foreach {name target} [list tlb_master $spec_tlb_master tlb_count $spec_tlb_count \
    buffer_master $spec_buffer_master buffer_count $spec_buffer_count] {
  if {$setting($name) ne $target} { lappend macro_errors "$name $setting($name)" }
}
if {![string is double -strict $setting(tlb_channel)] ||
    abs($setting(tlb_channel) - $spec_tlb_channel) > $channel_margin} {
  lappend macro_errors "tlb_channel $setting(tlb_channel)"
}
result [expr {[llength $macro_errors] == 0}] settings_macros \
  "$spec_tlb_count of $spec_tlb_master, channel $spec_tlb_channel um +- $channel_margin,\
  $spec_buffer_count of $spec_buffer_master[off_target $macro_errors]"

# The slice height counts halos, but no width is given for them, so the
# setting is held only to be above zero.
result [expr {[string is double -strict $setting(macro_halo)] && $setting(macro_halo) > 0}] settings_keep_out \
  "macro_halo $setting(macro_halo) um, above zero"

set pin_errors {}
if {$setting(pin_layer) ne $spec_pin_layer} { lappend pin_errors "pin_layer $setting(pin_layer)" }
foreach group $setting(pins_west) {
  if {![string match $spec_west_pins $group]} { lappend pin_errors "$group west" }
}
foreach group $setting(pins_east) {
  if {[string match $spec_west_pins $group]} { lappend pin_errors "$group east" }
}
result [expr {[llength $pin_errors] == 0}] settings_pins \
  "$spec_west_pins west, all else east, on $spec_pin_layer[off_target $pin_errors]"

set layer_errors {}
if {$setting(layer_min) ne $spec_layer_min} { lappend layer_errors "layer_min $setting(layer_min)" }
if {$setting(layer_max) ne $spec_layer_max} { lappend layer_errors "layer_max $setting(layer_max)" }
if {$setting(supply_layer) ne $spec_supply_layer} { lappend layer_errors "supply_layer $setting(supply_layer)" }
foreach name {signal_layers clock_layers} {
  if {![layers_within $setting($name)]} { lappend layer_errors "$name $setting($name)" }
}
result [expr {[llength $layer_errors] == 0}] settings_layers \
  "signal $setting(signal_layers), clock $setting(clock_layers), within $spec_layer_min-$spec_layer_max,\
  supply on $spec_supply_layer[off_target $layer_errors]"

set scan_errors {}
if {$setting(scan_chains) != $spec_scan_chains} { lappend scan_errors "scan_chains $setting(scan_chains)" }
if {![string is integer -strict $setting(scan_chain_limit)] || $setting(scan_chain_limit) < 1 ||
    $setting(scan_chain_limit) > $spec_chain_limit} {
  lappend scan_errors "scan_chain_limit $setting(scan_chain_limit)"
}
result [expr {[llength $scan_errors] == 0}] settings_scan \
  "$spec_scan_chains chains of at most $spec_chain_limit[off_target $scan_errors]"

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
  result [expr {abs($utilization - $spec_utilization) <= $utilization_margin}] utilization \
    [format "%.2f %% of %.1f um2 (target %.1f +- %.1f)" [expr {100 * $utilization}] $core_area \
      [expr {100 * $spec_utilization}] [expr {100 * $utilization_margin}]]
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

set tlb [macros_of $spec_tlb_master]
result [expr {[llength $tlb] == $spec_tlb_count}] tlb_count "[llength $tlb] of $spec_tlb_master"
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
  result [expr {abs($channel - $spec_tlb_channel) <= $channel_margin}] tlb_channel \
    [format "%.2f um (target %.1f +- %.1f)" $channel $spec_tlb_channel $channel_margin]
}

# The buffers' orientation and east strip are the floorplan's own choice.
set buffers [macros_of $spec_buffer_master]
result [expr {[llength $buffers] == $spec_buffer_count}] buffer_count "[llength $buffers] of $spec_buffer_master"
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
  result [expr {[$buffer_box xMin] > $tlb_east && $east_strip >= $setting(buffer_east_strip) - 1.0}] buffer_east \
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
set halo [expr {round($setting(macro_halo) * $dbu) - 1}]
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
  "[llength $intruders] cells or rows within $setting(macro_halo) um of a macro [lrange $intruders 0 4]"

# ============================================================================
# Pins: sides, layer, and the settings' lists and order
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
set unlisted {}
set seen [dict create west {} east {}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set name [$bterm getName]
  set place [pin_place $bterm]
  if {$place eq {}} {
    lappend side_errors "$name unplaced"
    continue
  }
  lassign $place layer x y
  set side [expr {[string match $spec_west_pins $name] ? "west" : "east"}]
  if {[edge_of $x] ne $side} { lappend side_errors "$name [edge_of $x]" }
  if {$layer ne $spec_pin_layer} { lappend layer_errors "$name $layer" }

  set west_group [group_of $name $setting(pins_west)]
  set east_group [group_of $name $setting(pins_east)]
  if {($west_group >= 0) + ($east_group >= 0) != 1} {
    lappend unlisted $name
    continue
  }
  set index 0
  regexp {\[([0-9]+)\]$} $name -> index
  if {$west_group >= 0} {
    dict lappend seen west [list $y $west_group $index $name]
  } else {
    dict lappend seen east [list $y $east_group $index $name]
  }
}

set order_errors {}
foreach side {west east} {
  set previous {-1 -1}
  foreach entry [lsort -integer -index 0 [dict get $seen $side]] {
    lassign $entry y group index name
    if {[lindex $previous 0] > $group || ([lindex $previous 0] == $group && [lindex $previous 1] > $index)} {
      lappend order_errors $name
    }
    set previous [list $group $index]
  }
}

result [expr {[llength $side_errors] == 0}] pin_sides \
  "$spec_west_pins west, all else east; [llength $side_errors] off their edge [lrange $side_errors 0 4]"
result [expr {[llength $layer_errors] == 0}] pin_layer "[llength $layer_errors] not on $spec_pin_layer [lrange $layer_errors 0 4]"
result [expr {[llength $unlisted] == 0}] pin_groups "[llength $unlisted] ports in no list of the settings or in both [lrange $unlisted 0 4]"
result [expr {[llength $order_errors] == 0}] pin_order "[llength $order_errors] out of the settings' order [lrange $order_errors 0 4]"

# ============================================================================
# Supply pins and grid
# ============================================================================
set top_level [layer_level $spec_layer_max]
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
        if {[[$box getTechLayer] getName] ne $spec_supply_layer} {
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
    "VDD and VSS pins on $spec_supply_layer, grid within $spec_layer_max [lrange [lsort -unique $supply_errors] 0 4]"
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
  set ports [dict create in 0 out 0]
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)\[[0-9]+\]$} [$bterm getName] -> direction]} { dict incr ports $direction }
  }
  dict for {direction count} $ports {
    if {$count != $spec_scan_chains} { lappend chain_errors "$count scan_$direction ports" }
  }
  for {set chain 0} {$chain < $spec_scan_chains} {incr chain} {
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
    if {$length > $spec_chain_limit} { lappend chain_errors "chain $chain holds $length flops" }
    foreach pattern $setting(scan_no_end) {
      if {$last ne "" && [string match $pattern $last]} { lappend chain_errors "chain $chain ends on $last" }
    }
  }
  result [expr {[llength $chain_errors] == 0}] scan_chains \
    "$spec_scan_chains chains of at most $spec_chain_limit, lengths $lengths [lrange $chain_errors 0 3]"
  result [expr {$chained == $scan_flops && $scan_flops > 0}] scan_coverage "$chained of $scan_flops scan flops in chains"

  # Scan enable reaches every SE pin through a buffer tree
  set enable_loads 0
  set widest 0
  set pending [list [[$block findBTerm $setting(scan_enable_port)] getNet]]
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
  result [expr {$enable_loads == $se_pins && $widest <= $setting(scan_enable_fanout)}] scan_enable \
    "$enable_loads of $se_pins SE pins, widest net $widest loads (at most $setting(scan_enable_fanout))"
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
