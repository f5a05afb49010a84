# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================

proc scan_master {name} {
  return [[ord::get_db] findMaster $name]
}

proc scan_enable_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Drive a pin from a net, dropping the tie cell that held it before.
proc scan_reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set driver [[lindex [$old getITerms] 0] getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
      }
    }
  }
  $iterm connect $net
}

# Replace a cell by one with more pins: the new cell takes the old one's
# name and nets, pin by pin.
proc scan_replace {block inst master} {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}_unscanned"
  set scan [odb::dbInst_create $block $master $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  return $scan
}

# ============================================================================
# Swap
# ============================================================================
# ASAP7's scan flop SDFH has only QN, so DFFHQN swaps one for one. A flop
# with Q (DFFHQx4) takes SDFHx4 with an inverter on D, which keeps its
# function; its chain inverts there like every other stage.
proc scan_swap {block scan_enable report_name} {
  set enable_net [scan_enable_net $block $scan_enable]
  set swapped 0
  set inverted 0
  set gates 0
  set left {}
  set inverter [scan_master INVx2_ASAP7_75t_$::base_tag]

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive tag]} {
      set inst [scan_replace $block $inst [scan_master SDFHx${drive}_ASAP7_75t_$tag]]
      incr swapped
    } elseif {[regexp {^DFFHQx4_ASAP7_75t_(\w+)$} $master_name -> tag]} {
      set d_net [[$inst findITerm D] getNet]
      set q_net [[$inst findITerm Q] getNet]
      [$inst findITerm D] disconnect
      [$inst findITerm Q] disconnect
      set inst [scan_replace $block $inst [scan_master SDFHx4_ASAP7_75t_$tag]]
      set name [$inst getName]
      set invert [odb::dbInst_create $block $inverter "${name}_scan_invert"]
      set inner [odb::dbNet_create $block "${name}_scan_d"]
      [$invert findITerm A] connect $d_net
      [$invert findITerm Y] connect $inner
      [$inst findITerm D] connect $inner
      if {$q_net ne "NULL"} {
        [$inst findITerm QN] connect $q_net
      }
      incr inverted
    } elseif {[string match ICG* $master_name]} {
      scan_reconnect [$inst findITerm SE] $enable_net
      incr gates
      continue
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend left "[$inst getName] ($master_name)"
      continue
    } else {
      continue
    }
    [$inst findITerm SE] connect $enable_net
  }

  set report [open [report_file $report_name] w]
  puts $report [format "%-36s %6d" "flops swapped (QN)" $swapped]
  puts $report [format "%-36s %6d" "flops swapped with an inverter (Q)" $inverted]
  puts $report [format "%-36s %6d" "clock gates on scan enable" $gates]
  puts $report [format "%-36s %6d" "sequential cells left out" [llength $left]]
  foreach entry $left {
    puts $report "  $entry"
  }
  close $report
  return [expr {$swapped + $inverted}]
}

# ============================================================================
# Stitch
# ============================================================================
# Flops are cut into horizontal bands of equal count, one chain a band.
# Each chain runs west through the lower half of its band and back east
# through the upper half, so that it starts and ends near the east edge.
proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_no_end {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan_stitch {block chains limit no_end report_name} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [scan_center $inst] x y
      lappend flops [list $x $y $inst]
    }
  }
  set count [llength $flops]
  if {$count > $chains * $limit} {
    error "scan: $count flops do not fit $chains chains of $limit"
  }

  set flops [lsort -integer -index 1 $flops]
  set report [open [report_file $report_name] w]
  puts $report [format "%-6s %6s  %-40s %s" chain length first last]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set begin [expr {$chain * $count / $chains}]
    set end   [expr {($chain + 1) * $count / $chains - 1}]
    set band  [lrange $flops $begin $end]
    set half  [expr {[llength $band] / 2}]
    set order [concat \
      [lsort -integer -decreasing -index 0 [lrange $band 0 [expr {$half - 1}]]] \
      [lsort -integer -index 0 [lrange $band $half end]]]
    set insts {}
    foreach entry $order {
      lappend insts [lindex $entry 2]
    }

    # Never end on a synchroniser's first stage
    set last [expr {[llength $insts] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![scan_no_end [[lindex $insts $index] getName] $no_end]} {
        break
      }
    }
    if {$index < 0} {
      error "scan: chain $chain holds only flops that may not end it"
    }
    if {$index != $last} {
      set keep [lindex $insts $index]
      set insts [lreplace $insts $index $index]
      lappend insts $keep
    }

    set source [[scan_enable_net $block "scan_in\[$chain\]"] getName]
    set net [$block findNet $source]
    foreach inst $insts {
      scan_reconnect [$inst findITerm SI] $net
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $qn connect $net
      }
    }

    # The RTL ties each scan output low until it is stitched
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    if {$old ne "NULL"} {
      $out disconnect
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    $out connect $net

    puts $report [format "%-6d %6d  %-40s %s" $chain [llength $insts] \
      [[lindex $insts 0] getName] [[lindex $insts end] getName]]
  }
  close $report
  return $count
}

# ============================================================================
# Scan enable tree
# ============================================================================
# Loads are cut by location into groups of at most the fanout, one buffer a
# group at its centre, level by level up to the port. The tree is kept out
# of later repairs so that every level stays within the fanout.
proc scan_groups {entries fanout} {
  set count  [llength $entries]
  set groups [expr {($count + $fanout - 1) / $fanout}]
  set strips [expr {int(ceil(sqrt($groups)))}]
  set groups_per_strip [expr {($groups + $strips - 1) / $strips}]
  set strip_size [expr {$groups_per_strip * $fanout}]
  set result {}
  set entries [lsort -integer -index 1 $entries]
  for {set begin 0} {$begin < $count} {incr begin $strip_size} {
    set strip [lsort -integer -index 0 [lrange $entries $begin [expr {$begin + $strip_size - 1}]]]
    set size [expr {([llength $strip] + $groups_per_strip - 1) / $groups_per_strip}]
    for {set first 0} {$first < [llength $strip]} {incr first $size} {
      lappend result [lrange $strip $first [expr {$first + $size - 1}]]
    }
  }
  return $result
}

proc scan_enable_tree {block port fanout buffer_name} {
  set root [scan_enable_net $block $port]
  set buffer [scan_master $buffer_name]
  set entries {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [scan_center [$iterm getInst]] x y
      lappend entries [list $x $y $iterm]
    }
  }

  set level 0
  set made 0
  set names {}
  while {[llength $entries] > $fanout} {
    set next {}
    set index 0
    foreach group [scan_groups $entries $fanout] {
      # Cells and nets take different names, as a netlist needs
      set name "scan_enable_${level}_$index"
      set inst [odb::dbInst_create $block $buffer "${name}_buffer"]
      set net  [odb::dbNet_create $block $name]
      set x 0
      set y 0
      foreach entry $group {
        lassign $entry load_x load_y iterm
        $iterm disconnect
        $iterm connect $net
        incr x $load_x
        incr y $load_y
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      [$inst findITerm Y] connect $net
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend names $name
      lappend next [list $x $y [$inst findITerm A]]
      incr index
      incr made
    }
    set entries $next
    incr level
  }
  foreach entry $entries {
    set iterm [lindex $entry 2]
    if {[$iterm getNet] ne $root} {
      $iterm connect $root
    }
  }
  foreach name $names {
    set_dont_touch [get_cells ${name}_buffer]
    set_dont_touch [get_nets $name]
  }
  return $made
}
