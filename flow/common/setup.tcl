# ============================================================================
# setup.tcl : libraries, settings and stage database handling
# ============================================================================

set flow_block    $::env(FLOW_BLOCK)
set flow_build    $::env(FLOW_BUILD)
set flow_dir      $::env(FLOW_DIR)
set platform_dir  $::env(PLATFORM_DIR)
set flow_corner   [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]

source [file join $flow_dir $flow_block settings.tcl]
set_thread_count $::env(FLOW_THREADS)

# ============================================================================
# Technology and cell views
# ============================================================================
set vt_tags {}
foreach vt $::env(FLOW_VTS) {
  lappend vt_tags [string map {LVT L RVT R SLVT SL} $vt]
}
set base_tag [lindex $vt_tags 0]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $::env(FLOW_MACROS) {
  read_lef $platform_dir/lef/$master.lef
}

# ============================================================================
# Timing views of one corner
# ============================================================================
proc corner_libraries {corner} {
  set libs {}
  foreach vt $::env(FLOW_VTS) {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach file [glob -nocomplain $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*] {
        if {![string match *250407* $file]} {
          lappend libs $file
        }
      }
    }
  }
  foreach master $::env(FLOW_MACROS) {
    lappend libs $::platform_dir/lib/NLDM/$master.lib
  }
  return $libs
}

# Stages after the clock tree time the slow and fast corners together, so
# that hold is repaired where it is tightest.
if {[info exists ::env(FLOW_CORNERS)]} {
  define_corners {*}$::env(FLOW_CORNERS)
  foreach corner $::env(FLOW_CORNERS) {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [corner_libraries $flow_corner] {
    read_liberty $lib
  }
}

# Weak and unscannable cells stay out of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*}

# ============================================================================
# Stage databases
# ============================================================================
proc flow_hook {name} {
  set ::flow_hook_point $name
  if {[info exists ::env(ROUTER_HOOK)] && $::env(ROUTER_HOOK) ne ""} {
    source $::env(ROUTER_HOOK)
  }
}

proc read_constraints {} {
  set ::MODE [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
  foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
  }
  source $::platform_dir/setRC.tcl
  flow_hook constraints
}

proc load_stage {name} {
  read_db [file join $::flow_build $name.odb]
  read_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {name {def 0}} {
  write_db [file join $::flow_build $name.odb]
  if {$def} {
    write_def [file join $::flow_build $name.def]
  }
}

proc report_file {name} {
  return [file join $::flow_build reports $name]
}
file mkdir [file join $flow_build reports]
