# ============================================================================
# gate.tcl : placed slice held to constraints, macros and supplies
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
load_stage 4_gpl
if {[info exists ::env(GATE_EXTRA_SDC)]} {
  read_sdc $::env(GATE_EXTRA_SDC)
}

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set faults 0

# Planted faults, for the bad-input run only
set planted [expr {[info exists ::env(GATE_FAULT)] ? $::env(GATE_FAULT) : ""}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {$planted eq "macro"} {
  set first [lindex $macros 0]
  set other [[lindex $macros 1] getBBox]
  $first setPlacementStatus PLACED
  $first setLocation [$other xMin] [$other yMin]
}
if {$planted eq "supply"} {
  foreach iterm [[lindex $macros 0] getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
      $iterm disconnect
    }
  }
}

# ============================================================================
# Endpoints
# ============================================================================
if {![check_setup -unconstrained_endpoints]} {
  puts "GATE FAIL unconstrained endpoints"
  incr faults
}

# ============================================================================
# Macros
# ============================================================================
set grid [[$block getTech] getManufacturingGrid]
for {set i 0} {$i < [llength $macros]} {incr i} {
  set inst [lindex $macros $i]
  set box  [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "GATE FAIL macro [$inst getName] outside the core"
    incr faults
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "GATE FAIL macro [$inst getName] off the manufacturing grid"
    incr faults
  }
  if {![$inst isFixed]} {
    puts "GATE FAIL macro [$inst getName] not fixed"
    incr faults
  }
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set near [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
        [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      puts "GATE FAIL macros [$inst getName] and [[lindex $macros $j] getName] overlap"
      incr faults
    }
  }
}

# ============================================================================
# Supplies
# ============================================================================
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  puts "GATE FAIL $open_supplies supply pins on no supply net"
  incr faults
}

if {$faults} {
  error "gate: $faults faults in the placed slice"
}
puts "GATE PASS [llength $macros] macros, every endpoint constrained, every supply pin connected"
