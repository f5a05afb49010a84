# ============================================================================
# grid.tcl : supply grid from M1 rails to the M9 bump mesh
# ============================================================================

set stage_input  $::env(RESULTS_DIR)/1_floorplan.odb
set stage_timing 0
source $::env(FLOW_SCRIPTS)/load.tcl

# ============================================================================
# Nets
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Top grid
# ============================================================================
# M8 and M9 carry each rail every 6.25 um at the deck's largest width of
# 2 um, so that bumps at a 50 um pitch for each rail land on every eighth M9
# strap. With 1.6 um every 12.5 um, sign-off's drop was 2.6% at the walk
# cache and 2.2% at the slices' pins, mostly in the M8 and M9 mesh. M7
# straps run over the slices and land on their M6 supply pins; M5 and M6 stop
# at the slices' edges.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0   -spacing 1.125 -pitch 6.25 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 2.0   -spacing 1.125 -pitch 6.25 -offset 5.0

# Vias above M5 keep the sign-off deck's cut spacing, which is wider than
# the technology LEF's
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Slices and walk cache
# ============================================================================
define_pdn_grid -name slice -macro -cells iotlb_slice -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

# The walk cache is 16.7 um wide, so the top's M5 straps cross it once a
# rail. Its own M5 straps every 1.08 um take its M4 rails up to its own M6
# straps every 2.16 um, which the M7 straps feed. They stay 3 um clear of
# its pin edge on the west.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12  -spacing 0.42  -pitch 1.08 -offset 5.0
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078

# ============================================================================
# Column beside the slices' east pins
# ============================================================================
# The gcells just east of the slices carry the top's densest vertical
# wiring, where the slices' east pins meet the buses that run along them,
# and an M7 strap closes about nine M7 tracks, a whole gcell's. Over the
# die's height, no M7 strap enters the half pitch east of the slices' edge,
# so the strap that overhangs the edge goes too, and the M6 straps feed the
# cells there from the next M7 strap east. The blockage only keeps pdngen
# out and goes once the grid is built.
source $::env(FLOW_SCRIPTS)/strip_box.tcl
set column_width [expr {round(5.4 * $dbu)}]
set pin_column [odb::dbObstruction_create $block [$tech findLayer M7] \
  $strip_x1 0 [expr {$strip_x1 + $column_width}] [[$block getDieArea] yMax]]

pdngen
odb::dbObstruction_destroy $pin_column
check_power_grid -net VDD
check_power_grid -net VSS

# ============================================================================
# Bumps
# ============================================================================
# Each rail gets a bump every 50 um along every eighth one of its M9
# straps, so the bumps of a rail stand 50 um apart both ways. The VSS
# columns are set 25 um east of the VDD columns, so that the two rails' 16 um
# pads alternate along each row and never overlap. The list is written in
# the form of sign-off's power sources, for the IR drop check.
set bump_pitch [expr {round(50.0 * $dbu)}]
set bump_start [dict create VDD {0.0 25.0} VSS {25.0 25.0}]

# A bump's pad is 16 um across and touches its strap along that length, so
# each bump feeds the strap at seven points 2.5 um apart rather than one.
set pad_steps [lmap step {-7.5 -5.0 -2.5 0.0 2.5 5.0 7.5} {expr {round($step * $dbu)}}]
set sources [open $::env(REPORTS_DIR)/2_grid_bumps.toml w]
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]
  lassign [lmap value [dict get $bump_start $net_name] {expr {round($value * $dbu)}}] x_start y_start
  set points {}
  set last_x ""
  foreach strap $straps {
    lassign $strap x y1 y2
    if {$x < $x_start || ($last_x ne "" && $x - $last_x < $bump_pitch && $x != $last_x)} {
      continue
    }
    set last_x $x
    for {set y $y_start} {$y < $y2} {incr y $bump_pitch} {
      foreach step $pad_steps {
        set point [expr {$y + $step}]
        if {$point > $y1 && $point < $y2} {
          lappend points [format {["M9", %.3f, %.3f]} [expr {$x / double($dbu)}] [expr {$point / double($dbu)}]]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "no bump site on the M9 straps of $net_name"
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
  puts "grid: [llength $points] bumps on $net_name"
}
close $sources

write_db $::env(RESULTS_DIR)/2_grid.odb
write_def $::env(RESULTS_DIR)/2_grid.def
