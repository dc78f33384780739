# Flat timing of sre_top with its four partitions, one corner and mode a session

source [file dirname [info script]]/../flow/common/kit.tcl
source [file dirname [info script]]/../flow/common/procs.tcl

set corner $::env(CORNER)
set mode $::env(SRE_MODE)
set report_file $::env(REPORT)
set problems {}

proc note {text} {
  global report
  puts $text
  puts $report $text
}

set report [open $report_file w]

# Libraries of one corner
set lefs [list $tech_lef $cell_lef]
set libs [list $cell_lib($corner)]
set corner_index [dict get {slow 1 fast 2} $corner]
foreach macro $::env(SRAM_MACROS) {
  set views [sram_views $macro]
  lappend lefs [lindex $views 0]
  lappend libs [lindex $views $corner_index]
}
read_libraries $lefs $libs

# Both levels' netlists, linked with the hierarchy kept so that each copy
# can take the partition's parasitics. read_spef -path finds no instance
# whose name holds brackets, so the copies are renamed u_strip0 to u_strip3
# in copies of the top's netlist and parasitics, numbered in name order.
# The parasitics must be renamed too, or the top's wires lose the pins of
# the partitions and are timed without them.
set channel [open $::env(TOP_NETLIST)]
set text [read $channel]
close $channel
set found [regexp -all -inline {sre_strip\s+(\\\S+|\w+)\s*\(} $text]
set copies {}
set renames {}
foreach name [lsort -dictionary [lmap {match name} $found {set name}]] {
  lappend renames "sre_strip $name " "sre_strip u_strip[llength $copies] "
  lappend copies u_strip[llength $copies]
}
set top_netlist [file join $::env(WORK) [file tail $::env(TOP_NETLIST)]]
set channel [open $top_netlist w]
puts -nonewline $channel [string map $renames $text]
close $channel

set originals [lmap {match name} $found {string map {\\ {}} $name}]
set originals [lsort -dictionary $originals]
set top_spef [file join $::env(WORK) [file tail $::env(TOP_SPEF)]]
set renamed 0
if {[file exists $::env(TOP_SPEF)]} {
  set channel [open $::env(TOP_SPEF)]
  set spef [read $channel]
  close $channel
  set body [string first "\n*D_NET" $spef]
  set lines [lmap line [split [string range $spef 0 $body] \n] {
    if {[regexp {^(\*\d+) (\S+)$} $line -> key name]} {
      set index [lsearch -exact $originals [string map {\\ {}} $name]]
      if {$index >= 0} {
        set line "$key u_strip$index"
        incr renamed
      }
    }
    set line
  }]
  set channel [open $top_spef w]
  puts -nonewline $channel "[join $lines \n][string range $spef [expr {$body + 1}] end]"
  close $channel
  unset spef
}

read_verilog $::env(STRIP_NETLIST)
read_verilog $top_netlist
link_design -hier sre_top

# Register groups by instance name
set names [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]

proc group {pattern} {
  lmap name [lsearch -all -inline -glob $::names $pattern] {sta::find_instance $name}
}

set issue [group {u_issue.span_*}]
set top_stall [group {u_issue.stall*}]
set span_stages [list [list issue $issue]]
set stall_stages {}
foreach copy $copies {
  set index [llength $span_stages]
  lappend span_stages [list "P[expr {$index - 1}] input" [group "$copy/u_bus_stage.span_out_*"]]
  set stall_stages [linsert $stall_stages 0 [list "P[expr {$index - 1}] stall" [group "$copy/u_bus_stage.stall_out*"]]]
}
lappend stall_stages [list "top stall" $top_stall] [list issue $issue]

# Parasitics: the top's own, then one copy of the partition's for each copy
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[file exists $::env(TOP_SPEF)]} {
  if {$renamed != [llength $copies]} {
    lappend problems "renamed $renamed of [llength $copies] partition copies in the top's parasitics"
  }
  read_spef $top_spef
} else {
  lappend problems "no parasitics for sre_top ($::env(TOP_SPEF))"
}
if {[file exists $::env(STRIP_SPEF)]} {
  foreach copy $copies {
    read_spef -path $copy $::env(STRIP_SPEF)
  }
} else {
  lappend problems "no parasitics for sre_strip ($::env(STRIP_SPEF))"
}

note "flat timing of sre_top, $corner corner, $mode mode"
note "partition copies: [llength $copies] ([join $copies {, }])"
note ""

# Whole design
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
note [format "setup: WNS %.3f ns, TNS %.3f ns" $setup_wns $setup_tns]
note [format "hold:  WNS %.3f ns, TNS %.3f ns" $hold_wns $hold_tns]
if {$setup_wns < 0} {
  lappend problems "negative setup slack"
}
if {$hold_wns < 0} {
  lappend problems "negative hold slack"
}

# Register hops of one bound, with the worst setup and hold slack of each
proc report_hops {title stages} {
  global problems
  note ""
  note $title
  note [format "  %-12s %-12s %6s %9s %9s" from to regs setup_ns hold_ns]
  set hops 0
  foreach from [lrange $stages 0 end-1] to [lrange $stages 1 end] {
    lassign $from from_name from_cells
    lassign $to to_name to_cells
    set slacks {}
    foreach delay {max min} {
      set paths {}
      if {[llength $from_cells] && [llength $to_cells]} {
        set paths [find_timing_paths -from $from_cells -to $to_cells -path_delay $delay -group_path_count 1]
      }
      if {[llength $paths]} {
        lappend slacks [format %.3f [get_property [lindex $paths 0] slack]]
      } else {
        lappend slacks none
      }
    }
    lassign $slacks setup hold
    note [format "  %-12s %-12s %6d %9s %9s" $from_name $to_name [llength $to_cells] $setup $hold]
    if {$setup eq "none" || $hold eq "none"} {
      lappend problems "$title: no path from $from_name to $to_name"
    } elseif {$setup < 0 || $hold < 0} {
      lappend problems "$title: negative slack from $from_name to $to_name"
    }
    incr hops
  }
  return $hops
}

# The span bound counts cycles from the issue register to P3's input
# register. The stall bound counts P3's stall register as the first cycle,
# and the top's stall register holds the issue register in the last.
set span_hops [report_hops "span bus, issue register to P3 input register" $span_stages]
set span_cycles $span_hops
note "  beat in P3's input register $span_cycles cycles after issue (at most 5)"
set stall_hops [report_hops "stall, P3 stall register to issue register" $stall_stages]
set stall_cycles $stall_hops
note "  issue register held $stall_cycles cycles after P3 raises its stall (at most 5)"
if {[llength $copies] != 4} {
  lappend problems "[llength $copies] partition copies found, 4 expected"
}
if {$span_cycles > 5 || $stall_cycles > 5} {
  lappend problems "a bound of 5 cycles is exceeded"
}

# Worst paths for the record
note ""
foreach delay {max min} {
  with_output_to_variable text {report_checks -path_delay $delay -group_path_count 5 -digits 3}
  puts $report $text
}

note ""
if {[llength $problems]} {
  foreach problem $problems {
    note "  $problem"
  }
  note "FAIL flat timing: $corner $mode"
  close $report
  exit 1
}
note "PASS flat timing: $corner $mode"
close $report
