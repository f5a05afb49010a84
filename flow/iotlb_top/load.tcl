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
# Stages from the clock tree on time the slow and fast corners together, so
# that hold is repaired at the fast one. The walk cache has a single view.
if {![info exists stage_corners]} {
  set stage_corners {}
}
if {[llength $stage_corners] > 0} {
  define_corners {*}$stage_corners
  foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
  foreach {corner lib} [list slow $::env(SLICE_LIB) fast $::env(SLICE_FAST_LIB)] {
    if {![file exists $lib]} {
      error "no slice timing view at $lib for the $corner corner"
    }
    read_liberty -corner $corner $lib
    puts "slice timing view, $corner: $lib"
  }
} else {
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
