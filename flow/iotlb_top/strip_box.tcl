# ============================================================================
# strip_box.tcl : outline of the strip beside slices 2 and 3
# ============================================================================

# The strip lies between slices 2 and 3 and the notch: from the slices' east
# edge to the notch's west edge, and from the bottom of slice 2 to the top of
# slice 3. Both are found from the layout. The crossbars' corner below it is
# counted with the rest of the die.
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "iotlb_slice"} {
    lappend slice_boxes [$inst getBBox]
  }
}
set notch_box ""
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M9"} {
    set notch_box [$obstruction getBBox]
  }
}
if {[llength $slice_boxes] != 4 || $notch_box eq ""} {
  error "strip: slices or notch blockage not found"
}
set slice_boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $slice_boxes]
set strip_x1 [[lindex $slice_boxes 2] xMax]
set strip_x2 [$notch_box xMin]
set strip_y1 [[lindex $slice_boxes 2] yMin]
set strip_y2 [[lindex $slice_boxes 3] yMax]
