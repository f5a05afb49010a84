# ============================================================================
# pins.tcl : port placement by interface and edge
# ============================================================================

# Pins reach this far into the die
set pin_depth 0.5

proc track_of {layer_name} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
  if {[[$::tech findLayer $layer_name] getDirection] eq "HORIZONTAL"} {
    set pattern [$grid getGridPatternY 0]
  } else {
    set pattern [$grid getGridPatternX 0]
  }
  lassign $pattern origin count step
  list [expr {$origin / double($::dbu)}] [expr {$step / double($::dbu)}]
}

# facing: the way out of the die from the pin's edge
proc place_on_track {name layer_name along edge_position facing} {
  lassign [track_of $layer_name] origin step
  set along [expr {$origin + round(($along - $origin) / $step) * $step}]
  set width [expr {[[$::tech findLayer $layer_name] getWidth] / double($::dbu)}]
  set half  [expr {$::pin_depth / 2.0}]
  switch $facing {
    west  { set location [list [expr {$edge_position + $half}] $along]; set size [list $::pin_depth $width] }
    east  { set location [list [expr {$edge_position - $half}] $along]; set size [list $::pin_depth $width] }
    south { set location [list $along [expr {$edge_position + $half}]]; set size [list $width $::pin_depth] }
    north { set location [list $along [expr {$edge_position - $half}]]; set size [list $width $::pin_depth] }
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
}

# Spreads pins evenly over a span of an edge, turn about on the layers given
proc spread_pins {names layers facing edge_position start end} {
  set count [llength $names]
  if {$count == 0} {
    error "no pins for the span $start to $end of the edge facing $facing"
  }
  set step [expr {($end - $start) / double($count)}]
  set layer_count [llength $layers]
  for {set i 0} {$i < $count} {incr i} {
    set layer [lindex $layers [expr {$i % $layer_count}]]
    set along [expr {$start + ($i + 0.5) * $step}]
    place_on_track [lindex $names $i] $layer $along $edge_position $facing
  }
  puts [format "%5d pins facing %-5s from %7.2f to %7.2f on %s" $count $facing $start $end $layers]
}

# Bit order: a bus's bits in index order, buses in the order given
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set matches {}
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matches [$bterm getName]
      }
    }
    if {[llength $matches] == 0} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matches]
  }
  return $names
}

# ============================================================================
# Fabric ports: west edge, level with each slice's own pins
# ============================================================================
# Each fabK port bit is placed at the height of the slice pin on its net,
# on that pin's layer, so that the wire between them is straight.
set fabric_count 0
dict for {index inst} $slices {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match fab_* [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {![string match fab${index}_* [$bterm getName]]} {
        error "slice $index pin [[$iterm getMTerm] getName] reaches port [$bterm getName]"
      }
      set pin_box [$iterm getBBox]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
      set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
      if {[$layer getDirection] ne "HORIZONTAL"} {
        set layer [$tech findLayer M4]
      }
      place_on_track [$bterm getName] [$layer getName] $y 0.0 west
      incr fabric_count
    }
  }
}
puts "$fabric_count fabric pins on the west edge"
if {$fabric_count != 4 * 516} {
  error "placed $fabric_count fabric pins, not [expr {4 * 516}]"
}

# ============================================================================
# Link ports: the notch's inner edges, next to its corner
# ============================================================================
# Links 2 and 3 take 100 um of the west inner edge, links 0 and 1 the south
# inner edge, each link's transmit and receive bits together.
# The router takes the notch, outside the die, as an obstruction, and a pin
# that touches its edge shorts to it and breaks the end-of-line spacing. The
# link pins therefore stand back from the inner edges.
set corner_gap  10.0
set link_span   50.0
set notch_inset 0.1
foreach {link start} [list 2 [expr {$notch_y + $corner_gap}] 3 [expr {$notch_y + $corner_gap + $link_span}]] {
  spread_pins [ports_of [list lnk${link}_tx_* lnk${link}_rx_*]] {M4 M6} east [expr {$notch_x - $notch_inset}] \
    $start [expr {$start + $link_span}]
}
set south_span [expr {($notch_width - 2 * $corner_gap) / 2.0}]
foreach {link start} [list 0 [expr {$notch_x + $corner_gap}] 1 [expr {$notch_x + $corner_gap + $south_span}]] {
  spread_pins [ports_of [list lnk${link}_tx_* lnk${link}_rx_*]] {M5 M7} north [expr {$notch_y - $notch_inset}] \
    $start [expr {$start + $south_span}]
}

# ============================================================================
# South edge: scan, register port, clocks and resets, walker port
# ============================================================================
# The span starts east of slice 0, whose bottom lies 5 um above the edge,
# and ends west of the walk cache.
set south_start [expr {$slice_east + 3.0}]
set south_end   [expr {$cache_x - 3.0}]
set south_groups [list \
  [ports_of {scan_en scan_in* scan_out*}] \
  [ports_of {csr_*}] \
  [ports_of {clk ctl_clk_en rst_n ctl_rst_n}] \
  [ports_of {ptw_*}]]
set south_total 0
foreach group $south_groups {
  incr south_total [llength $group]
}
set start $south_start
foreach group $south_groups {
  set end [expr {$start + ($south_end - $south_start) * [llength $group] / double($south_total)}]
  spread_pins $group {M5 M7} south 0.0 $start $end
  set start $end
}

# ============================================================================
# Every port placed
# ============================================================================
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] ports have no pin: [lrange $unplaced 0 9]"
}
