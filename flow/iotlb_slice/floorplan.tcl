# ============================================================================
# floorplan.tcl : slice core, macros, taps and pins
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $flow_block
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Core size from the netlist's area
# ============================================================================
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The abstract for the top can be made before the netlist is final: the
# plan's cell area then stands in for the netlist's.
if {[info exists ::env(FLOW_CELL_AREA)] && $::env(FLOW_CELL_AREA) ne ""} {
  set cell_area $::env(FLOW_CELL_AREA)
}

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site_name]
  if {$found ne "NULL" && $found ne ""} {
    set site $found
  }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width  [expr {sqrt($core_target / $core_aspect)}]
set core_width  [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_target / $core_width / $row_height) * $row_height}]
if {[info exists die_outline]} {
  lassign $die_outline die_width die_height
  set core_width  [expr {$die_width - 2 * $core_margin}]
  set core_height [expr {$die_height - 2 * $core_margin}]
  set held [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
  if {abs($held - $core_utilization) > 0.005} {
    error "floorplan: the outline $die_outline gives [format %.2f [expr {100 * $held}]]% utilization"
  }
}
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site [$site getName] \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]

# ============================================================================
# Macros
# ============================================================================
# Each macro's pins face its logic. Positions are snapped so that the
# M4 pins sit on M4 tracks and the edges on the site grid.
set grid_x 0.432
set grid_y 2.16

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

proc stack_rows {height gap} {
  set stack [expr {2 * $height + $gap}]
  set lower [snap [expr {$::core_ly + ($::core_height - $stack) / 2}] $::grid_y]
  set upper [snap [expr {$lower + $height + $gap}] $::grid_y]
  return [list $lower $upper]
}

# TLB ways: two columns of two around the compare channel
set tlb_macros [macros_of $tlb_master]
if {[llength $tlb_macros] != $tlb_count} {
  error "found [llength $tlb_macros] $tlb_master macros, expected $tlb_count"
}
lassign [master_size $tlb_master] tlb_width tlb_height
lassign [stack_rows $tlb_height $tlb_row_gap] tlb_lower tlb_upper
set tlb_left  [snap [expr {$core_lx + $tlb_west_strip}] $grid_x]
set tlb_right [snap [expr {$tlb_left + $tlb_width + $tlb_channel}] $grid_x]

set tlb_slots [list \
  [list $tlb_left  $tlb_lower MY] [list $tlb_left  $tlb_upper MY] \
  [list $tlb_right $tlb_lower R0] [list $tlb_right $tlb_upper R0]]
foreach name $tlb_macros slot $tlb_slots {
  lassign $slot x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# Held-flit buffer: one column between the tracker and the east strip
set buffer_macros [macros_of $buffer_master]
if {[llength $buffer_macros] != $buffer_count} {
  error "found [llength $buffer_macros] $buffer_master macros, expected $buffer_count"
}
lassign [master_size $buffer_master] buffer_width buffer_height
lassign [stack_rows $buffer_height $buffer_row_gap] buffer_lower buffer_upper
set buffer_x [snap [expr {$core_ux - $buffer_east_strip - $buffer_width}] $grid_x]
foreach name $buffer_macros y [list $buffer_lower $buffer_upper] {
  place_macro -macro_name $name -location [list $buffer_x $y] -orientation R0 -exact
}

# ============================================================================
# Keep-outs and taps
# ============================================================================
# The halo is a hard placement blockage as well as a gap in the rows, so
# that global placement keeps out of it too.
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}

set tap_master TAPCELL_ASAP7_75t_$base_tag
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ============================================================================
# Pins
# ============================================================================
# Every port bit is placed at a fixed slot, so that the abstract keeps its
# pin order whatever the netlist.
proc port_bits {base} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend bits [list 0 $name]
    } elseif {[string first "$base\[" $name] == 0} {
      lappend bits [list [string range $name [string length $base]+1 end-1] $name]
    }
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

proc edge_pins {groups} {
  set names {}
  foreach group $groups {
    set bits [port_bits $group]
    if {$bits eq {}} {
      error "port $group not found in the netlist"
    }
    lappend names {*}$bits
  }
  return $names
}

set west_names [edge_pins $pins_west]
set east_names [edge_pins $pins_east]
set placed_names [concat $west_names $east_names]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed_names [$bterm getName]] < 0} {
    error "port [$bterm getName] has no edge in the settings"
  }
}

set pin_track [expr {double([[[ord::get_db_tech] findLayer $pin_layer] getPitch]) / $dbu}]
set pin_offset 0.012

proc place_edge {names x} {
  set span [expr {$::die_height - 2 * $::pin_corner_space}]
  set step [expr {floor($span / [llength $names] / $::pin_track) * $::pin_track}]
  set start [expr {$::pin_corner_space + ($span - $step * ([llength $names] - 1)) / 2}]
  set start [expr {round(($start - $::pin_offset) / $::pin_track) * $::pin_track + $::pin_offset}]
  set y $start
  foreach name $names {
    place_pin -pin_name $name -layer $::pin_layer -location [list $x $y] -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}

place_edge $west_names 0
place_edge $east_names $die_width

# ============================================================================
# Report and save
# ============================================================================
set report [open [report_file floorplan.rpt] w]
puts $report [format "%-22s %10.3f x %.3f" "core (um)" $core_width $core_height]
puts $report [format "%-22s %10.3f x %.3f" "die (um)" $die_width $die_height]
puts $report [format "%-22s %10.1f" "cell area (um2)" $cell_area]
puts $report [format "%-22s %10.1f" "macro area (um2)" $macro_area]
puts $report [format "%-22s %10.2f" "utilization (%)" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report

flow_hook floorplan
save_stage 1_floorplan 1
