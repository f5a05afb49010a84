# ============================================================================
# abstract.tcl : top LEF, routed netlist and written constraints
# ============================================================================

set stage_name    abstract
set stage_input   $::env(VIEW_DB)
set stage_timing  1
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
source [file join [file dirname $::env(FLOW_SCRIPTS)] common abstract.tcl]
set_propagated_clock [all_clocks]

set design $::env(DESIGN_NAME)
set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

# ============================================================================
# Constraints
# ============================================================================
# Written by the timer, so that the port budgets against the mean clock
# arrival stand as plain numbers and need no other script to read.
write_sdc -no_timestamp $::env(RESULTS_DIR)/${design}_$mode.sdc

# The shift session writes its constraints alone
if {[info exists ::env(SDC_ONLY)] && $::env(SDC_ONLY) eq "1"} {
  exit
}

# ============================================================================
# Netlist
# ============================================================================
# Taps, decaps and fill have no function and no Liberty view. The slices
# stay as instances of their own module.
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $::env(RESULTS_DIR)/$design.v

# ============================================================================
# Abstract
# ============================================================================
# Signal pins lie on M4 to M7 and the supplies on the M9 mesh. Every
# routing layer up to M9 is closed over the die.
set lef $::env(RESULTS_DIR)/$design.lef
write_block_lef $lef M9 {M4 M5 M6 M7 M9}

# The writer closes the die's bounding box, which takes in the notch of the
# link layer's retry buffers. Each closed box becomes the two boxes of the L,
# so that the chip level can place and route in the notch.
set points [lmap point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}]
set xs [lsort -real -unique [lmap point $points {lindex $point 0}]]
set ys [lsort -real -unique [lmap point $points {lindex $point 1}]]
if {[llength $points] != 6 || [llength $xs] != 3 || [llength $ys] != 3} {
  error "abstract: the die is not an L of six corners: $points"
}
lassign $xs x_min notch_x x_max
lassign $ys y_min notch_y y_max
if {[lsearch -exact $points [list $x_max $y_max]] >= 0 || [lsearch -exact $points [list $notch_x $notch_y]] < 0} {
  error "abstract: the notch is not at the northeast corner: $points"
}

set channel [open $lef]
set text [read $channel]
close $channel
set closed 0
set lines {}
foreach line [split $text \n] {
  if {[regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> indent left bottom right top]
      && $left == $x_min && $bottom == $y_min && $right == $x_max && $top == $y_max} {
    lappend lines "${indent}RECT  $x_min $y_min $x_max $notch_y ;"
    lappend lines "${indent}RECT  $x_min $notch_y $notch_x $y_max ;"
    incr closed
  } else {
    lappend lines $line
  }
}
if {$closed == 0} {
  error "abstract: no layer closed over the die in $lef"
}
set channel [open $lef w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "abstract: $closed layers closed over the L, notch from $notch_x $notch_y"
