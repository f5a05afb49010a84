# ============================================================================
# scan_stitch.tcl : top scan chains by location
# ============================================================================

# Chains 40 to 63 belong to the top. Each chain holds flip-flops of one
# clock root and edge only. Gated branches of one root share chains, since
# the gates pass the clock in shift. With TOP_CHAIN_ORDER = gate a chain
# runs through one gate's flip-flops before it moves on to the next gate's:
# neighbours behind different gates share only the top of the tree, and
# each such hop needs hold padding against the derates on the rest.
set chain_first 40
set chain_count 24
set chain_limit 600
set band_height 10.8
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# ============================================================================
# Scan flip-flops by clock
# ============================================================================
# A clock net is followed back through clock buffers, and through clock
# gates too unless the first gate is asked for. It gives the root port's
# name, or the first gate's ("ungated" where no gate is met).
proc clock_trace {net want_gate} {
  for {set hops 0} {$hops < 64} {incr hops} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {$want_gate ? "ungated" : [[lindex [$net getBTerms] 0] getName]}]
    }
    set input "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        if {$want_gate} {
          return [$inst getName]
        }
        set input [$inst findITerm CLK]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set input [$inst findITerm A]
      }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [expr {$want_gate ? "ungated" : [$net getName]}]
}

set groups [dict create]
set gates [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set key "[clock_trace $clock_net 0] $edge"
  dict lappend groups $key $inst
  dict set gates [$inst getName] [clock_trace $clock_net 1]
  incr total
}
if {$total == 0} {
  error "no scan flip-flops to stitch"
}

# Chains are shared out by size, at least one a group
set shares [dict create]
set given 0
dict for {key members} $groups {
  set share [expr {max(1, int(floor($chain_count * [llength $members] / double($total))))}]
  dict set shares $key $share
  incr given $share
}
while {$given < $chain_count} {
  set worst ""
  set worst_load 0.0
  dict for {key members} $groups {
    set load [expr {[llength $members] / double([dict get $shares $key])}]
    if {$load > $worst_load} {
      set worst $key
      set worst_load $load
    }
  }
  dict incr shares $worst
  incr given
}
if {$given > $chain_count} {
  error "[dict size $groups] clock groups need more than $chain_count chains"
}

# ============================================================================
# Ports
# ============================================================================
# The RTL leaves the top's scan outputs tied or fed through. Any driver is
# taken off, and the port gets a net of its own.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# A driver left with no other load (the tie or buffer that held the output)
# is removed.
proc free_output {name} {
  set bterm [$::block findBTerm $name]
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 1} {
    $bterm disconnect
    set net [odb::dbNet_create $::block "${name}_chain"]
    $bterm connect $net
  }
  return $net
}

# ============================================================================
# Chains
# ============================================================================
# Flip-flops are ordered along horizontal bands, east and west in turn, and
# each group's order is cut into its chains. A chain runs from its southern
# end, where the scan pins are.
proc center_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc band_order {a b} {
  lassign [center_of $a] ax ay
  lassign [center_of $b] bx by
  set band_a [expr {int($ay / $::band_height)}]
  set band_b [expr {int($by / $::band_height)}]
  if {$band_a != $band_b} {
    return [expr {$band_a - $band_b}]
  }
  if {$band_a % 2 == 0} {
    return [expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}]
  }
  return [expr {$ax > $bx ? -1 : ($ax < $bx ? 1 : 0)}]
}

# Within a clock group, each gate's flip-flops are ordered along bands, and
# the gates follow one another from the nearest end of the next: the
# ungated flip-flops first, then at each step the gate whose first or last
# flip-flop lies nearest to the end so far.
proc distance {a b} {
  lassign [center_of $a] ax ay
  lassign [center_of $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc gate_order {members} {
  set by_gate [dict create]
  foreach inst $members {
    dict lappend by_gate [dict get $::gates [$inst getName]] $inst
  }
  set runs {}
  dict for {gate flops} $by_gate {
    lappend runs [lsort -command band_order $flops]
  }
  set start [lsearch -exact [dict keys $by_gate] ungated]
  if {$start < 0} {
    set start 0
  }
  set ordered [lindex $runs $start]
  set runs [lreplace $runs $start $start]
  while {[llength $runs] > 0} {
    set tail [lindex $ordered end]
    set best ""
    set best_index 0
    set best_reverse 0
    set index 0
    foreach run $runs {
      foreach {end reverse} [list [lindex $run 0] 0 [lindex $run end] 1] {
        set d [distance $tail $end]
        if {$best eq "" || $d < $best} {
          set best $d
          set best_index $index
          set best_reverse $reverse
        }
      }
      incr index
    }
    set run [lindex $runs $best_index]
    if {$best_reverse} {
      set run [lreverse $run]
    }
    lappend ordered {*}$run
    set runs [lreplace $runs $best_index $best_index]
  }
  return $ordered
}

set chain $chain_first
dict for {key members} $groups {
  if {$::env(TOP_CHAIN_ORDER) eq "gate"} {
    set ordered [gate_order $members]
  } else {
    set ordered [lsort -command band_order $members]
  }
  set share [dict get $shares $key]
  set length [expr {int(ceil([llength $ordered] / double($share)))}]
  if {$length > $chain_limit} {
    error "clock group $key needs chains of $length flip-flops, above $chain_limit"
  }
  for {set part 0} {$part < $share} {incr part} {
    set flops [lrange $ordered [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
    if {[llength $flops] == 0} {
      error "chain $chain of clock group $key is empty"
    }
    if {[lindex [center_of [lindex $flops end]] 1] < [lindex [center_of [lindex $flops 0]] 1]} {
      set flops [lreverse $flops]
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $flops {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $previous
      }
    }

    # A buffer keeps the port's load off the last flip-flop's own net
    set out_net [free_output "scan_out\[$chain\]"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $flops end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set crossings 0
    for {set index 1} {$index < [llength $flops]} {incr index} {
      if {[dict get $gates [[lindex $flops $index] getName]] ne [dict get $gates [[lindex $flops $index-1] getName]]} {
        incr crossings
      }
    }
    puts [format "scan: chain %2d %5d flip-flops on %s, %d gate crossings" $chain [llength $flops] $key $crossings]
    incr chain
  }
}
