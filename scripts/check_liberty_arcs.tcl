# Partition timing model against flat timing, path by path through its pins

source [file dirname [info script]]/../flow/common/kit.tcl
source [file dirname [info script]]/../flow/common/procs.tcl

set view $::env(VIEW)
set corner $::env(CORNER)
set problems {}

# Both views read the corner's own parasitics, whose scale stands in the
# *C_UNIT line of each file.
proc spef_unit {file} {
  set channel [open $file]
  set unit ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+PF} $line -> unit] || [string match {\*D_NET*} $line]} {
      break
    }
  }
  close $channel
  return $unit
}

set scale $::env(SPEF_SCALE)
foreach name {TOP_SPEF STRIP_SPEF} {
  set unit [spef_unit $::env($name)]
  if {$unit eq "" || $unit != $scale} {
    lappend problems "[file tail $::env($name)]: *C_UNIT '$unit' PF, where the $corner corner takes $scale"
  }
}

# Ports of the partition whose paths are compared, on every copy
set input_pins {span_in_valid span_in_drain span_in_beat[0] span_in_beat[127] stall_in ready_in
  drain_in_valid drain_in_data[0] drain_in_data[47]}
set output_pins {span_out_valid span_out_drain span_out_beat[0] span_out_beat[127] stall_out ready_out
  drain_out_valid drain_out_data[0] drain_out_data[47]}

# Libraries of one corner, with the partition as its timing model or as cells
set lefs [list $tech_lef $cell_lef]
set libs [list $cell_lib($corner)]
set corner_index [dict get {slow 1 fast 2 typ 3} $corner]
foreach macro $::env(SRAM_MACROS) {
  set views [sram_views $macro]
  lappend lefs [lindex $views 0]
  lappend libs [lindex $views $corner_index]
}
if {$view eq "model"} {
  lappend lefs $::env(STRIP_LEF)
  lappend libs $::env(STRIP_LIBERTY)
}
read_libraries $lefs $libs

# Copies of the partition in name order, as the flat timing numbers them
set channel [open $::env(TOP_NETLIST)]
set text [read $channel]
close $channel
set copies [lsort -dictionary [lmap {match name} [regexp -all -inline {sre_strip\s+(\\\S+|\w+)\s*\(} $text] {
  string trimleft $name \\
}]]

# read_spef -path finds no instance whose name holds brackets, so the flat
# view renames the copies u_strip0 to u_strip3 in copies of the top's
# netlist and of its parasitics. Renaming the parasitics too keeps the top's
# wires attached at the partition pins.
if {$view eq "flat"} {
  set renames {}
  set index 0
  foreach name $copies {
    lappend renames "sre_strip \\$name " "sre_strip u_strip$index "
    incr index
  }
  set top_netlist [file join $::env(WORK) flat_top.v]
  set channel [open $top_netlist w]
  puts -nonewline $channel [string map $renames $text]
  close $channel

  set channel [open $::env(TOP_SPEF)]
  set spef [read $channel]
  close $channel
  set body [string first "\n*D_NET" $spef]
  set lines [split [string range $spef 0 $body] \n]
  set renamed 0
  set lines [lmap line $lines {
    if {[regexp {^(\*\d+) (\S+)$} $line -> key name]} {
      set index [lsearch -exact $copies [string map {\\ {}} $name]]
      if {$index >= 0} {
        set line "$key u_strip$index"
        incr renamed
      }
    }
    set line
  }]
  if {$renamed != [llength $copies]} {
    lappend problems "renamed $renamed of [llength $copies] partition copies in the top's parasitics"
  }
  set top_spef [file join $::env(WORK) flat_top.spef]
  set channel [open $top_spef w]
  puts -nonewline $channel "[join $lines \n][string range $spef [expr {$body + 1}] end]"
  close $channel
  unset spef

  read_verilog $::env(STRIP_NETLIST)
  read_verilog $top_netlist
  link_design -hier sre_top
} else {
  read_verilog $::env(TOP_NETLIST)
  link_design sre_top
  set top_spef $::env(TOP_SPEF)
}
set instances {}
for {set index 0} {$index < [llength $copies]} {incr index} {
  if {$view eq "flat"} {
    lappend instances [get_cells u_strip$index]
  } else {
    lappend instances [get_cells [string map {[ \\[ ] \\]} [lindex $copies $index]]]
  }
}
if {[llength $copies] != 4} {
  lappend problems "[llength $copies] partition copies in the netlist, 4 expected"
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $top_spef
if {$view eq "flat"} {
  foreach inst $instances {
    read_spef -path [get_full_name $inst] $::env(STRIP_SPEF)
  }
}

# Annotation summary for the log
report_parasitic_annotation

# Worst slack of the paths through one pin of each copy
proc pin_of {inst port} {
  foreach pin [get_pins -of_objects $inst] {
    if {[lindex [split [get_full_name $pin] /] end] eq $port} {
      return $pin
    }
  }
  return ""
}

proc slack_through {pin delay to} {
  if {$to} {
    set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
  } else {
    set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
  }
  if {![llength $paths]} {
    return none
  }
  format %.3f [get_property [lindex $paths 0] slack]
}

set rows {}
set index 0
foreach inst $instances {
  foreach port [concat $input_pins $output_pins] {
    set pin [pin_of $inst $port]
    if {$pin eq ""} {
      lappend problems "u_strip$index: no pin $port"
      continue
    }
    # The model ends a path at an input pin, the flat view passes through it.
    set to [expr {$view eq "model" && $port in $input_pins}]
    foreach delay {max min} {
      lappend rows [list u_strip$index $port $delay [slack_through $pin $delay $to]]
    }
  }
  incr index
}

if {$view eq "model"} {
  set channel [open $::env(MODEL_SLACKS) w]
  foreach row $rows {
    puts $channel [join $row ,]
  }
  close $channel
  if {[llength $problems]} {
    puts "FAIL timing model: [join $problems {; }]"
    exit 1
  }
  puts "model slacks: [llength $rows] written to $::env(MODEL_SLACKS)"
  exit 0
}

# Comparison, model against flat
set margin $::env(ARC_MARGIN)
set model [dict create]
set channel [open $::env(MODEL_SLACKS)]
while {[gets $channel line] >= 0} {
  lassign [split $line ,] copy port delay slack
  dict set model $copy,$port,$delay $slack
}
close $channel

set report [open $::env(REPORT) w]
puts $report "timing model $::env(STRIP_LIBERTY) against flat timing, $corner corner, margin $margin ns"
puts $report "parasitics [file tail $::env(TOP_SPEF)] and [file tail $::env(STRIP_SPEF)], *C_UNIT $scale PF"
puts $report [format "%-9s %-18s %-5s %9s %9s %9s" copy pin check model_ns flat_ns diff_ns]
set compared 0
set worst 0.0
foreach row $rows {
  lassign $row copy port delay flat
  set key $copy,$port,$delay
  if {![dict exists $model $key]} {
    lappend problems "$key: not in the model's slacks"
    continue
  }
  set modelled [dict get $model $key]
  set check [dict get {max setup min hold} $delay]
  if {$modelled eq "none" && $flat eq "none"} {
    puts $report [format "%-9s %-18s %-5s %9s %9s %9s" $copy $port $check none none -]
    continue
  }
  if {$modelled eq "none" || $flat eq "none"} {
    lappend problems "$copy $port $check: model $modelled, flat $flat"
    puts $report [format "%-9s %-18s %-5s %9s %9s %9s" $copy $port $check $modelled $flat -]
    continue
  }
  set difference [expr {$modelled - $flat}]
  incr compared
  if {abs($difference) > abs($worst)} {
    set worst $difference
  }
  set mark [expr {abs($difference) > $margin ? "  over" : ""}]
  puts $report [format "%-9s %-18s %-5s %9.3f %9.3f %+9.3f%s" $copy $port $check $modelled $flat $difference $mark]
  if {$mark ne ""} {
    lappend problems "$copy $port $check: model $modelled ns, flat $flat ns"
  }
}
if {$compared == 0} {
  lappend problems "no path compared"
}
set summary [format "%d paths compared, largest difference %+.3f ns (model minus flat)" $compared $worst]
puts $report $summary
puts $summary
foreach problem $problems {
  puts $report "  $problem"
  puts "  $problem"
}
if {[llength $problems]} {
  puts $report "FAIL timing model: $corner"
  puts "FAIL timing model: $corner"
  close $report
  exit 1
}
puts $report "PASS timing model: $corner"
puts "PASS timing model: $corner"
close $report
