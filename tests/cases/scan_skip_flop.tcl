# Netlist copy with one flop left out of its scan chain

lassign $argv netlist copy
set channel [open $netlist]
set text [read $channel]
close $channel

# Scan flops with their scan input and output nets
set flops {}
foreach {match name pins} [regexp -all -inline -indices {sg13g2_sdf\w+\s+(\S+)\s*\(([^;]*)\);} $text] {
  set body [string range $text {*}$pins]
  set connections [dict create]
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    dict set connections $pin [string trim $net]
  }
  lappend flops [list [string range $text {*}$name] $pins $connections]
}

set by_scan_input [dict create]
foreach flop $flops {
  dict lappend by_scan_input [dict get [lindex $flop 2] SCD] $flop
}

# The first flop that drives the next one's scan input directly is bypassed,
# so its chain becomes one flop shorter than the layout's record.
foreach flop $flops {
  lassign $flop name pins connections
  if {![dict exists $connections Q] || ![dict exists $by_scan_input [dict get $connections Q]]} {
    continue
  }
  set next [lindex [dict get $by_scan_input [dict get $connections Q]] 0]
  lassign $next next_name next_pins
  lassign $next_pins first last
  set body [string range $text $first $last]
  set replacement [string map {\\ \\\\ & \\&} ".SCD([dict get $connections SCD] )"]
  regsub {\.SCD\([^()]*\)} $body $replacement body
  set text [string replace $text $first $last $body]
  puts "left out of its chain: $name (now $next_name takes [dict get $connections SCD])"
  break
}
if {![info exists next]} {
  error "$netlist: no flop drives another flop's scan input directly"
}

set channel [open $copy w]
puts -nonewline $channel $text
close $channel
