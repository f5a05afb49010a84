# ============================================================================
# top_database.tcl : a routed top's database and parasitics, read only
# ============================================================================

# Sourced by the top's measurement scripts, which set check_name and
# check_prefix first. PREFIX_DB names the database, PREFIX_SPEF_DIR the
# folder of its stage's slow and fast SPEF, or PREFIX_ESTIMATE=placement
# times it on placement estimates instead. PREFIX_REPORT is the report
# written. Nothing is written to the database.
foreach name [list ${check_prefix}_DB ${check_prefix}_REPORT] {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$check_name: $name is not set"
  }
}
set database $::env(${check_prefix}_DB)
set report   $::env(${check_prefix}_REPORT)
set spef_dir [expr {[info exists ::env(${check_prefix}_SPEF_DIR)] ? $::env(${check_prefix}_SPEF_DIR) : ""}]
set estimate [expr {[info exists ::env(${check_prefix}_ESTIMATE)] ? $::env(${check_prefix}_ESTIMATE) : ""}]

if {![file readable $database]} {
  error "$check_name: no database at '$database'"
}
set spef_files {}
if {$estimate eq "placement"} {
  set parasitics "placement estimates"
} elseif {$estimate ne ""} {
  error "$check_name: unknown estimate '$estimate', only placement"
} else {
  if {$spef_dir eq ""} {
    error "$check_name: neither ${check_prefix}_SPEF_DIR nor ${check_prefix}_ESTIMATE=placement is set"
  }
  foreach corner {slow fast} {
    set spef [file join $spef_dir [file rootname [file tail $database]]_$corner.spef]
    if {![file readable $spef]} {
      error "$check_name: no $corner parasitics at '$spef'"
    }
    dict set spef_files $corner $spef
  }
  set parasitics "extracted ([dict get $spef_files slow], [dict get $spef_files fast])"
}

# ============================================================================
# Design, corners and parasitics
# ============================================================================
set stage_input   $database
set stage_timing  1
set stage_corners {slow fast}
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
set_propagated_clock [all_clocks]

# Names as they stand, brackets taken literally
proc exact {name} {
  string map {[ \\[ ] \\]} $name
}

if {[dict size $spef_files] > 0} {
  dict for {corner spef} $spef_files {
    read_spef -corner $corner $spef
  }

  # Drivers without parasitics are allowed only where nothing is loaded
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "$check_name: parasitic annotation report not read"
  }
  if {$partial > 0} {
    error "$check_name: $partial drivers with partial parasitics"
  }
  foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]
        && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins [exact $name]]] -filter "direction == input"]] > 0} {
      error "$check_name: loaded driver $name has no parasitics"
    }
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Library flags of a master, read once
set master_flags [dict create]
proc flags_of {master_name} {
  global master_flags check_name
  if {![dict exists $master_flags $master_name]} {
    set cell [lindex [get_lib_cells -quiet */$master_name] 0]
    if {$cell eq ""} {
      error "$check_name: no timing view of $master_name"
    }
    dict set master_flags $master_name [dict create \
      buffer [get_property $cell is_buffer] inverter [get_property $cell is_inverter] \
      gate [get_property $cell is_clock_gate] sequential [get_property $cell is_sequential]]
  }
  return [dict get $master_flags $master_name]
}
