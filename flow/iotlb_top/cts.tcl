# ============================================================================
# cts.tcl : clock tree, then setup and hold repair at both corners
# ============================================================================

set stage_name    5_cts
set stage_input   $::env(RESULTS_DIR)/3_place.odb
set stage_timing  1
set stage_corners {slow fast}
source $::env(FLOW_SCRIPTS)/load.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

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
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew $tree_skew

# ============================================================================
# Walk cache clock pins back on the tree
# ============================================================================
proc distance {inst iterm} {
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}
}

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
  $iterm connect $leaf
  puts [format "cts: %s clock pin on %s, beside %s (%.1f um)" $name [$leaf getName] \
    [$nearest getName] [expr {$best / double($dbu)}]]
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
# Slice clock pins
# ============================================================================
# The fabric ports run from the west edge straight into and out of the
# slices, with no hold budget and no row in the margin for a delay, so their
# hold rests on the slice's clock alone: inputs want it early, outputs late.
# Balanced at the slow corner, a slice far up the die gets its clock late at
# the fast one, where wire counts for more. Each slice's leaf buffer is
# therefore tried on its own net and up to two levels higher, in three
# sizes, and kept where the worst fabric hold of both corners is best.
set leaf_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc worst_hold {corner pins} {
  set worst ""
  foreach path_end [find_timing_paths -corner $corner -path_delay min -group_path_count 1 -through $pins] {
    set worst [expr {[$path_end slack] * 1e12}]
  }
  return $worst
}

proc fabric_hold {name} {
  set inputs  [get_pins "$name/fab_req_valid $name/fab_req_flit* $name/fab_rsp_ready"]
  set outputs [get_pins "$name/fab_req_ready $name/fab_rsp_valid $name/fab_rsp_flit*"]
  set worst {}
  foreach corner {slow fast} {
    lappend worst [worst_hold $corner $inputs] [worst_hold $corner $outputs]
  }
  return $worst
}

set slice_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "iotlb_slice"} {
    lappend slice_insts $inst
  }
}

estimate_parasitics -placement
foreach inst $slice_insts {
  set name [$inst getName]
  set leaf [net_driver [[$inst findITerm clk] getNet]]
  set first_net [[$leaf findITerm A] getNet]
  set nets [list $first_net]
  set net $first_net
  for {set level 0} {$level < 2} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    lappend nets $net
  }
  set first_master [[$leaf getMaster] getName]
  set best ""
  foreach net $nets {
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $net
    foreach size $leaf_sizes {
      $leaf swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set holds [fabric_hold $name]
      set score [tcl::mathfunc::min {*}$holds]
      puts [format "cts: %s leaf %s on %s: fabric hold in/out %s ps" $name $size [$net getName] \
        [join [lmap value $holds {format %.1f $value}] /]]
      if {$best eq "" || $score > [lindex $best 0]} {
        set best [list $score $net $size]
      }
    }
  }
  lassign $best score net size
  [$leaf findITerm A] disconnect
  [$leaf findITerm A] connect $net
  $leaf swapMaster [[ord::get_db] findMaster $size]
  puts [format "cts: %s leaf %s on %s (was %s on %s), worst fabric hold %.1f ps" \
    $name $size [$net getName] $first_master [$first_net getName] $score]

  # A tree buffer left without loads goes
  if {$net ne $first_net && [llength [$first_net getITerms]] == 1} {
    odb::dbInst_destroy [net_driver $first_net]
    odb::dbNet_destroy $first_net
  }
}
estimate_parasitics -placement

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
