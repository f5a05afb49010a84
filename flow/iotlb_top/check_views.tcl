# ============================================================================
# check_views.tcl : hand-off views of one block against each other
# ============================================================================

# Arguments are name=value pairs: block, lef, netlist, libs (mode:name:path),
# spefs, sdcs (mode:path), def, and base_lef for an ECO revision.
foreach argument $argv {
  if {![regexp {^(\w+)=(.*)$} $argument -> key value]} {
    puts "FAIL arguments: $argument is not name=value"
    exit 1
  }
  set option($key) $value
}
foreach key {block lef netlist libs spefs sdcs def} {
  if {![info exists option($key)]} {
    puts "FAIL arguments: no $key"
    exit 1
  }
}
foreach key {libs spefs sdcs} {
  if {[llength $option($key)] == 0} {
    puts "FAIL arguments: $key names no file"
    exit 1
  }
}
set block $option(block)
set failures 0

proc result {item problems summary} {
  if {[llength $problems] == 0} {
    puts "PASS $item: $summary"
    return
  }
  incr ::failures
  puts "FAIL $item"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  if {[llength $problems] > 20} {
    puts "  and [expr {[llength $problems] - 20}] more"
  }
}

proc open_view {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "FAIL $path: missing or empty"
    exit 1
  }
  return [open $path]
}

# ============================================================================
# LEF
# ============================================================================
# Macro name, size, and each pin's direction, use and shapes
proc read_lef {path} {
  upvar 1 macro macro size size lef_direction lef_direction lef_use lef_use lef_shapes lef_shapes
  set channel [open_view $path]
  set macro ""
  set pin ""
  set size {}
  array set lef_direction {}
  array set lef_use {}
  array set lef_shapes {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
      set macro $name
    } elseif {[regexp {^\s+SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
      set size [list $width $height]
    } elseif {[regexp {^  PIN\s+(\S+)} $line -> name]} {
      set pin $name
      set lef_use($pin) SIGNAL
      set lef_shapes($pin) {}
    } elseif {$pin ne "" && [regexp {^\s+(LAYER\s+\S+|RECT\s+.*\S)\s*;} $line -> shape]} {
      lappend lef_shapes($pin) [regsub -all {\s+} $shape " "]
    } elseif {$pin ne "" && [regexp {^\s+DIRECTION\s+(\w+)} $line -> direction]} {
      set lef_direction($pin) [string tolower $direction]
    } elseif {$pin ne "" && [regexp {^\s+USE\s+(\w+)} $line -> use]} {
      set lef_use($pin) $use
    } elseif {[regexp {^  END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    }
  }
  close $channel
}
read_lef $option(lef)

set problems {}
if {$macro ne $block} {
  lappend problems "macro is '$macro', not $block"
}
if {[llength $size] != 2} {
  lappend problems "no SIZE"
}
set signals {}
set supplies {}
foreach pin [array names lef_use] {
  if {$lef_use($pin) in {POWER GROUND}} {
    lappend supplies "$pin $lef_use($pin)"
  } else {
    lappend signals $pin
  }
}
if {[llength $signals] == 0} {
  lappend problems "no signal pins"
}
foreach supply {{VDD POWER} {VSS GROUND}} {
  if {$supply ni $supplies} {
    lappend problems "no supply pin '$supply'"
  }
}
result "lef $option(lef)" $problems "macro $block, SIZE $size, [llength $signals] signal pins, supplies [lsort $supplies]"

# ============================================================================
# Pins against the base revision
# ============================================================================
# The ECOs keep the outline and the partition pins, so an ECO abstract must
# hold the base's size and every pin with the same direction and shapes.
proc base_abstract {path} {
  read_lef $path
  return [list $size [array get lef_direction] [array get lef_shapes]]
}
if {[info exists option(base_lef)]} {
  lassign [base_abstract $option(base_lef)] base_size base_directions base_shapes
  array set base_direction $base_directions
  array set base_shape $base_shapes
  set problems {}
  if {$base_size ne $size} {
    lappend problems "SIZE $size, base $base_size"
  }
  foreach pin [lsort [array names base_shape]] {
    if {![info exists lef_shapes($pin)]} {
      lappend problems "base pin $pin is missing"
    } elseif {$lef_shapes($pin) ne $base_shape($pin) || $lef_direction($pin) ne $base_direction($pin)} {
      lappend problems "pin $pin differs from the base"
    }
  }
  foreach pin [lsort [array names lef_shapes]] {
    if {![info exists base_shape($pin)]} {
      lappend problems "pin $pin is not in the base"
    }
  }
  result "pins against $option(base_lef)" $problems "[array size base_shape] pins with the base's directions and shapes"
}

# ============================================================================
# Die of the routed layout
# ============================================================================
set channel [open_view $option(def)]
set units ""
set die {}
while {[gets $channel line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS\s+(\d+)} $line -> units
  if {[regexp {^DIEAREA\s+(.*);} $line -> points]} {
    set die [regexp -all -inline {\-?\d+} $points]
    break
  }
}
close $channel

set problems {}
set die_width  ?
set die_height ?
if {$units eq "" || [llength $die] < 4} {
  lappend problems "no UNITS or DIEAREA in the DEF"
} else {
  set xs [lsort -integer [lmap {x y} $die {set x}]]
  set ys [lsort -integer [lmap {x y} $die {set y}]]
  set die_width  [expr {([lindex $xs end] - [lindex $xs 0]) / double($units)}]
  set die_height [expr {([lindex $ys end] - [lindex $ys 0]) / double($units)}]
  lassign $size width height
  if {[llength $size] != 2 || abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
    lappend problems "LEF SIZE '$size' against die $die_width by $die_height"
  }
}
result "size against $option(def)" $problems "die $die_width by $die_height"

# ============================================================================
# Netlist ports
# ============================================================================
set channel [open_view $option(netlist)]
set module ""
array set netlist_direction {}
while {[gets $channel line] >= 0} {
  if {$module eq "" && [regexp {^\s*module\s+(\S+)\s*\(} $line -> name]} {
    set module $name
  } elseif {$module ne "" && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;} $line -> direction high low name]} {
    if {$high eq ""} {
      set netlist_direction($name) $direction
    } else {
      set step [expr {$high >= $low ? -1 : 1}]
      for {set bit $high} {$bit != $low + $step} {incr bit $step} {
        set netlist_direction($name\[$bit\]) $direction
      }
    }
  } elseif {$module ne "" && [regexp {^\s*(wire|endmodule)\y} $line]} {
    break
  }
}
close $channel

# Every signal pin of the LEF and no other, with the same direction
proc compare_pins {other_name other_array} {
  upvar 1 $other_array other
  set problems {}
  foreach pin [lsort [array names ::lef_use]] {
    if {$::lef_use($pin) in {POWER GROUND}} {
      continue
    }
    if {![info exists ::lef_direction($pin)]} {
      lappend problems "LEF pin $pin has no direction"
    } elseif {![info exists other($pin)]} {
      lappend problems "LEF pin $pin is missing from the $other_name"
    } elseif {$other($pin) ne $::lef_direction($pin)} {
      lappend problems "$pin is $::lef_direction($pin) in the LEF and $other($pin) in the $other_name"
    }
  }
  foreach pin [lsort [array names other]] {
    if {![info exists ::lef_direction($pin)]} {
      lappend problems "$other_name pin $pin is not in the LEF"
    }
  }
  return $problems
}

set problems [compare_pins netlist netlist_direction]
if {$module ne $block} {
  set problems [linsert $problems 0 "module is '$module', not $block"]
}
if {[array size netlist_direction] == 0} {
  lappend problems "no port declarations read"
}
result "netlist $option(netlist)" $problems "[array size netlist_direction] ports equal to the LEF pins"

# ============================================================================
# Liberty views
# ============================================================================
# Each corner is known by its nominal supply, and the two modes' views of a
# corner must differ, or one mode was written twice.
set corner_voltage {slow 0.63 typ 0.70 fast 0.77}
array set lib_text {}
foreach entry $option(libs) {
  if {![regexp {^(func|shift):(slow|typ|fast):(.+)$} $entry -> mode name path]} {
    puts "FAIL arguments: Liberty entry '$entry' is not mode:name:path"
    exit 1
  }
  set channel [open_view $path]
  set text [read $channel]
  close $channel
  set lib_text($mode,$name) $text
  set cell ""
  set pin ""
  set pg_pins {}
  set voltage ""
  array unset lib_direction
  array set lib_direction {}
  foreach line [split $text \n] {
    if {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+)} $line -> value]} {
      set voltage $value
    } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> value]} {
      set cell $value
    } elseif {[regexp {^\s*pg_pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> value]} {
      lappend pg_pins $value
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> value]} {
      set pin $value
    } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
      set lib_direction($pin) $direction
      set pin ""
    }
  }

  set problems [compare_pins Liberty lib_direction]
  if {$cell ne $block} {
    set problems [linsert $problems 0 "cell is '$cell', not $block"]
  }
  if {$voltage eq "" || abs($voltage - [dict get $corner_voltage $name]) > 0.001} {
    lappend problems "nom_voltage $voltage in a $name view"
  }
  foreach supply {VDD VSS} {
    if {$supply ni $pg_pins} {
      lappend problems "no pg_pin $supply"
    }
  }
  if {[array size lib_direction] == 0} {
    lappend problems "no pins read"
  }
  result "liberty $mode $name $path" $problems "[array size lib_direction] pins equal to the LEF pins, nom_voltage $voltage"
}
foreach name {slow typ fast} {
  set problems {}
  if {![info exists lib_text(func,$name)] || ![info exists lib_text(shift,$name)]} {
    lappend problems "no func or no shift view of $name"
  } elseif {$lib_text(func,$name) eq $lib_text(shift,$name)} {
    lappend problems "func and shift views of $name are the same"
  }
  result "liberty modes $name" $problems "func and shift views differ"
}
array unset lib_text

# ============================================================================
# Parasitics
# ============================================================================
# The header names the design. The body is not read.
foreach path $option(spefs) {
  set channel [open_view $path]
  set design ""
  for {set count 0} {$count < 40 && [gets $channel line] >= 0} {incr count} {
    if {[regexp {^\*DESIGN\s+"?([^"]+)"?} $line -> design]} {
      break
    }
  }
  close $channel
  set problems {}
  if {$design ne $block} {
    lappend problems "*DESIGN is '$design', not $block"
  }
  result "spef $path" $problems "design $design"
}

# ============================================================================
# Constraints
# ============================================================================
# Every port that the constraints name is a port of the netlist, and each
# mode has its own clock period and scan_en value.
set mode_setting {func {888 0} shift {5000 1}}
foreach entry $option(sdcs) {
  if {![regexp {^(func|shift):(.+)$} $entry -> mode path]} {
    puts "FAIL arguments: constraints entry '$entry' is not mode:path"
    exit 1
  }
  set channel [open_view $path]
  set text [read $channel]
  close $channel
  set named {}
  foreach {match list} [regexp -all -inline {get_ports\s+\{([^\}]*)\}} $text] {
    foreach port $list {
      dict set named $port 1
    }
  }
  foreach {match port} [regexp -all -inline {get_ports\s+([^\s\{\[\]]+)\]} $text] {
    dict set named $port 1
  }
  set problems {}
  foreach port [dict keys $named] {
    if {![info exists netlist_direction($port)]} {
      lappend problems "port $port of the constraints is not in the netlist"
    }
  }
  if {[dict size $named] == 0} {
    lappend problems "no ports named"
  }

  lassign [dict get $mode_setting $mode] period scan_enable
  set found_period [lindex [regexp -inline {create_clock -name clk -period ([0-9.]+) \[get_ports \{?clk\}?\]} $text] 1]
  set found_case [lindex [regexp -inline {set_case_analysis (\d) \[get_ports \{?scan_en\}?\]} $text] 1]
  if {$found_period eq "" || $found_period != $period} {
    lappend problems "clk period [expr {$found_period eq "" ? "not found" : [format %g $found_period]}] in mode $mode, not $period"
  }
  if {$found_case ne $scan_enable} {
    lappend problems "scan_en held at [expr {$found_case eq "" ? "no value" : $found_case}] in mode $mode, not $scan_enable"
  }
  result "sdc $mode $path" $problems "[dict size $named] ports named, all in the netlist; clk $period ps, scan_en $scan_enable"
}

if {$failures > 0} {
  puts "HANDOFF CHECK FAIL $block: $failures items"
  exit 1
}
puts "HANDOFF CHECK PASS $block"
