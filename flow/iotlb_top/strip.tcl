# ============================================================================
# strip.tcl : routing demand of the strip beside slices 2 and 3
# ============================================================================

source $::env(FLOW_SCRIPTS)/strip_box.tcl
set strip_report [open $::env(REPORTS_DIR)/${stage_name}_strip.rpt w]
puts $strip_report [format "strip %.1f to %.1f um east, %.1f to %.1f um north" \
  [expr {$strip_x1 / double($dbu)}] [expr {$strip_x2 / double($dbu)}] \
  [expr {$strip_y1 / double($dbu)}] [expr {$strip_y2 / double($dbu)}]]

# ============================================================================
# Overflow in the strip
# ============================================================================
# Every gcell that the router left over capacity is a marker in its report
set markers 0
set strip_markers 0
set congestion_file $::env(REPORTS_DIR)/${stage_name}_congestion.rpt
if {[file exists $congestion_file]} {
  set channel [open $congestion_file]
  while {[gets $channel line] >= 0} {
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      continue
    }
    incr markers
    if {$x2 * $dbu > $strip_x1 && $x1 * $dbu < $strip_x2 && $y2 * $dbu > $strip_y1 && $y1 * $dbu < $strip_y2} {
      incr strip_markers
    }
  }
  close $channel
}
puts $strip_report "overflowing gcells: $markers in the die, $strip_markers in the strip"

# ============================================================================
# Wires across the strip, and a map of the die
# ============================================================================
# At each height, the global routes that cross the strip on a vertical
# layer are counted against the layer's tracks there. The map adds up route
# length in square bins, by direction, for the picture.
# M2 has several track patterns, so the pitch is taken over all of them
proc track_pitch {layer_name} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  set density 0.0
  if {[$layer getDirection] eq "HORIZONTAL"} {
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
      lassign [$grid getGridPatternY $i] origin count step
      set density [expr {$density + 1.0 / $step}]
    }
  } else {
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
      lassign [$grid getGridPatternX $i] origin count step
      set density [expr {$density + 1.0 / $step}]
    }
  }
  return [expr {1.0 / $density}]
}

set cut_step 20.0
set bin_size 5.0
set vertical_layers {M3 M5 M7}
set crossings [dict create]
array set map_length {}
set bin [expr {$bin_size * $dbu}]
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set box [$guide getBox]
    set vertical [expr {[[$guide getLayer] getDirection] eq "VERTICAL"}]
    set column [expr {int(([$box xMin] + [$box xMax]) / 2 / $bin)}]
    set row    [expr {int(([$box yMin] + [$box yMax]) / 2 / $bin)}]
    if {$vertical} {
      for {set y [$box yMin]} {$y < [$box yMax]} {set y [expr {($y / int($bin) + 1) * int($bin)}]} {
        set part [expr {min([$box yMax], ($y / int($bin) + 1) * int($bin)) - $y}]
        set key "[expr {$y / int($bin)}],$column,v"
        set map_length($key) [expr {[info exists map_length($key)] ? $map_length($key) + $part : $part}]
      }
    } else {
      for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {($x / int($bin) + 1) * int($bin)}]} {
        set part [expr {min([$box xMax], ($x / int($bin) + 1) * int($bin)) - $x}]
        set key "$row,[expr {$x / int($bin)}],h"
        set map_length($key) [expr {[info exists map_length($key)] ? $map_length($key) + $part : $part}]
      }
    }

    if {[lsearch -exact $vertical_layers $layer] < 0} {
      continue
    }
    if {[$box xMax] <= $strip_x1 || [$box xMin] >= $strip_x2} {
      continue
    }
    set first [expr {int(ceil(([$box yMin] - $strip_y1) / ($cut_step * $dbu)))}]
    set last  [expr {int(floor(([$box yMax] - $strip_y1) / ($cut_step * $dbu)))}]
    for {set cut [expr {max($first, 1)}]} {$cut <= $last} {incr cut} {
      dict incr crossings "$cut $layer"
    }
  }
}

puts $strip_report ""
puts $strip_report [format "%-12s %-6s %8s %8s %8s" "y (um)" "layer" "wires" "tracks" "use (%)"]
set cut_count [expr {int(($strip_y2 - $strip_y1) / ($cut_step * $dbu))}]
set worst_use 0.0
for {set cut 1} {$cut < $cut_count} {incr cut} {
  set all_wires 0
  set all_tracks 0
  set cut_y [expr {$strip_y1 / double($dbu) + $cut * $cut_step}]
  foreach layer $vertical_layers {
    set pitch [track_pitch $layer]
    set tracks [expr {int(($strip_x2 - $strip_x1) / $pitch)}]
    set wires 0
    if {[dict exists $crossings "$cut $layer"]} {
      set wires [dict get $crossings "$cut $layer"]
    }
    incr all_wires $wires
    incr all_tracks $tracks
    puts $strip_report [format "%-12.1f %-6s %8d %8d %8.1f" \
      $cut_y $layer $wires $tracks [expr {100.0 * $wires / $tracks}]]
  }
  set use [expr {100.0 * $all_wires / $all_tracks}]
  set worst_use [expr {max($worst_use, $use)}]
  puts $strip_report [format "%-12.1f %-6s %8d %8d %8.1f" \
    $cut_y "all" $all_wires $all_tracks $use]
}
close $strip_report
puts [format "strip: %d overflowing gcells (%d in the die), at most %.1f%% of vertical tracks used" \
  $strip_markers $markers $worst_use]

# Map: each bin's route length over the length its tracks can hold, by direction
set capacity_h 0.0
set capacity_v 0.0
foreach layer {M2 M3 M4 M5 M6 M7} {
  set tracks [expr {$bin / double([track_pitch $layer])}]
  if {[[$tech findLayer $layer] getDirection] eq "VERTICAL"} {
    set capacity_v [expr {$capacity_v + $tracks * $bin}]
  } else {
    set capacity_h [expr {$capacity_h + $tracks * $bin}]
  }
}
set map [open $::env(REPORTS_DIR)/${stage_name}_map.csv w]
puts $map "row,column,horizontal_use,vertical_use"
set die [$block getDieArea]
for {set row 0} {$row * $bin < [$die yMax]} {incr row} {
  for {set column 0} {$column * $bin < [$die xMax]} {incr column} {
    set h 0.0
    set v 0.0
    if {[info exists map_length($row,$column,h)]} {
      set h $map_length($row,$column,h)
    }
    if {[info exists map_length($row,$column,v)]} {
      set v $map_length($row,$column,v)
    }
    puts $map [format "%d,%d,%.3f,%.3f" $row $column [expr {$h / $capacity_h}] [expr {$v / $capacity_v}]]
  }
}
close $map
