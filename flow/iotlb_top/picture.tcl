# ============================================================================
# picture.tcl : layout picture of a stage, from its DEF
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells are too small to draw at this scale, so their density is shown as a
# heat map, with the supply straps and taps hidden. A routed layout shows its
# signal wires instead.
if {[info exists ::env(PICTURE_WIRES)]} {
  save_image -width 640 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Instances/StdCells/* false} \
    $::env(PICTURE_PNG)
} else {
  save_image -width 640 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    -display_option {"Heat Maps/Placement Density" true} \
    $::env(PICTURE_PNG)
}
