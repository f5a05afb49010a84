# ============================================================================
# top_power.tcl : top power and static drop, typical corner
# ============================================================================

set_thread_count $::env(CHECK_THREADS)

set out $::env(CHECK_OUT)
file mkdir $out
set failures 0

# A report left by an earlier run must not stand for this one, since the IR
# split reads it.
file delete -force $out/top_ir.json

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# A missing input ends the run here, since no figure after it would mean
# anything.
proc stop {message} {
  puts "FAIL $message"
  puts "top power and drop: FAIL"
  exit 1
}

proc read_text {path} {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Scalar of one table in a TOML file, e.g. ir_drop_pct of [limits]
proc toml_value {path table key} {
  set section ""
  foreach line [split [read_text $path] "\n"] {
    if {[regexp {^\s*\[([A-Za-z0-9_.]+)\]\s*(#.*)?$} $line -> name]} {
      set section $name
    } elseif {$section eq $table
              && [regexp {^\s*([A-Za-z0-9_.]+)\s*=\s*([-0-9.eE+]+)\s*(#.*)?$} $line -> name value]
              && $name eq $key} {
      return $value
    }
  }
  stop "no $key in \[$table\] of $path"
}

# ============================================================================
# Corner, limits and fixed powers
# ============================================================================
set supply_volts 0.7
set activity     $::env(CHECK_ACTIVITY)
set slice_scale  $::env(CHECK_SLICE_SCALE)
set limit_pct    [toml_value $::env(CHECK_LIMITS) limits ir_drop_pct]
set cache_mw     [toml_value $::env(CHECK_LIMITS) power macro_mw.fakeram_256x64]

# The slice's own power comes from the workload of its whole sign-off run
# (run iotlb_slice_signoff_1), as the runs table keeps it.
set slice_mw ""
foreach line [split [read_text $::env(CHECK_RUNS)] "\n"] {
  lassign [split $line ,] name figure value
  if {$name eq "iotlb_slice" && $figure eq "power_mw"} {
    set slice_mw $value
  }
}
if {![string is double -strict $slice_mw] || $slice_mw <= 0} {
  stop "no slice power_mw in $::env(CHECK_RUNS)"
}
foreach {label value} [list activity $activity "slice scale" $slice_scale] {
  if {![string is double -strict $value] || $value <= 0} {
    stop "$label '$value' is not a positive number"
  }
}
set slice_mw [expr {$slice_mw * $slice_scale}]

# ============================================================================
# Supply sources
# ============================================================================
# Every non-blank line of a source list must hold only points, commas and
# brackets. Anything else fails, so that a point is never dropped unseen.
set point_pattern {\[\s*"([A-Za-z0-9]+)"\s*,\s*(-?[0-9]+(?:\.[0-9]*)?)\s*,\s*(-?[0-9]+(?:\.[0-9]*)?)\s*\]}
set sources_path $::env(CHECK_SOURCES)
set section ""
set open_net ""
set depth 0
set number 0
foreach line [split [read_text $sources_path] "\n"] {
  incr number
  set text [regsub {#.*$} $line ""]
  if {$open_net eq ""} {
    if {[regexp {^\s*\[\[?([A-Za-z0-9_.]+)\]\]?\s*$} $text -> name]} {
      set section $name
      continue
    }
    if {$section ne "power" || ![regexp {^\s*sources\.([A-Za-z0-9_]+)\s*=\s*(.*)$} $text -> open_net text]} {
      continue
    }
    if {[info exists points($open_net)]} {
      stop "$sources_path line $number: second list for $open_net"
    }
    set points($open_net) {}
  }
  foreach {match layer x y} [regexp -all -inline $point_pattern $text] {
    lappend points($open_net) [list $layer $x $y]
  }
  set rest [regsub -all $point_pattern $text ""]
  if {![regexp {^[\s,\[\]]*$} $rest]} {
    stop "$sources_path line $number: unparsed source line '[string trim $line]'"
  }
  incr depth [expr {[regexp -all {\[} $rest] - [regexp -all {\]} $rest]}]
  if {$depth == 0} {
    set open_net ""
  }
}
if {$open_net ne ""} {
  stop "$sources_path: list of $open_net is not closed"
}
foreach net_name {VDD VSS} {
  if {![info exists points($net_name)] || [llength $points($net_name)] == 0} {
    stop "$sources_path: no sources.$net_name under \[power\]"
  }
  puts [format "sources %-3s %3d points from %s" $net_name [llength $points($net_name)] $sources_path]
}

# ============================================================================
# Design
# ============================================================================
set db_path $::env(CHECK_DB)
if {![file readable $db_path]} {
  stop "no routed database $db_path"
}
read_db $db_path
foreach lib $::env(CHECK_LIBS) {
  if {![file readable $lib]} {
    stop "no Liberty file $lib"
  }
  read_liberty $lib
}
set MODE $::env(MODE)
read_sdc $::env(CHECK_SDC)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Every cell with signal pins needs a timing view, or its power is lost
set missing {}
foreach master_name [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set master [[ord::get_db] findMaster $master_name]
  set signal_pins [llength [lsearch -all -inline -not -regexp \
    [lmap term [$master getMTerms] {$term getSigType}] {POWER|GROUND}]]
  if {$signal_pins > 0 && [llength [get_lib_cells -quiet */$master_name]] == 0} {
    lappend missing $master_name
  }
}
if {[llength $missing] > 0} {
  fail "no Liberty view for [join $missing {, }]"
}

# The walk cache and the slices draw the fixed powers given above
set slices {}
set caches {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    iotlb_slice    { lappend slices [$inst getName] }
    fakeram_256x64 { lappend caches [$inst getName] }
  }
}
if {[llength $slices] != 4 || [llength $caches] != 2} {
  fail "found [llength $slices] slices and [llength $caches] walk cache macros, not 4 and 2"
}

# ============================================================================
# Parasitics
# ============================================================================
# ASAP7 has one set of extraction rules, which the typical corner takes too
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

# ============================================================================
# Activity
# ============================================================================
# No simulated activity exists for the top outside sign-off, so inputs and
# the outputs of every register, slice and walk cache macro take one stated
# activity. Clocks follow the constraints.
set clock_period [get_property [get_clocks clk] period]
set launch_pins [all_registers -output_pins]
foreach name [concat $slices $caches] {
  set launch_pins [concat $launch_pins [get_pins -quiet -filter "direction == output" $name/*]]
}
set_power_activity -input -activity $activity -duty 0.5
set_power_activity -pins $launch_pins -activity $activity -duty 0.5
puts [format "activity %.3f transitions a cycle of clk (%.0f ps), duty 0.5, on every input and on %d register, slice and macro outputs" \
  $activity $clock_period [llength $launch_pins]]

# ============================================================================
# Power
# ============================================================================
set power_file $out/power.json
report_power -format json -digits 6 > $power_file
set power_text [read_text $power_file]
set number_pattern {(-?[0-9.]+(?:e[-+]?[0-9]+)?)}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  set pattern "\"$group\":\\s*."
  foreach kind {internal switching leakage total} {
    append pattern "\\s*\"$kind\":\\s*$number_pattern,?"
  }
  if {![regexp $pattern $power_text -> internal switching leakage total]} {
    stop "no $group group in $power_file"
  }
  dict set groups $group [dict create internal $internal switching $switching leakage $leakage total $total]
}

# Own cells are every group but the macros, whose Liberty power is replaced
# by the fixed figures
foreach kind {internal switching leakage} {
  set own($kind) 0.0
  foreach group {Sequential Combinational Clock Pad} {
    set own($kind) [expr {$own($kind) + 1e3 * [dict get $groups $group $kind]}]
  }
}
set own_mw    [expr {$own(internal) + $own(switching) + $own(leakage)}]
set clock_mw  [expr {1e3 * [dict get $groups Clock total]}]
set macro_mw  [expr {[llength $caches] * $cache_mw}]
set slices_mw [expr {[llength $slices] * $slice_mw}]
set total_mw  [expr {$own_mw + $macro_mw + $slices_mw}]
if {$own_mw <= 0 || $total_mw <= 0} {
  fail "power of the top's own cells is zero"
}

puts ""
puts "power at the typical corner, $supply_volts V, mode $MODE (mW)"
puts [format "  %-36s %9.3f" "own cells, internal" $own(internal)]
puts [format "  %-36s %9.3f" "own cells, switching" $own(switching)]
puts [format "  %-36s %9.3f" "own cells, leakage" $own(leakage)]
puts [format "  %-36s %9.3f" "own cells, all" $own_mw]
puts [format "  %-36s %9.3f" "  of which clock network" $clock_mw]
puts [format "  %-36s %9.3f" "walk cache, [llength $caches] x $cache_mw" $macro_mw]
puts [format "  %-36s %9.3f" "slices, [llength $slices] x [format %.4f $slice_mw]" $slices_mw]
puts [format "  %-36s %9.3f" "total" $total_mw]
puts [format "  %-36s %9.3f" "(walk cache by its Liberty, not used)" [expr {1e3 * [dict get $groups Macro total]}]]
puts ""

# ============================================================================
# Grid resistance
# ============================================================================
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# They take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

foreach name $slices {
  set_pdnsim_inst_power -inst $name -power [expr {$slice_mw * 1e-3}]
}
foreach name $caches {
  set_pdnsim_inst_power -inst $name -power [expr {$cache_mw * 1e-3}]
}

# ============================================================================
# Static drop per rail
# ============================================================================
set worst_pct 0.0
set worst_mv  0.0
foreach net_name {VDD VSS} net_volts [list $supply_volts 0.0] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "$net_name: no such net"
    continue
  }

  # Each point must lie on a wire of the net in its layer, which must be the
  # top layer of the net's grid, where the analysis places its sources.
  set top_layer ""
  set top_level 0
  set wires {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      lappend wires [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$layer getRoutingLevel] > $top_level} {
        set top_level [$layer getRoutingLevel]
        set top_layer [$layer getName]
      }
    }
  }
  set source_file $out/$net_name.vsrc
  set handle [open $source_file w]
  set placed 0
  foreach point $points($net_name) {
    lassign $point layer x y
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set width 0
    foreach wire $wires {
      lassign $wire wire_layer x1 y1 x2 y2
      if {$wire_layer eq $layer && $px >= $x1 && $px <= $x2 && $py >= $y1 && $py <= $y2} {
        set width [expr {min($x2 - $x1, $y2 - $y1) / double($dbu)}]
        break
      }
    }
    if {$layer ne $top_layer} {
      fail "$net_name: source ($x, $y) is on $layer, not on the grid's top layer $top_layer"
    } elseif {$width == 0} {
      fail "$net_name: source ($x, $y) lies on no $layer wire of the net"
    } else {
      # Each source covers the width of the strap under it
      puts $handle [format "%.3f, %.3f, %.3f, %.3f" $x $y $width $net_volts]
      incr placed
    }
  }
  close $handle
  if {$placed == 0} {
    fail "$net_name: no source on the grid"
    continue
  }

  set_pdnsim_net_voltage -net $net_name -voltage $net_volts
  set voltage_file $out/$net_name.voltage.csv
  set current_file $out/$net_name.current.csv
  file delete -force $voltage_file $current_file
  if {[catch {analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $voltage_file \
                -enable_em -em_outfile $current_file} message]} {
    fail "$net_name: analysis stopped: $message"
    continue
  }

  # Worst drop over every instance pin on the rail
  set handle [open $voltage_file]
  gets $handle header
  set rows 0
  set worst ""
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst term layer x y volts
    if {![string is double -strict $volts]} {
      fail "$net_name: unparsed line of $voltage_file: $line"
      break
    }
    set drop [expr {abs($net_volts - $volts)}]
    if {$worst eq "" || $drop > [lindex $worst 0]} {
      set worst [list $drop $inst $x $y]
    }
    incr rows
  }
  close $handle
  if {$rows == 0} {
    fail "$net_name: no node in $voltage_file"
    continue
  }

  # Wire and via of the largest current
  set handle [open $current_file]
  gets $handle header
  set peak_wire ""
  set peak_via ""
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amps
    set item [list $amps "$layer0 ($x0, $y0) to $layer1 ($x1, $y1)"]
    if {$layer0 eq $layer1} {
      if {$peak_wire eq "" || $amps > [lindex $peak_wire 0]} { set peak_wire $item }
    } elseif {$peak_via eq "" || $amps > [lindex $peak_via 0]} {
      set peak_via $item
    }
  }
  close $handle

  lassign $worst drop inst x y
  set drop_mv  [expr {1e3 * $drop}]
  set drop_pct [expr {100.0 * $drop / $supply_volts}]
  set ok [expr {$drop_pct <= $limit_pct}]
  if {!$ok} {
    incr failures
  }
  puts [format "%s %-3s worst drop %6.2f mV  %5.2f %%  at most %.1f %%  (%d sources, %d pins)" \
    [expr {$ok ? "PASS" : "FAIL"}] $net_name $drop_mv $drop_pct $limit_pct $placed $rows]
  puts [format "     worst pin: %s at (%s, %s)" $inst $x $y]
  foreach {label peak} [list wire $peak_wire via $peak_via] {
    if {$peak ne ""} {
      puts [format "     largest %s current: %.2f mA, %s" $label [expr {1e3 * [lindex $peak 0]}] [lindex $peak 1]]
    }
  }
  set worst_pct [expr {max($worst_pct, $drop_pct)}]
  set worst_mv  [expr {max($worst_mv, $drop_mv)}]
  set judged($net_name) 1
}

# ============================================================================
# Result
# ============================================================================
# The worse rail goes out in the shape of a sign-off report, for the sum of
# both levels' drops.
if {[info exists judged(VDD)] && [info exists judged(VSS)]} {
  set handle [open $out/top_ir.json w]
  puts $handle [format {{"verdict": "%s", "figures": {"ir_drop_pct": %.4f, "ir_drop_mv": %.3f, "power_mw": %.3f}, "source": "%s"}} \
    [expr {$failures == 0 ? "PASS" : "FAIL"}] $worst_pct $worst_mv $total_mw $db_path]
  close $handle
} else {
  fail "drop of both rails not judged"
}

puts "top power and drop: [expr {$failures == 0 ? "PASS" : "FAIL"}]"
exit [expr {$failures == 0 ? 0 : 1}]
