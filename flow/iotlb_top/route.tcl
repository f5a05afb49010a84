# ============================================================================
# route.tcl : global and detailed route, fill, final DEF and parasitics
# ============================================================================

set stage_name    6_route
set stage_input   $::env(RESULTS_DIR)/5_cts.odb
set stage_timing  1
set stage_corners {slow fast}
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# The slices' obstructions close M1 to M6, so top wires cross them on M7
set_routing_layers -signal M2-M7 -clock $::env(TOP_CLOCK_LAYERS)
set_global_routing_layer_adjustment M2-M7 0.25

# ============================================================================
# Global route and repair
# ============================================================================
# Hold was repaired with a 10 ps margin after the tree. On global routes the
# repair aims at 5 ps, which keeps the ends that moved most on the routed
# wires (the receive buffers behind the link ports) clear of a miss once
# routed, and pads with plain buffers (about 4,400). The hold recovery
# frees the kit's hold cells, which pad an end with one cell where plain
# buffers take two or three, and aims at 10 ps: at 5 ps two link inputs
# missed hold at the slow corner by 3.7 ps in sign-off, whose port budgets
# count from a register that the stage's own reading of the mean arrival
# does not pick (about 2,300 hold cells).
set hold_margin $::env(TOP_ROUTE_HOLD_MARGIN)

# With the hold recovery, the repair also keeps 20 ps of setup on the paths
# that it pads (TOP_ROUTE_SETUP_KEEP). The fabric inputs into the slices read
# up to 25 ps faster on global routes than routed, and a second hold cell on
# fab3_rsp_ready once left +0.2 ps of setup at sign-off with 40 ps of hold.
set hold_options [list -hold_margin $hold_margin]
if {$::env(TOP_ROUTE_SETUP_KEEP) > 0} {
  lappend hold_options -setup_margin $::env(TOP_ROUTE_SETUP_KEEP)
}
if {$::env(TOP_ROUTE_HOLD_CELLS)} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}
global_route -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/6_route_congestion_first.rpt

# Slew and load were repaired after the tree. Here repair_design would add
# some 3,000 buffers on nets over the slices against crosstalk, which no
# limit asks for, and they overflow the slices' east edges.
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold {*}$hold_options

# Hold cells with slow edges
# The hold cells are weak, and one that drives a walk cache input alone
# left its edge over the cells' 320 ps limit. Each hold cell whose edge
# comes within a tenth of the limit becomes a plain buffer, and hold is
# repaired again ahead of it, where the load is small.
proc slow_hold_cells {limit} {
  set report $::env(REPORTS_DIR)/6_route_hold_slew.rpt
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators > $report
  set cells {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(hold\S*)/Y\s} $line -> name]} {
      lappend cells $name
    }
  }
  close $channel
  return [lsort -unique $cells]
}

set slew_limit 320
for {set round 0} {$round < 3} {incr round} {
  set cells [slow_hold_cells [expr {0.9 * $slew_limit}]]
  puts "route: [llength $cells] hold cells with slow edges"
  if {[llength $cells] == 0} {
    break
  }
  foreach name $cells {
    set inst [$block findInst $name]
    regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt
    $inst swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt]
  }
  estimate_parasitics -global_routing
  repair_timing -hold {*}$hold_options
}
set_max_transition $slew_limit [current_design]

detailed_placement
check_placement -verbose
global_connect

# Routes again over the repaired cells, and the strip's count is taken from
# this one
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/6_route_congestion.rpt
source $::env(FLOW_SCRIPTS)/strip.tcl

# A few gcells over by some tracks are left to the detailed router, which
# has the quarter of each layer that the adjustment holds back, and whose
# violations judge them. Detailed routing takes under a minute here, so the
# stage stops only at an overflow that it could not clear.
set overflow_limit 100
set track_limit    5
set worst_overflow 0
set channel [open $congestion_file]
while {[gets $channel line] >= 0} {
  if {[regexp {congestion:([0-9]+)} $line -> over]} {
    set worst_overflow [expr {max($worst_overflow, $over)}]
  }
}
close $channel
if {$markers > $overflow_limit || $worst_overflow > $track_limit} {
  error "route: $markers overflowing gcells after global route ($strip_markers in the strip), up to $worst_overflow tracks"
}
puts "route: $markers overflowing gcells ($strip_markers in the strip), up to $worst_overflow tracks, go to detailed routing"

# ============================================================================
# Detailed route
# ============================================================================
detailed_route -output_drc $::env(REPORTS_DIR)/6_route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7

# ============================================================================
# Routed hold round at the slices' pins
# ============================================================================
# The slices' fast views read hold at the slices' pins up to about 10 ps
# better than flat timing of both levels (boundary correlation): a view
# lumps the slice's wire behind a pin into the pin's capacitance, which
# slows the top's driver in the view's reading. Global routes also read the
# fabric inputs of slice 0 up to 11 ps better than their routed wires. On
# the extracted wires, a routed repair round pads every end that misses
# hold, with TOP_ROUTE_SLICE_HOLD_EXTRA ps more hold uncertainty at the
# slices' clock pins (slice_hold.tcl), so that each slice pin keeps more
# through the views than they hide; setup is kept, and the clock tree is
# not touched.
if {$::env(TOP_ROUTE_SLICE_HOLD_EXTRA) > 0} {
  source $::env(FLOW_SCRIPTS)/slice_hold.tcl
  slice_hold_round $::env(TOP_ROUTE_SLICE_HOLD_EXTRA) 0 $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# ============================================================================
# Fill
# ============================================================================
set fillers {}
foreach vt {L SL} {
  foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# ============================================================================
# Save
# ============================================================================
write_db $::env(RESULTS_DIR)/6_route.odb
write_def $::env(RESULTS_DIR)/6_route.def
write_def $::env(RESULTS_DIR)/final.def

# ============================================================================
# Parasitics and routed timing
# ============================================================================
# ASAP7 has one set of extraction rules, so both corners get the same wires.
# Extraction drops the router's patches, which is why it follows the save.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner $stage_corners {
  write_spef $::env(RESULTS_DIR)/6_route_$corner.spef
}
foreach corner $stage_corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_route_$corner.spef
}
report_clock_skew > $::env(REPORTS_DIR)/6_route_skew.rpt
source $::env(FLOW_SCRIPTS)/timing.tcl
