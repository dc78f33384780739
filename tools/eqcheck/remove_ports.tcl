# Netlist copy with output ports of the top module turned into wires

lassign $argv netlist copy top
set ports [lrange $argv 3 end]
set channel [open $netlist]
set text [read $channel]
close $channel

# Port list of the top module
if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\);" $text match list]} {
  error "$netlist: no module $top"
}
lassign $list first last
set kept {}
set found {}
foreach name [split [string range $text $first $last] ,] {
  set name [string trim $name]
  if {$name in $ports} {
    lappend found $name
  } else {
    lappend kept $name
  }
}
foreach port $ports {
  if {$port ni $found} {
    error "$netlist: $top has no port $port"
  }
}
set text [string replace $text $first $last [join $kept ",\n    "]]

# Declarations, searched only up to the end of the top module
set body_end [string first endmodule $text $last]
foreach port $ports {
  set pattern "\\moutput(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;"
  if {![regexp -indices -start $last $pattern $text declaration]
      || [lindex $declaration 0] > $body_end} {
    error "$netlist: no output declaration of $port in $top"
  }
  lassign $declaration start end
  regsub {^output} [string range $text $start $end] wire replacement
  set text [string replace $text $start $end $replacement]
}

set channel [open $copy w]
puts -nonewline $channel $text
close $channel
puts "[join $ports {, }] taken off $top in $copy"
