# ============================================================================
# eco_edit.tcl : functional patch on a routed database
# ============================================================================

set ::eco_touched  [dict create]
set ::eco_created  {}
set ::eco_removed  {}
set ::eco_new_nets [dict create]
set ::eco_cell_of  [dict create]
set ::eco_flop_insts {}
set ::eco_flop_hooks {}
set ::eco_swapped_pins 0
set ::eco_unverified_pins {}

# A new flip-flop takes the scan flip-flop that the base swapped its kind for
proc eco_scan_master {name} {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> drive tag]} {
    error "eco: no scan flip-flop for $name"
  }
  return SDFHx${drive}_ASAP7_75t_$tag
}

proc eco_touch {net} {
  if {$net ne "" && $net ne "NULL"} {
    dict set ::eco_touched [$net getName] 1
  }
}

proc eco_escaped {name} {
  if {[string first "\\" $name] >= 0} {
    return $name
  }
  return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

proc eco_block {} {
  return [ord::get_db_block]
}

# Router-inserted buffers keep names of their own; synthesized cells are
# numbered (_123_) or carry a register's name.
proc eco_inserted_buffer {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|HB)} $master]} {
    return 0
  }
  return [expr {![regexp {^_[0-9]+_$} [$inst getName]] && [string first . [$inst getName]] < 0}]
}

proc eco_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eco_load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# ============================================================================
# Net references of the patch
# ============================================================================
proc eco_name {name} {
  return "eco_[string map {. _ $ _ [ _ ] _ \\ {}} $name]"
}

proc eco_new_net {name} {
  if {![dict exists $::eco_new_nets $name]} {
    set net [odb::dbNet_create [eco_block] [eco_name $name]]
    if {$net eq "NULL"} {
      error "eco: cannot create net for $name"
    }
    dict set ::eco_new_nets $name $net
  }
  return [dict get $::eco_new_nets $name]
}

proc eco_ref_net {ref} {
  set kind [lindex $ref 0]
  set block [eco_block]
  if {$kind eq "new"} {
    return [eco_new_net [lindex $ref 1]]
  }
  # An input port reaches logic only through its port buffer
  if {$kind eq "port"} {
    set bterm [$block findBTerm [lindex $ref 1]]
    if {$bterm eq "NULL"} {
      error "eco: no port [lindex $ref 1]"
    }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return [[eco_output_iterm [[lindex $loads 0] getInst]] getNet]
    }
    return $net
  }
  set inst [$block findInst [lindex $ref 1]]
  if {$inst eq "NULL"} {
    error "eco: base driver [lindex $ref 1] is not in the database"
  }
  set iterm [$inst findITerm [lindex $ref 2]]
  if {$iterm eq "NULL"} {
    error "eco: base driver [lindex $ref 1] has no pin [lindex $ref 2]"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [eco_name "[lindex $ref 1]_[lindex $ref 2]"]]
    $iterm connect $net
  }
  return $net
}

# Nets that later repairs must leave alone (the scan enable tree) take the
# new pin with their guard lifted for that one call.
proc eco_connect {iterm net} {
  set guarded [$net isDoNotTouch]
  if {$guarded} {
    $net setDoNotTouch 0
  }
  $iterm connect $net
  if {$guarded} {
    $net setDoNotTouch 1
  }
  eco_touch $net
}

# Move a pin to another net
proc eco_move {iterm net} {
  set old [$iterm getNet]
  eco_touch $old
  if {$old ne "NULL" && [$old isDoNotTouch]} {
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch 1
  } else {
    $iterm disconnect
  }
  eco_connect $iterm $net
}

# The pin to reconnect for a load: back through buffers that the router
# added for this load alone, so that its hold buffers stay in front of it.
proc eco_load_iterm {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return $iterm
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL" || [eco_load_count $net] != 1} {
      return $iterm
    }
    set inst [$driver getInst]
    if {![eco_inserted_buffer $inst]} {
      return $iterm
    }
    set iterm [$inst findITerm A]
  }
}

# ============================================================================
# Patch
# ============================================================================
proc eco_apply {scan_master_of} {
  set block [eco_block]
  set db [ord::get_db]

  # Nets driven anew keep their name and loads
  foreach entry $::eco_redrive {
    lassign $entry cell pin ref
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      error "eco: base driver $cell is not in the database"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    eco_touch $net
    $iterm disconnect
    if {[lindex $ref 0] eq "new"} {
      set name [lindex $ref 1]
      if {[dict exists $::eco_new_nets $name]} {
        set target [dict get $::eco_new_nets $name]
        foreach load [$net getITerms] {
          eco_move $load $target
        }
        foreach bterm [$net getBTerms] {
          $bterm disconnect
          $bterm connect $target
        }
      } else {
        dict set ::eco_new_nets $name $net
      }
    } else {
      set target [eco_ref_net $ref]
      foreach load [$net getITerms] {
        eco_move $load $target
      }
      foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $target
      }
    }
  }

  # New gates and flip-flops
  foreach entry $::eco_cells {
    lassign $entry name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master [eco_name $name]]
    dict set ::eco_cell_of $name $inst
    lappend ::eco_created $inst
  }
  foreach entry $::eco_flops {
    lassign $entry name master_name
    set master [$db findMaster [{*}$scan_master_of $master_name]]
    # The database holds a register's name with its brackets escaped, as
    # the base's registers have them; a bare bracket reads as a bus index
    # in the DEF and the netlists written from it.
    set inst [odb::dbInst_create $block $master [eco_escaped $name]]
    if {$inst eq "NULL"} {
      error "eco: cannot create flip-flop $name"
    }
    dict set ::eco_cell_of $name $inst
    lappend ::eco_created $inst
    lappend ::eco_flop_insts $inst
  }
  # A new flip-flop's clock comes from a leaf net later, not from the root
  set flop_names [lmap entry $::eco_flops {lindex $entry 0}]
  foreach entry $::eco_connections {
    lassign $entry name pin ref
    if {$pin eq "CLK" && [lsearch -exact $flop_names $name] >= 0} {
      continue
    }
    set inst [dict get $::eco_cell_of $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $name has no pin $pin"
    }
    # An output whose function the base already has stays open
    if {[$iterm isOutputSignal] && [lindex $ref 0] ne "new"} {
      continue
    }
    eco_connect $iterm [eco_ref_net $ref]
  }

  # Loads that take the new functions
  foreach entry $::eco_sinks {
    lassign $entry cell pin ref old
    set net [eco_ref_net $ref]
    if {$cell eq ""} {
      set bterm [$block findBTerm $pin]
      set old [$bterm getNet]
      set driver [eco_driver $old]
      if {$driver ne "NULL" && [eco_inserted_buffer [$driver getInst]]} {
        eco_move [eco_load_iterm [[$driver getInst] findITerm A]] $net
      } else {
        eco_touch $old
        $bterm disconnect
        $bterm connect $net
        eco_touch $net
      }
      continue
    }
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      error "eco: load $cell is not in the database"
    }
    set iterm [eco_swapped_pin $inst $pin $old]
    eco_move [eco_load_iterm $iterm] $net
  }
}

# Whether a pin's net comes from a given driver, through buffers and
# inverters, with as many inverters mod 2 as in the base
proc eco_pin_source {iterm source} {
  set net [$iterm getNet]
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[lindex $source 0] eq "port" && [llength $bterms] > 0 &&
        [[lindex $bterms 0] getName] eq [lindex $source 1] && $inverted == [lindex $source 2]}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^INV} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return [expr {[lindex $source 0] eq "pin" && [string map {\\ {}} [$inst getName]] eq [lindex $source 1] &&
        [[$driver getMTerm] getName] eq [lindex $source 2] && $inverted == [lindex $source 3]}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# The router swaps like pins of a gate for timing, so a load pin is found by
# the driver that its base net had. Where that driver was rebuilt, the pin
# is the one left when its like pins are found by theirs.
proc eco_swapped_pin {inst pin likes} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: load [$inst getName] has no pin $pin"
  }
  set candidates {}
  foreach other [$inst getITerms] {
    if {[$other isInputSignal] && [lsearch -exact -index 0 $likes [[$other getMTerm] getName]] >= 0} {
      lappend candidates $other
    }
  }
  set source [lindex [lsearch -inline -exact -index 0 $likes $pin] 1]
  foreach other $candidates {
    if {[eco_pin_source $other $source]} {
      if {$other ne $iterm} {
        incr ::eco_swapped_pins
      }
      return $other
    }
  }
  set left $candidates
  foreach like $likes {
    lassign $like other_pin other_source
    if {$other_pin eq $pin} {
      continue
    }
    foreach other $left {
      if {[eco_pin_source $other $other_source]} {
        set left [lsearch -all -inline -exact -not $left $other]
        break
      }
    }
  }
  if {[llength $left] == 1} {
    if {[lindex $left 0] ne $iterm} {
      incr ::eco_swapped_pins
    }
    return [lindex $left 0]
  }
  if {[llength $candidates] <= 1} {
    lappend ::eco_unverified_pins "[$inst getName]/$pin"
    return $iterm
  }
  error "eco: no pin of [$inst getName] carries the base net of $pin"
}

# ============================================================================
# Dead logic
# ============================================================================
# Combinational cells and buffers whose outputs reach nothing are removed,
# and then their drivers in turn.
proc eco_sweep {} {
  set block [eco_block]
  set candidates {}
  foreach name [dict keys $::eco_touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      set driver [eco_driver $net]
      if {$driver ne "NULL"} {
        lappend candidates [$driver getInst]
      }
    }
  }
  foreach inst [$block getInsts] {
    set iterm [eco_output_iterm $inst]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      lappend candidates $inst
    }
  }
  set removed 0
  while {[llength $candidates] > 0} {
    set inst [lindex $candidates end]
    set candidates [lrange $candidates 0 end-1]
    if {[catch {$inst getName} name]} {
      continue
    }
    set master [$inst getMaster]
    # Port buffers are held by the flow: one left without loads stays
    if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
      continue
    }
    set outputs 0
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && [eco_load_count $net] > 0} {
        set used 1
      }
    }
    if {$outputs == 0 || $used} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      eco_touch $net
      if {[$iterm isInputSignal]} {
        lappend inputs $net
      }
    }
    lappend ::eco_removed $name
    odb::dbInst_destroy $inst
    incr removed
    foreach net $inputs {
      set driver [eco_driver $net]
      if {$driver ne "NULL"} {
        lappend candidates [$driver getInst]
      }
    }
  }

  # Nets left without pins
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset ::eco_touched [$net getName]
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

# ============================================================================
# Placement
# ============================================================================
proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each new cell starts at the mean place of the placed pins on its nets,
# and is legalized later. Nets of many pins count by their driver only.
# A cell that the patch anchors to a base cell (the driver of the net in
# front of whose loads it is spliced) starts at that cell instead, unless
# the sweep removed the anchor.
proc eco_seed_places {} {
  set placed [dict create]
  set anchored [dict create]
  if {[info exists ::eco_anchors]} {
    foreach entry $::eco_anchors {
      lassign $entry name anchor
      if {![dict exists $::eco_cell_of $name]} {
        error "eco: anchored cell $name is not in the patch"
      }
      set inst [dict get $::eco_cell_of $name]
      set base [[eco_block] findInst $anchor]
      if {$base eq "NULL" && [lsearch -exact $::eco_removed $anchor] >= 0} {
        # The anchor drove only the moved loads and was swept
        continue
      }
      if {$base eq "NULL"} {
        error "eco: anchor $anchor of $name is not in the database"
      }
      lassign [eco_centre $base] x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
      dict set anchored [$inst getName] 1
    }
  }
  for {set round 0} {$round < 4} {incr round} {
    foreach inst $::eco_created {
      if {[dict exists $anchored [$inst getName]]} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        set others [$net getITerms]
        if {[llength $others] > 12} {
          set driver [eco_driver $net]
          set others [expr {$driver eq "NULL" ? {} : [list $driver]}]
        }
        foreach other $others {
          set peer [$other getInst]
          if {$peer eq $inst} {
            continue
          }
          if {[lsearch -exact $::eco_created $peer] >= 0 && ![dict exists $placed [$peer getName]]} {
            continue
          }
          lassign [eco_centre $peer] x y
          lappend xs $x
          lappend ys $y
        }
        foreach bterm [$net getBTerms] {
          foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
          }
        }
      }
      if {[llength $xs] == 0} {
        continue
      }
      set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
      set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
  foreach inst $::eco_created {
    if {![dict exists $placed [$inst getName]]} {
      error "eco: no placed neighbour for [$inst getName]"
    }
  }
}

# Only new and resized cells move: every other cell is locked while the
# placer legalizes, and gets its status back after.
proc eco_legalize {movable} {
  set block [eco_block]
  set moving [dict create]
  foreach inst $movable {
    dict set moving [$inst getName] 1
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    dict set before [$inst getName] [list $status {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $moving [$inst getName]] && $status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      continue
    }
    lassign [dict get $before $name] status x y orient
    if {$status eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
    lassign [$inst getLocation] new_x new_y
    if {![dict exists $moving $name] && ($new_x != $x || $new_y != $y || [$inst getOrient] ne $orient)} {
      incr moved
    }
    if {$new_x != $x || $new_y != $y} {
      foreach iterm [$inst getITerms] {
        eco_touch [$iterm getNet]
      }
    }
  }
  foreach inst $movable {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        eco_touch $net
      }
    }
  }
  return $moved
}

# ============================================================================
# New flip-flops: clock leaf and scan chain
# ============================================================================
proc eco_scan_flops {} {
  set flops {}
  foreach inst [[eco_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $::eco_created $inst] < 0} {
      lappend flops $inst
    }
  }
  return $flops
}

# The scan input that a net reaches through buffers, as the pin on that
# net that leads there and the scan input itself; an empty list where the
# net reaches a port of the given name or nothing.
proc eco_scan_reach {net {port ""}} {
  set queue {}
  foreach iterm [$net getITerms] {
    lappend queue [list $iterm $iterm 0]
  }
  if {$port ne "" && [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
    return {}
  }
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] first iterm depth
    set queue [lrange $queue 1 end]
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]])} {
      return [list $first $iterm]
    }
    if {$depth >= 10 || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set out [[eco_output_iterm $inst] getNet]
    if {$out eq "NULL"} {
      continue
    }
    if {$port ne "" && [lsearch -exact [lmap bterm [$out getBTerms] {$bterm getName}] $port] >= 0} {
      return {}
    }
    foreach next [$out getITerms] {
      lappend queue [list $first $next [expr {$depth + 1}]]
    }
  }
  return {}
}

proc eco_scan_successor {inst} {
  return [eco_scan_reach [[$inst findITerm QN] getNet]]
}

# Root of a clock net, through the tree's buffers and inverters: a port or
# the output pin of a clock gate
proc eco_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list port [[lindex $bterms 0] getName]]
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [list pin [$inst getName] [[$driver getMTerm] getName]]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        break
      }
    }
  }
  return {}
}

# Clock roots compare by their words, without the names' escapes
proc eco_clock_key {root} {
  return [join [lmap word $root {string map {\\ {}} $word}] " "]
}

# The clock root that the patch gives a new flip-flop
proc eco_flop_clock {name} {
  foreach entry $::eco_connections {
    lassign $entry cell pin ref
    if {[eco_escaped $cell] eq [eco_escaped $name] && $pin eq "CLK"} {
      return $ref
    }
  }
  error "eco: no clock for $name in the patch"
}

# Each new flip-flop takes the clock leaf and scan enable net of the
# nearest scan flip-flop on the same clock root, and follows it in its
# chain.
proc eco_hook_flops {report} {
  set flops [eco_scan_flops]
  set roots [dict create]
  set channel [open $report w]
  puts $channel [format "%-44s %-36s %-28s %s" "new flip-flop" "scan predecessor" "clock net" "scan enable net"]
  foreach inst $::eco_flop_insts {
    lassign [eco_centre $inst] x y
    set ranked {}
    foreach flop $flops {
      lassign [eco_centre $flop] fx fy
      lappend ranked [list [expr {abs($fx - $x) + abs($fy - $y)}] $flop]
    }
    # Where chains run through one clock gate's flip-flops at a time
    # (ECO_CHAIN_GATES), the nearest flip-flop whose successor sits behind
    # the same gate is taken first, and the new one lands inside its gate's
    # part of the chain
    set same_gate [expr {[info exists ::env(ECO_CHAIN_GATES)] && $::env(ECO_CHAIN_GATES)}]
    set chosen ""
    set fallback ""
    set root [eco_flop_clock [$inst getName]]
    foreach entry [lsort -integer -index 0 $ranked] {
      set flop [lindex $entry 1]
      set clock_net [[$flop findITerm CLK] getNet]
      if {![dict exists $roots [$clock_net getName]]} {
        dict set roots [$clock_net getName] [eco_clock_root $clock_net]
      }
      if {[eco_clock_key [dict get $roots [$clock_net getName]]] ne [eco_clock_key $root]} {
        continue
      }
      set successor [eco_scan_successor $flop]
      if {[llength $successor] != 2 || [string match *sync*stage* [$flop getName]]} {
        continue
      }
      if {!$same_gate} {
        set chosen $flop
        break
      }
      set next_inst [[lindex $successor 1] getInst]
      set next_clock [$next_inst findITerm CLK]
      if {$next_clock ne "NULL" && [$next_clock getNet] ne "NULL"
          && [eco_clock_key [eco_clock_root [$next_clock getNet]]] eq [eco_clock_key $root]} {
        set chosen $flop
        break
      }
      if {$fallback eq ""} {
        set fallback $flop
      }
    }
    if {$chosen eq ""} {
      set chosen $fallback
    }
    if {$chosen eq ""} {
      error "eco: no scan flip-flop with a successor for [$inst getName]"
    }
    set clock [[$chosen findITerm CLK] getNet]
    set enable [[$chosen findITerm SE] getNet]
    eco_connect [$inst findITerm CLK] $clock
    eco_connect [$inst findITerm SE] $enable

    # The new flip-flop takes its successor's place on the chain net, and
    # the successor's scan input moves to the new output. Only that pin
    # moves, because the chain may share inverters with the logic.
    set successor [lindex [eco_scan_successor $chosen] 1]
    set chain_net [$successor getNet]
    set own_out [[$inst findITerm QN] getNet]
    if {$own_out eq "NULL"} {
      set own_out [odb::dbNet_create [eco_block] [eco_name "[$inst getName]_qn"]]
      [$inst findITerm QN] connect $own_out
    }
    eco_move $successor $own_out
    eco_connect [$inst findITerm SI] $chain_net
    puts $channel [format "%-44s %-36s %-28s %s" [$inst getName] [$chosen getName] [$clock getName] [$enable getName]]
    lappend ::eco_flop_hooks [list [$inst getName] [$chosen getName] [$clock getName]]
  }
  close $channel
}

# Bits of a port bus, in index order
proc eco_bus_bits {bus} {
  set prefix "$bus\["
  set indices {}
  foreach bterm [[eco_block] getBTerms] {
    set name [$bterm getName]
    set index [string range $name [string length $prefix] end-1]
    if {[string first $prefix $name] == 0 && [string is integer -strict $index]} {
      lappend indices $index
    }
  }
  return [lmap index [lsort -integer $indices] {string cat $prefix $index "\]"}]
}

# Chain order from each scan input port to its scan output port
proc eco_trace_chains {report ports_in ports_out} {
  set block [eco_block]
  set channel [open $report a]
  puts $channel ""
  foreach in_port $ports_in out_port $ports_out {
    set net [[$block findBTerm $in_port] getNet]
    set order {}
    while {[llength $order] < 2000} {
      set reach [eco_scan_reach $net $out_port]
      if {[llength $reach] == 0} {
        break
      }
      set stage [lindex $reach 1]
      set flop [$stage getInst]
      # A chain that passes a hardened block goes on from the block's
      # scan output of the same index.
      if {[[$flop getMaster] isBlock]} {
        set pin [[$stage getMTerm] getName]
        lappend order "[$flop getName]/$pin"
        set net [[$flop findITerm [string map {scan_in scan_out} $pin]] getNet]
        continue
      }
      lappend order [$flop getName]
      set net [[$flop findITerm QN] getNet]
    }
    set ends [expr {[llength [eco_scan_reach $net $out_port]] == 0 && [eco_reaches_port $net $out_port]}]
    set blocks [llength [lsearch -all $order */scan_in*]]
    puts $channel "chain $in_port -> $out_port: [expr {[llength $order] - $blocks}] flip-flops and $blocks block chains,\
      [expr {$ends ? {reaches} : {does not reach}}] $out_port"
    foreach name $order {
      puts $channel "  $name"
    }
  }
  close $channel
}

# A port that a net drives through buffers
proc eco_reaches_port {net port} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set out [[eco_output_iterm [$iterm getInst]] getNet]
      if {$out ne "NULL" && [eco_reaches_port $out $port]} {
        return 1
      }
    }
  }
  return 0
}

# ============================================================================
# Wires of changed nets
# ============================================================================
proc eco_destroy_wires {} {
  set block [eco_block]
  set count 0
  foreach name [dict keys $::eco_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  return $count
}

# ============================================================================
# Repair of the new paths
# ============================================================================
# Every base cell, and every net of base cells alone, is held while the
# repairs run, so that they size only the patch's own cells and buffer only
# nets that reach them.
proc eco_repair {hold_margin setup_margin} {
  set block [eco_block]
  set created [dict create]
  foreach inst $::eco_created {
    dict set created [$inst getName] 1
  }
  set held_insts {}
  set held_nets {}
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $created [$inst getName]]} {
      continue
    }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_insts $inst
    }
    # Repair also moves cells to shorten wires: base cells stay put
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    set new_pins 0
    foreach iterm [$net getITerms] {
      if {[dict exists $created [[$iterm getInst] getName]]} {
        set new_pins 1
        break
      }
    }
    if {!$new_pins} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  set before [llength [$block getInsts]]

  # The router's own repair settings, where the tools give them
  if {[info exists ::env(ROUTER_OPTIONS)] && $::env(ROUTER_OPTIONS) ne ""} {
    source $::env(ROUTER_OPTIONS)
    eco_repair_options
  }
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
  repair_timing -hold -hold_margin $hold_margin

  # Estimated wires read faster than the routed ones, so the new paths are
  # repaired to a margin. Where one still misses it, base cells may be sized too,
  # and those that grow are placed again with the new ones.
  set ::eco_resized {}
  if {[sta::worst_slack -max] < $setup_margin} {
    foreach inst $held_insts {
      $inst setDoNotTouch 0
    }
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_pin_swap -skip_gate_cloning \
      -skip_buffer_removal
    foreach inst $held_insts {
      set name [$inst getName]
      if {[dict exists $::eco_snapshot_base $name] &&
          [lindex [dict get $::eco_snapshot_base $name] 0] ne [[$inst getMaster] getName]} {
        lappend ::eco_resized $inst
      }
    }
  }

  foreach inst $held_insts {
    $inst setDoNotTouch 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $created [$inst getName]] && ![dict exists $::eco_snapshot_base [$inst getName]]} {
      lappend added $inst
    }
  }
  set ::eco_repair_cells [llength $added]
  set ::eco_resized_new 0
  return $added
}
