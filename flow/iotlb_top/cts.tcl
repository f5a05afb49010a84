# ============================================================================
# cts.tcl : clock tree, then setup and hold repair at both corners
# ============================================================================

set stage_name    5_cts
set stage_input   $::env(RESULTS_DIR)/3_place.odb
set stage_timing  1
set stage_corners {slow fast}
source $::env(FLOW_SCRIPTS)/load.tcl

# With the hold recovery the clock nets stay on M5 to M7. Routed on M4 too,
# the link transmit registers' branch came out 22 ps later than the mean at
# global route against 4 ps on the tree's estimates, near the edge of the
# sign-off's port skew window once the chains follow the gates; on M5 to M7
# the port registers lie within 13 ps of the mean.
set_routing_layers -signal M2-M7 -clock $::env(TOP_CLOCK_LAYERS)

# ============================================================================
# Walk cache clock pins
# ============================================================================
# The tree builder puts macros on a tree of their own, which clocks them
# apart from the registers they talk to. Their clock pins are taken off the
# net here and joined to the leaf net of the nearest register on the same
# clock once the tree is built. The registers on that net are noted first.
set cache_pins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  set registers {}
  foreach other [$net getITerms] {
    set master [[$other getInst] getMaster]
    if {[$master isSequential] && ![$master isBlock] && [$other getMTerm] ne "NULL"
        && [[$other getMTerm] getSigType] eq "CLOCK"} {
      lappend registers [$other getInst]
    }
  }
  if {[llength $registers] == 0} {
    error "cts: no register shares the clock net [$net getName] of [$inst getName]"
  }
  dict set cache_pins [$inst getName] $registers
  $iterm disconnect
  puts "cts: [$inst getName] clock pin taken off [$net getName], [llength $registers] registers beside it"
}

# ============================================================================
# Tree
# ============================================================================
# The tree is routed on M4 to M7 and estimated on M5, which is nearer than
# the platform's average clock wire. The slices' clock pins are balanced by
# the insertion delay of their timing views (max_clock_tree_path), so that
# their registers line up with the top's. The skew limit keeps the port
# registers well inside sign-off's 5% of the period around the mean arrival.
set_wire_rc -clock -layer M5
set tree_skew 25
source $::env(ROUTER_OPTIONS)
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  {*}[tree_skew_options $tree_skew]

# ============================================================================
# Walk cache clock pins back on the tree
# ============================================================================
# Each macro clock pin (25 fF) gets a buffer of its own, a sibling of the leaf
# buffer that drives the nearest register: same master, same input net, so
# the macro is clocked at the registers' level of the tree without loading
# their leaf. Joined to the leaf itself, two macros took its slew to 138 ps
# against sign-off's 60 ps at the typical corner.
proc distance {inst iterm} {
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "cts: net [$net getName] has no driver"
}

set cache_index 0
dict for {name registers} $cache_pins {
  set inst [$block findInst $name]
  set iterm [$inst findITerm clk]
  set nearest ""
  set best ""
  foreach register $registers {
    set d [distance $register $iterm]
    if {$best eq "" || $d < $best} {
      set best $d
      set nearest $register
    }
  }
  set leaf [[$nearest findITerm CLK] getNet]
  set leaf_buffer [[net_driver $leaf] getInst]
  set parent ""
  foreach input [$leaf_buffer getITerms] {
    if {[$input isInputSignal]} {
      set parent [$input getNet]
    }
  }
  if {$parent eq "" || $parent eq "NULL"} {
    error "cts: leaf buffer [$leaf_buffer getName] of [$leaf getName] has no input net"
  }
  set master [$leaf_buffer getMaster]
  set buffer [odb::dbInst_create $block $master "clkbuf_cache_$cache_index"]
  set net [odb::dbNet_create $block "clknet_cache_$cache_index"]
  $net setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $parent
    } elseif {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  $iterm connect $net
  # Beside the register, between it and the macro's pin; legalized below
  lassign [$iterm getAvgXY] found px py
  set rx [[$nearest getBBox] xMin]
  set ry [[$nearest getBBox] yMin]
  $buffer setLocation [expr {($rx + int($px)) / 2}] [expr {($ry + int($py)) / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clock pin on %s (%s from %s, sibling of %s), beside %s (%.1f um)" \
    $name [$net getName] [$master getName] [$parent getName] [$leaf_buffer getName] \
    [$nearest getName] [expr {$best / double($dbu)}]]
  incr cache_index
}

# ============================================================================
# Constraints on the built tree
# ============================================================================
# Port budgets count from the tree's mean arrival once it is built, so the
# SDC is read again
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# ============================================================================
# Repair
# ============================================================================
# Inputs with no hold budget need about 70 ps of delay at the slow corner
# into the gated receive buffers, some 2,700 bits. The kit's hold buffers
# (HB*xp67), which the platform's pattern bars with the weak cells, give it
# with fewer cells than plain buffers do.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set hold_margin 10
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew > $::env(REPORTS_DIR)/5_cts_skew.rpt
report_clock_latency -include_internal_latency >> $::env(REPORTS_DIR)/5_cts_skew.rpt
source $::env(FLOW_SCRIPTS)/timing.tcl

write_db $::env(RESULTS_DIR)/5_cts.odb
write_def $::env(RESULTS_DIR)/5_cts.def
