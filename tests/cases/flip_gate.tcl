# Netlist copy with one NAND2 turned into a NOR2

lassign $argv netlist copy
set channel [open $netlist]
set text [read $channel]
close $channel

# The first NAND2 whose inputs are two different nets is changed, so the
# copy differs wherever those inputs differ. Both cells have pins A, B and Y.
set changed ""
foreach {match cell name pins} [regexp -all -inline -indices {(sg13g2_nand2_1)\s+(\S+)\s*\(([^;]*)\);} $text] {
  set body [string range $text {*}$pins]
  if {![regexp {\.A\(([^()]*)\)} $body -> net_a] || ![regexp {\.B\(([^()]*)\)} $body -> net_b]} {
    continue
  }
  if {[string trim $net_a] eq [string trim $net_b]} {
    continue
  }
  set changed [string range $text {*}$name]
  set text [string replace $text {*}$cell sg13g2_nor2_1]
  break
}
if {$changed eq ""} {
  error "$netlist: no NAND2 with two different inputs"
}

set channel [open $copy w]
puts -nonewline $channel $text
close $channel
puts "changed from NAND2 to NOR2: $changed"
