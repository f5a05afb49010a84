# ============================================================================
# strip_outputs.tcl : copy of a netlist with output ports made wires
# ============================================================================

# Usage: tclsh strip_outputs.tcl IN.v OUT.v PORT...
# The netlist is one module as the router writes it: a port list of one name
# a line, then declarations. Each named output becomes a wire of the same
# width, so that the equivalence check compares neither side on it.
lassign $argv source target
set ports [lrange $argv 2 end]
if {$source eq "" || $target eq "" || ![llength $ports]} {
  puts stderr "usage: strip_outputs.tcl IN.v OUT.v PORT..."
  exit 2
}

set channel [open $source r]
set text [read $channel]
close $channel

foreach port $ports {
  set header_hits [regsub -line "^(\\s*)$port,\\s*\$\n" $text "" text]
  if {!$header_hits} {
    set header_hits [regsub -line "^(\\s*\\S+),\\s*\$\n\\s*$port\\);" $text "\\1);" text]
  }
  set declaration_hits [regsub -line "^(\\s*)output(\\s+\\\[\[0-9\]+:\[0-9\]+\\\])?\\s+$port;" $text "\\1wire\\2 $port;" text]
  if {$header_hits != 1 || $declaration_hits != 1} {
    puts stderr "strip_outputs.tcl: output $port not found once in $source"
    exit 1
  }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
