# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

# Arguments are name=value words, then the RTL files:
#   top out sdc lib_dir macro_libs threads parameters blackboxes mode like
set settings [dict create threads 4 parameters {} blackboxes {} macro_libs {} mode func like {}]
set rtl_files {}
foreach word $argv {
  if {[regexp {^(\w+)=(.*)$} $word -> name value]} {
    dict set settings $name $value
  } else {
    lappend rtl_files $word
  }
}
foreach name {top out sdc lib_dir} {
  if {![dict exists $settings $name]} {
    error "synth.tcl: $name=... is missing"
  }
}
set top [dict get $settings top]
set out [dict get $settings out]
file mkdir $out

set_thread_count [dict get $settings threads]

# ============================================================================
# Libraries
# ============================================================================
# LVT at the slow corner is the base and comes first, since the first library
# sets the units (ps, fF). SLVT follows for late paths. The macros' views are
# in ns and go last.
set lib_dir [dict get $settings lib_dir]
foreach flavour {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_*.lib]
}
foreach macro [dict get $settings macro_libs] {
  read_liberty $lib_dir/NLDM/$macro.lib
}

# Cells barred from mapping
# Weak x1p/xp cells follow the platform. Scan flip-flops are swapped in by the
# layout scripts. DFFHQx4 and DFFLQx4 have no scan twin. DFFASRHQNx1 stays for
# the reset synchronisers alone, because the kit has no scan flip-flop with an
# asynchronous reset. Clock gates are not inferred, so the instantiated one
# needs no exception.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# ============================================================================
# Design rules and registers
# ============================================================================
# Registers keep their source names and polarity, so that the sign-off RTL
# comparison and the equivalence check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ============================================================================
# RTL
# ============================================================================
set read_options [list -top $top]
foreach parameter [dict get $settings parameters] {
  lappend read_options -parameter $parameter
}
foreach box [dict get $settings blackboxes] {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$rtl_files

# ============================================================================
# Constraints
# ============================================================================
set MODE [dict get $settings mode]
read_sdc -read_dir /opt/signoff [dict get $settings sdc]

# ============================================================================
# Synthesis
# ============================================================================
# An ECO revision is built like its base (like=choices of the base), so
# that the difference in cells is the patch and not a new draw of the rest.
set build_options [list -stages $out/stages]
if {[dict get $settings like] ne ""} {
  lappend build_options -like [dict get $settings like]
}
synthesize {*}$build_options

# ============================================================================
# Results
# ============================================================================
write_netlist $out/synth.v
write_register_record $out/registers.txt
report_choices > $out/choices.txt
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 10 > $out/timing.txt
report_worst_slack -max > $out/slack.txt
report_worst_slack -min >> $out/slack.txt
