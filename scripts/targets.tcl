# ============================================================================
# targets.tcl : SLVT share, channel and strip widths on a DEF
# ============================================================================

set platform  $::env(PLATFORM_DIR)
set level     $::env(CHECK_LEVEL)
set def_file  $::env(CHECK_DEF)
set_thread_count $::env(CHECK_THREADS)

# Specification's limits
set slvt_limit_pct   28.0
set channel_limit_um 12.0
set strip_need_um    76.0

set failures 0
proc result {ok name detail} {
  puts [format "%s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

# ============================================================================
# Design
# ============================================================================
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# SLVT share of the level's own cells
# ============================================================================
# Taps, fillers and decaps are physical only and stay out of both counts.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} { continue }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
if {$cells == 0} {
  result 0 slvt_share "no standard cells in $def_file"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  result [expr {$share <= $slvt_limit_pct}] slvt_share \
    [format "%.2f %% (%d of %d cells), at most %.0f %%" $share $slvt $cells $slvt_limit_pct]
}

# ============================================================================
# Channels and strip (top only)
# ============================================================================
if {$level eq "top"} {
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "iotlb_slice"} {
      set box [$inst getBBox]
      lappend slices [list [$box yMin] [$box yMax] [$box xMax] [$inst getName]]
    }
  }
  if {[llength $slices] != 4} {
    result 0 channels "[llength $slices] slices placed, 4 expected"
  } else {
    set slices [lsort -integer -index 0 $slices]
    set widest 0.0
    set widths {}
    for {set k 1} {$k < 4} {incr k} {
      set width [expr {double([lindex $slices $k 0] - [lindex $slices [expr {$k - 1}] 1]) / $dbu}]
      lappend widths [format %.3f $width]
      set widest [expr {max($widest, $width)}]
    }
    result [expr {$widest <= $channel_limit_um && $widest > 0.0}] channels \
      "[join $widths {, }] um, at most $channel_limit_um um"
  }

  # The notch's inner corner is the outline's one vertex that lies on no
  # edge of the bounding box; read_def keeps only the box, so the DEF is read.
  set handle [open $def_file]
  set header [read $handle 200000]
  close $handle
  if {![regexp {DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;} $header -> points]} {
    result 0 strip "no DIEAREA in $def_file"
  } else {
    set xs {}
    set ys {}
    set vertices {}
    foreach {- x y} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $points] {
      lappend xs $x
      lappend ys $y
      lappend vertices [list $x $y]
    }
    set x_min [tcl::mathfunc::min {*}$xs]
    set x_max [tcl::mathfunc::max {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set y_max [tcl::mathfunc::max {*}$ys]
    set inner {}
    foreach vertex $vertices {
      lassign $vertex x y
      if {$x != $x_min && $x != $x_max && $y != $y_min && $y != $y_max} { lappend inner $vertex }
    }
    if {[llength $inner] != 1 || [llength $slices] == 0} {
      result 0 strip "outline is not an L with slices ([llength $inner] inner corners)"
    } else {
      set slice_east 0
      foreach slice $slices {
        set slice_east [expr {max($slice_east, [lindex $slice 2])}]
      }
      set strip [expr {double([lindex $inner 0 0] - $slice_east) / $dbu}]
      result [expr {$strip >= $strip_need_um}] strip \
        [format "%.3f um from the slices' east edge to the notch, at least %.0f um" $strip $strip_need_um]
    }
  }
}

puts [format "targets %s: %s" $level [expr {$failures == 0 ? "PASS" : "FAIL"}]]
exit [expr {$failures == 0 ? 0 : 1}]
