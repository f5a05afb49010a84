# ============================================================================
# flat_design.tcl : both levels loaded flat, one mode and corner
# ============================================================================

# Libraries, both netlists, the joined parasitics and the constraints, for
# the flat timing and the boundary correlation's flat reading.

# One corner a session: with several corners defined, parasitics read with
# -path did not reach the slices' nets.
set mode    $::env(MODE)
set corner  $::env(CHECK_CORNER)

# The first library sets the units that the constraints use.
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

# ============================================================================
# Netlists: the slice netlist stands in for the top's abstract
# ============================================================================
read_verilog $::env(CHECK_SLICE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design iotlb_top

set slices [get_cells u_slice*]
if {[llength $slices] != 4} {
  error "flat_design: [llength $slices] slice instances, 4 expected"
}
foreach slice $slices {
  if {[get_property $slice ref_name] ne "iotlb_slice" || ![get_property $slice is_hierarchical]} {
    error "flat_design: [get_full_name $slice] is not linked to the slice netlist"
  }
}

# ============================================================================
# Parasitics
# ============================================================================
# The joined file holds each boundary net whole, from the driver on one level
# to the loads on the other. Read apart, each level's file gave the driver
# only its own level's part of such a net, and boundary hold read up to 40 ps
# short. The split reading stays only to show that difference.
if {$::env(CHECK_PARASITIC_STYLE) eq "split"} {
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(CHECK_SLICE_SPEF)
  }
  read_spef $::env(CHECK_TOP_SPEF)
} else {
  read_spef $::env(CHECK_FLAT_SPEF)
}

# ============================================================================
# Constraints
# ============================================================================
# The slices are routed and their trees count from their clock pins. The
# top's own tree exists only from its clock-tree stage on, and until then
# the top's clocks stay ideal up to those pins. Once it is built, the port
# budgets count from the registers' mean arrival, as in the flow and at
# sign-off, so the constraints are read after the parasitics with the tree
# marked built; read before, every budget counted from an ideal edge and
# ports missed by the tree's whole latency.
if {$::env(CHECK_PROPAGATED) eq "1"} {
  set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
if {$::env(CHECK_PROPAGATED) eq "1"} {
  set_propagated_clock [all_clocks]
} else {
  set_propagated_clock [get_pins u_slice*/clk]
}

