# ============================================================================
# floorplan.tcl : L outline, slices, walk cache, pins and taps
# ============================================================================

set stage_input  ""
set stage_timing 0
source $::env(FLOW_SCRIPTS)/load.tcl

proc snap {value grid} {
  expr {round(round($value / $grid) * $grid * 1000) / 1000.0}
}

proc snap_up {value grid} {
  expr {round(ceil($value / $grid - 1e-9) * $grid * 1000) / 1000.0}
}

proc dbu {value} {
  expr {round($value * $::dbu)}
}

# ============================================================================
# Sizes
# ============================================================================
# The die follows the slices' abstract: slices 5 um from the west, south and
# north edges with 10 um channels, the strip east of them, then the notch.
# Origins sit on 0.192 um, a multiple of the M4 to M7 pitches, so that the
# slices' own tracks and pins fall on the top's tracks.
set track_grid    0.192
set edge_margin   5.0
set slice_channel 10.0
set channel_limit 12.0
set strip_width   80.0
set notch_width   80.0
set notch_height  240.0
set core_margin   1.08

set slice_master [[ord::get_db] findMaster iotlb_slice]
set slice_width  [expr {[$slice_master getWidth]  / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set slice_pitch  [snap_up [expr {$slice_height + $slice_channel}] $track_grid]
set channel      [expr {$slice_pitch - $slice_height}]
if {$channel > $channel_limit} {
  error "channel between slices is $channel um, above $channel_limit"
}

# The west margin is rounded up: rounded down to 4.992 um, the slices' east
# edge fell 0.04 um into a column of global routing cells that lay almost
# wholly over the slices, and the router charged the pins' wires to it.
set slice_x     [snap_up $edge_margin $track_grid]
set slice_y     [snap $edge_margin $track_grid]
set slice_east  [expr {$slice_x + $slice_width}]
set notch_x     [snap_up [expr {$slice_east + $strip_width}] $track_grid]
set die_width   [expr {$notch_x + $notch_width}]
set die_height  [snap_up [expr {$slice_y + 3 * $slice_pitch + $slice_height + $edge_margin}] $track_grid]
set notch_y     [expr {$die_height - $notch_height}]
puts [format "die %.3f x %.3f um, notch from %.3f %.3f, slices %.3f x %.3f um, channel %.3f um, strip %.3f um" \
  $die_width $die_height $notch_x $notch_y $slice_width $slice_height $channel [expr {$notch_x - $slice_east}]]

# ============================================================================
# Outline
# ============================================================================
# The link layer's retry buffers own the northeast corner. The die and the
# core are drawn as an L, so that no row exists there, and the corner also
# gets a blockage on every layer so that neither routes nor straps enter it.
set m $core_margin
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0  $die_width 0  $die_width $notch_y  $notch_x $notch_y \
                   $notch_x $die_height  0 $die_height] \
  -core_area [list $m $m  [expr {$die_width - $m}] $m \
                   [expr {$die_width - $m}] [expr {$notch_y - $m}] \
                   [expr {$notch_x - $m}] [expr {$notch_y - $m}] \
                   [expr {$notch_x - $m}] [expr {$die_height - $m}] \
                   $m [expr {$die_height - $m}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Pins on the notch's edges keep this gap to the blockage
set notch_gap 0.1
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [dbu [expr {$notch_x + $notch_gap}]] [dbu [expr {$notch_y + $notch_gap}]] \
    [dbu $die_width] [dbu $die_height]
}

# ============================================================================
# Slices
# ============================================================================
# Slice K is the copy whose fabric pins reach the ports fabK_*
set slices [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $slice_master} {
    continue
  }
  set port_name [[lindex [[[$inst findITerm fab_req_valid] getNet] getBTerms] 0] getName]
  if {![regexp {^fab([0-3])_req_valid$} $port_name -> index]} {
    error "slice [$inst getName] has fab_req_valid on $port_name"
  }
  dict set slices $index $inst
}
if {[dict size $slices] != 4} {
  error "found [dict size $slices] slices, not 4"
}

dict for {index inst} $slices {
  set y [expr {$slice_y + $index * $slice_pitch}]
  place_macro -macro_name [$inst getName] -location [list $slice_x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "slice %d %-24s at %8.3f %8.3f" $index [$inst getName] $slice_x $y]
}

# ============================================================================
# Walk cache
# ============================================================================
# Both macros stand in the south arm's east corner with their pins (left
# edge in R0) facing the walker to the west.
set cache_east_gap  5.0
set cache_south_gap 10.0
set cache_spacing   5.0

set cache_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend cache_macros $inst
  }
}
set cache_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cache_macros]
if {[llength $cache_macros] != 2} {
  error "found [llength $cache_macros] walk cache macros, not 2"
}

set cache_master [[lindex $cache_macros 0] getMaster]
set cache_width  [expr {[$cache_master getWidth]  / double($dbu)}]
set cache_height [expr {[$cache_master getHeight] / double($dbu)}]
set cache_x [snap [expr {$die_width - $cache_east_gap - $cache_width}] $track_grid]
set y [snap $cache_south_gap $track_grid]
foreach inst $cache_macros {
  place_macro -macro_name [$inst getName] -location [list $cache_x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "walk cache %-24s at %8.3f %8.3f" [$inst getName] $cache_x $y]
  set y [snap_up [expr {$y + $cache_height + $cache_spacing}] $track_grid]
}

# ============================================================================
# Scan flip-flops
# ============================================================================
source $::env(FLOW_SCRIPTS)/scan_swap.tcl

# ============================================================================
# Rows and blockages
# ============================================================================
# No top cell goes beside the slices or in the channels between them, which
# lead nowhere, and cells there only add wires along them. Rows are cut back
# to 2 um east of the slices, so that no tap lands there either. The west
# margin keeps a column of rows, 2 um clear of the slices, for the fabric
# ports' own buffers and hold cells, which have no other place near their
# pins. Placement keeps every other cell out of it.
set column_end  [dbu [expr {$slice_east + 2.0}]]
set margin_end  [dbu [expr {$slice_x - 2.0}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $column_end} {
    continue
  }
  set name   [$row getName]
  set site   [$row getSite]
  set orient [$row getOrient]
  set step   [$site getWidth]
  set x      [expr {[$box xMin] + int(ceil(($column_end - [$box xMin]) / double($step))) * $step}]
  set count  [expr {([$box xMax] - $x) / $step}]
  set y      [$box yMin]
  set margin_count [expr {($margin_end - [$box xMin]) / $step}]
  odb::dbRow_destroy $row
  if {$count > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $step
  }
  if {$margin_count > 0} {
    odb::dbRow_create $block ${name}_margin $site [$box xMin] $y $orient HORIZONTAL $margin_count $step
  }
}
odb::dbBlockage_create $block 0 0 $margin_end [dbu $die_height]

# The crossbars find the notch's inner corner, level with the channel
# between slices 1 and 2, by their own pins and the slices' (a fence there
# walled the south arm off from the strip and left the crossbars' gates
# outside it). From 10 um above that channel the strip is kept mostly for
# the wires that pass it, with room for repeaters only, because cells there
# crowded the wires along the slices' pins. The place stage reports where
# the crossbars landed.
set channel_12    [expr {$slice_y + $slice_pitch + $slice_height + $channel / 2.0}]
set strip_reserve [expr {$channel_12 + 10.0}]
set strip_density 20
create_blockage -region [list $slice_east $strip_reserve $notch_x $die_height] -max_density $strip_density

# The links' wires turn at the notch's inner corner, where the crossbars
# pack tightest. Cells are thinned there to leave the wires room.
set corner_density 20
create_blockage -region [list [expr {$notch_x - 25.0}] [expr {$notch_y - 30.0}] \
                              [expr {$notch_x + 25.0}] [expr {$notch_y - $m}]] -max_density $corner_density

# ============================================================================
# Taps
# ============================================================================
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2.0 -halo_width_y 2.0

# ============================================================================
# Pins
# ============================================================================
source $::env(FLOW_SCRIPTS)/pins.tcl

report_design_area
write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
