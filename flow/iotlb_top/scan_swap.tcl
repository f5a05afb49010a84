# ============================================================================
# scan_swap.tcl : top flip-flops to scan flip-flops
# ============================================================================

# The kit's scan flip-flops have other pins than the plain ones, so each
# flip-flop is rebuilt under its own name with the same nets. Flip-flops with
# an asynchronous set or reset (the reset synchronisers) have no scan twin
# and stay out of the chains.
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en_net
}

set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      dict incr kept $master_name
    }
    continue
  }
  set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]

  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  incr swapped
}

puts "scan: $swapped flip-flops swapped"
dict for {master_name count} $kept {
  puts [format "scan: %6d %s kept out of the chains" $count $master_name]
}
