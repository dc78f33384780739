# Chain table of a level for the scan shift testbench, from the layout's records

lassign $argv out_file netlist
set records [lrange $argv 2 end]

# Design name and scan width from the netlist's first module
set text [read [set channel [open $netlist]]]
close $channel
if {![regexp {module\s+(\w+)\s*\(} $text -> design]} {
  error "$netlist: no module"
}
set module_end [string first endmodule $text]
set header [string range $text 0 $module_end]
if {![regexp {input\s+\[(\d+):0\]\s+scan_in\s*;} $header -> msb]} {
  error "$netlist: no scan_in bus"
}
set chains [expr {$msb + 1}]
set ring_clock [regexp {input\s+ring_clk\s*;} $header]

# Recorded lengths, 0 where no record names the chain. A record is given as
# FIRST_BIT:FILE, and its scan_in bits count from FIRST_BIT, so the
# partition's record serves each copy at the top.
set lengths [lrepeat $chains 0]
foreach record $records {
  lassign [split $record :] offset csv
  set channel [open $csv]
  gets $channel
  while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split $line ,]
    if {![regexp {scan_in\[(\d+)\]} [lindex $fields 1] -> bit]} {
      error "$csv: no scan_in bit in '$line'"
    }
    set bit [expr {$bit + $offset}]
    if {$bit >= $chains} {
      error "$csv: chain $bit beyond scan_in\[$msb:0\] of $design"
    }
    lset lengths $bit [lindex $fields 3]
  }
  close $channel
}

set channel [open $out_file w]
puts $channel "`define SCAN_DESIGN $design"
if {$ring_clock} {
  puts $channel "`define SCAN_RING_CLOCK"
}
puts $channel "localparam string DESIGN = \"$design\";"
puts $channel "localparam int CHAINS = $chains;"
puts $channel "localparam int RECORDED \[CHAINS\] = '{[join $lengths {, }]};"
close $channel
puts "$design: $chains chains, recorded lengths $lengths"
