# ============================================================================
# boundary_paths.tcl : worst path through slice pins, for both readings
# ============================================================================

# The slack of a pin is read from the timer's path search, as a path report
# gives it: the worst path through the pin, clock pessimism taken back. The
# pin's own slack property stood up to 35 ps off that path in both
# directions, at block pins through the views and at the leaf pins inside
# the slice in flat timing, so it is not read.

# Slice pins in a fixed order, clocks aside
proc boundary_pins {} {
  set pins {}
  foreach pin [get_pins u_slice*/*] {
    if {![string match */clk [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "boundary: no slice pin"
  }
  return $pins
}

# Worst slack in ps of the paths that the arguments select, or "" where none
# is constrained. Every endpoint line of the report must be read.
proc worst_path_slack {delay args} {
  with_output_to_variable text [list report_checks -path_delay $delay {*}$args \
    -group_path_count 1 -format end -digits 4]
  set worst ""
  foreach line [split $text \n] {
    if {![regexp {\((MET|VIOLATED)\)\s*$} $line]} {
      continue
    }
    if {![regexp {(-?[0-9]+\.[0-9]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      error "boundary: unparsed report line '$line'"
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
