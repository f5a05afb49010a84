# ============================================================================
# load.tcl : views, design and constraints for one stage
# ============================================================================

set_thread_count $::env(NUM_CORES)

# ============================================================================
# Physical views
# ============================================================================
if {$stage_input eq ""} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# ============================================================================
# Timing views
# ============================================================================
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# Without the slice's view, paths into and out of the slices are untimed
if {[file exists $::env(SLICE_LIB)]} {
  read_liberty $::env(SLICE_LIB)
  puts "slice timing view: $::env(SLICE_LIB)"
} else {
  puts "WARNING: no slice timing view at $::env(SLICE_LIB); slice paths are untimed"
}

# ============================================================================
# Design
# ============================================================================
if {$stage_input eq ""} {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
} else {
  read_db $stage_input
}

if {$stage_timing} {
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Repair cells, as the platform bars them
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
