# ============================================================================
# scan_chains.tcl : netlist and scan chain table from a DEF
# ============================================================================

set platform  $::env(PLATFORM_DIR)
set out_dir   $::env(CHECK_OUT)
set first     $::env(CHECK_FIRST_CHAIN)
set count     $::env(CHECK_CHAINS)
set_thread_count $::env(CHECK_THREADS)

# ============================================================================
# Design
# ============================================================================
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Physical-only cells have no simulation model
foreach inst [$block getInsts] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
file mkdir $out_dir
write_verilog [file join $out_dir netlist.v]

# ============================================================================
# Chain tracing
# ============================================================================
# A chain runs from scan_in[k] through buffers and inverters to an SI pin,
# out of that flop's QN, and so on to scan_out[k]. Every SDFH stores SI and
# drives its complement, so each flop counts as one inversion.
proc stage_of {master} {
  set name [$master getName]
  if {[string match SDFH* $name]} { return flop }
  if {[regexp {^(INV|CKINV)} $name]} { return inverter }
  if {[regexp {^(BUF|HB)} $name]} { return buffer }
  return other
}

# Returns {kind item inversions} for each SI pin or output port that a net
# reaches through buffers and inverters.
proc destinations {net depth} {
  if {$net eq "NULL" || $depth > 12} { return {} }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] 0] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set kind [stage_of [$inst getMaster]]
    set pin [[$iterm getMTerm] getName]
    if {$kind eq "flop" && $pin eq "SI"} {
      lappend found [list flop $inst 0]
    } elseif {[[$inst getMaster] isBlock] && [string match {scan_in\[*\]} $pin]} {
      lappend found [list block $iterm 0]
    } elseif {$kind in {inverter buffer}} {
      foreach next [destinations [output_net $inst] [expr {$depth + 1}]] {
        lassign $next next_kind next_item next_inversions
        lappend found [list $next_kind $next_item [expr {$next_inversions + ($kind eq "inverter")}]]
      }
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# A hardened block's chains come from its own table
set block_chains [dict create]
if {[info exists ::env(CHECK_BLOCK_CHAINS)] && $::env(CHECK_BLOCK_CHAINS) ne ""} {
  set handle [open $::env(CHECK_BLOCK_CHAINS)]
  foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line index block_flops block_parity
    dict set block_chains $index [list $block_flops $block_parity]
  }
  close $handle
}

set table [open [file join $out_dir chains.txt] w]
set own_flops 0
set errors 0
for {set chain $first} {$chain < $first + $count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "FAIL chain $chain: no scan_in\[$chain\] port"
    incr errors
    continue
  }
  set net [$port getNet]
  set block_flops_seen 0
  set flops 0
  set inversions 0
  set steps 0
  set end ""
  while {$steps < 100000} {
    incr steps
    set next [destinations $net 0]
    if {[llength $next] != 1} {
      puts "FAIL chain $chain: [llength $next] scan loads after $flops flops"
      break
    }
    lassign [lindex $next 0] kind item path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {$kind eq "block"} {
      set inst [$item getInst]
      regexp {\[([0-9]+)\]} [[$item getMTerm] getName] -> index
      if {![dict exists $block_chains $index]} {
        puts "FAIL chain $chain: no chain table of [[$inst getMaster] getName]"
        break
      }
      lassign [dict get $block_chains $index] block_flops block_parity
      incr flops $block_flops
      incr block_flops_seen $block_flops
      incr inversions $block_parity
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      continue
    }
    incr flops
    incr inversions
    set net [[$item findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    puts "FAIL chain $chain: ends at '$end' after $flops flops"
    incr errors
    continue
  }
  incr own_flops [expr {$flops - $block_flops_seen}]
  puts $table "$chain $flops [expr {$inversions % 2}]"
  puts [format "chain %2d  %4d flops  %3d inversions" $chain $flops $inversions]
}
close $table

# Every scan flip-flop of this level must be on a traced chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[stage_of [$inst getMaster]] eq "flop"} { incr scan_flops }
}
if {$errors == 0 && $own_flops != $scan_flops} {
  puts "FAIL $scan_flops scan flip-flops, $own_flops of them on the traced chains"
  incr errors
}
puts "scan flip-flops on chains: $own_flops of $scan_flops"

if {$errors > 0} {
  puts "scan_chains: $errors failures"
  exit 1
}
