# ============================================================================
# boundary_flat.tcl : worst flat slack through the slice pins, by groups
# ============================================================================

# The boundary correlation needs, at every slice pin, the views' slack less
# the flat slack, and the largest of these. A path search through one pin
# takes about a quarter of a second in the flat design, so the pins are read
# in groups: the search through a group gives the least flat slack F(G) of
# its pins, and no pin of the group can then hide more than B(G), the most
# that the views read at any of its pins less F(G). Starting from all pins
# in the order of their slack through the views, the group with the largest
# B is split in two until that group is a single pin, whose difference is
# exact; the groups left then hide no more than the largest exact
# difference. The table gives each pin its group and the group's F.
source [file join [file dirname [info script]] flat_design.tcl]
source [file join [file dirname [info script]] boundary_paths.tcl]
set delay [dict get {slow max fast min} $corner]
set started [clock seconds]

# Slack through the views, one row a pin
set view [dict create]
set handle [open $::env(CHECK_BOUNDARY_VIEW) r]
gets $handle header
if {$header ne "pin,direction,slack"} {
  error "boundary_flat: unexpected header '$header' in $::env(CHECK_BOUNDARY_VIEW)"
}
while {[gets $handle line] >= 0} {
  lassign [split $line ,] name direction slack
  if {$slack ne "INF" && ![string is double -strict $slack]} {
    error "boundary_flat: unparsed row '$line'"
  }
  dict set view $name $slack
}
close $handle

set timed {}
set untimed {}
set objects [dict create]
foreach pin [boundary_pins] {
  set name [get_full_name $pin]
  dict set objects $name $pin
  if {![dict exists $view $name]} {
    error "boundary_flat: $name is not in the views' table"
  }
  if {[dict get $view $name] eq "INF"} {
    lappend untimed $name
  } else {
    lappend timed [list $name [dict get $view $name]]
  }
}
if {[llength $timed] == 0} {
  error "boundary_flat: no pin timed through the views"
}
set timed [lsort -real -index 1 [lsort -index 0 $timed]]
set names [lmap row $timed {lindex $row 0}]
set slacks [lmap row $timed {lindex $row 1}]
set pins [lmap name $names {dict get $objects $name}]

# Worst flat slack through the pins first..last of the ordered list
set searches 0
proc group_slack {first last} {
  global pins delay searches
  incr searches
  if {$searches % 200 == 0} {
    puts "boundary_flat: $searches path searches"
  }
  set slack [worst_path_slack $delay -through [lrange $pins $first $last]]
  return [expr {$slack eq "" ? "INF" : $slack}]
}
proc group_bound {first last slack} {
  global slacks
  if {$slack eq "INF"} {
    return 1e30
  }
  return [expr {[lindex $slacks $last] - $slack}]
}

# Open groups as {bound first last slack}; closed groups as {first last slack}
set root_slack [group_slack 0 [expr {[llength $names] - 1}]]
set open [list [list [group_bound 0 [expr {[llength $names] - 1}] $root_slack] 0 [expr {[llength $names] - 1}] $root_slack]]
set closed {}
set exact ""
while {[llength $open] > 0} {
  set open [lsort -real -decreasing -index 0 $open]
  lassign [lindex $open 0] bound first last slack
  if {$exact ne "" && $bound <= $exact} {
    break
  }
  set open [lrange $open 1 end]
  if {$first == $last || $slack eq "INF"} {
    lappend closed [list $first $last $slack]
    if {$first == $last && $slack ne "INF" && ($exact eq "" || $bound > $exact)} {
      set exact $bound
    }
    continue
  }
  set middle [expr {($first + $last) / 2}]
  foreach {a b} [list $first $middle [expr {$middle + 1}] $last] {
    set part [group_slack $a $b]
    lappend open [list [group_bound $a $b $part] $a $b $part]
  }
}
foreach group $open {
  lappend closed [lrange $group 1 end]
}

set table [open $::env(CHECK_BOUNDARY_CSV) w]
puts $table "group,pin,flat"
set id 0
foreach group [lsort -integer -index 0 $closed] {
  lassign $group first last slack
  foreach name [lrange $names $first $last] {
    puts $table "$id,$name,$slack"
  }
  incr id
}
# A pin that the views leave untimed is searched alone
foreach name $untimed {
  set slack [worst_path_slack $delay -through [list [dict get $objects $name]]]
  incr searches
  if {$slack eq ""} {
    set slack INF
  }
  puts $table "$id,$name,$slack"
  incr id
}
close $table
puts "boundary_flat: mode $mode, corner $corner, $id groups, $searches path searches in\
  [expr {[clock seconds] - $started}] s"
