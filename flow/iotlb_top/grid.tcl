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
# M8 and M9 carry each rail every 12.5 um, so that bumps at a 50 um pitch
# for each rail land on every fourth M9 strap. At 25 um the mesh alone left
# the slices' pins 2.5% below the supply at the slices' measured power. M7
# straps run over the slices and land on their M6 supply pins; M5 and M6 stop
# at the slices' edges.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 4.65  -pitch 12.5 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 4.65  -pitch 12.5 -offset 5.0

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
# rail. Its own M5 straps every 2.16 um take its M4 rails up to M6, and stay
# 3 um clear of its pin edge on the west.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 5.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# ============================================================================
# Bumps
# ============================================================================
# Each rail gets a bump every 50 um along every fourth one of its M9 straps,
# so the bumps of a rail stand 50 um apart both ways. The list is written in the form of sign-off's
# power sources, for the IR drop check.
set bump_pitch [expr {round(50.0 * $dbu)}]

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
  set points {}
  set last_x ""
  foreach strap $straps {
    lassign $strap x y1 y2
    if {$last_x ne "" && $x - $last_x < $bump_pitch && $x != $last_x} {
      continue
    }
    set last_x $x
    for {set y [expr {$bump_pitch / 2}]} {$y < $y2} {incr y $bump_pitch} {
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
