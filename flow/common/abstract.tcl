# ============================================================================
# abstract.tcl : block LEF with pins and full obstructions
# ============================================================================

# Every routing layer up to the block's top layer is closed over the die,
# so that the level above crosses the block only above it. The writer
# closes the layers that hold shapes; the empty ones get an obstruction
# here first.
proc write_block_lef {path top_layer skip_layers} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set die   [$block getDieArea]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    if {[lsearch -exact $skip_layers [$layer getName]] < 0} {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    if {[$layer getName] eq $top_layer} {
      break
    }
  }
  write_abstract_lef -bloat_occupied_layers $path
}
