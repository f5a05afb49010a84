# ============================================================================
# image.tcl : layout picture of a stage DEF
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VTS) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {LVT L RVT R SLVT SL} $vt]_1x_220121a.lef
}
foreach master $::env(FLOW_MACROS) {
  read_lef $platform/lef/$master.lef
}
read_def $::env(FLOW_IMAGE_DEF)

# Cells and macros only; wires, rails and straps hidden
save_image -resolution 0.25 \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Names false} \
  $::env(FLOW_IMAGE_PNG)
