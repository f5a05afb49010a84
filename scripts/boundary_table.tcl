# ============================================================================
# boundary_table.tcl : slack table of the slice pins
# ============================================================================

# One row a slice pin, clocks aside, with the setup and hold slack that the
# command prefix returns for it. Flat timing and the views' reading write
# the same pins, so that the boundary correlation can set them side by side.
proc write_boundary_table {path slacks_of} {
  set table [open $path w]
  puts $table "pin,direction,setup,hold"
  foreach pin [get_pins u_slice*/*] {
    set name [get_full_name $pin]
    if {[string match */clk $name]} {
      continue
    }
    lassign [{*}$slacks_of $pin] setup hold
    puts $table "$name,[get_property $pin direction],$setup,$hold"
  }
  close $table
  puts "boundary table: wrote $path"
}
