# ============================================================================
# slice_hold.tcl : routed repair round with a hold margin at the slices' pins
# ============================================================================

# Hold at a slice's pins is read through the slice's fast view, which reads
# more slack there than flat timing of both levels (boundary correlation).
# For the round, the slices' clock pins carry `extra` ps more hold
# uncertainty than the SDC gives, so that the router's routed repair round
# (tools/router_options.tcl) pads every end at a slice pin that keeps less
# than that; the SDC's own value comes back after the round.

# The SDC's hold uncertainty, as its one set_clock_uncertainty -hold line
# gives it
proc sdc_hold_uncertainty {} {
  set channel [open $::env(SDC_FILE)]
  set text [read $channel]
  close $channel
  set values [regexp -all -inline -line {^set_clock_uncertainty -hold ([0-9.]+) } $text]
  if {[llength $values] != 2} {
    error "slice_hold: [expr {[llength $values] / 2}] hold uncertainty lines in $::env(SDC_FILE), 1 expected"
  }
  return [lindex $values 1]
}

proc slice_hold_round {extra setup_margin rules} {
  if {[info commands routed_repair] eq ""} {
    source $::env(ROUTER_OPTIONS)
  }
  if {[info commands routed_repair] eq ""} {
    error "slice_hold: no routed repair (tools/router_options.tcl)"
  }
  set pins [get_pins u_slice*/clk]
  if {[llength $pins] != 4} {
    error "slice_hold: [llength $pins] slice clock pins, 4 expected"
  }
  set block [ord::get_db_block]
  set before [llength [$block getInsts]]
  if {$extra > 0} {
    set_clock_uncertainty -hold [expr {[sdc_hold_uncertainty] + $extra}] $pins
  }
  routed_repair $setup_margin $rules
  if {$extra > 0} {
    unset_clock_uncertainty -hold $pins
  }
  set added [expr {[llength [$block getInsts]] - $before}]
  puts "slice_hold: routed repair round with $extra ps more hold uncertainty at the slices' clock pins, $added cells added"
  return $added
}
