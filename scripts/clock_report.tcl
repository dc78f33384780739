# Clock tree of one routed level at one corner: insertion delay, skew and SRAM clock offsets

source [file dirname [info script]]/../flow/common/kit.tcl
source [file dirname [info script]]/../flow/common/procs.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set clock_name $::env(CLOCK)
set trace_levels $::env(TRACE_LEVELS)
set sram_masters $::env(SRAM_MACROS)
set problems {}

proc fail {text} {
  puts "FAIL clock report: $::level $::corner: $text"
  exit 1
}

# Inputs
set inputs [list $::env(NETLIST) $::env(SPEF) $::env(SDC_FILE) {*}$::env(LEFS) {*}$::env(LIBS)]
foreach file $inputs {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}
if {![llength $::env(LIBS)] || ![llength $sram_masters]} {
  fail "no Liberty or no SRAM master given"
}

read_libraries $::env(LEFS) $::env(LIBS)
if {[file extension $::env(NETLIST)] eq ".def"} {
  read_def $::env(NETLIST)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

# The constraints' port budgets count from the mean arrival of the built
# tree, so the SDC must see the tree as built.
set ::env(SRE_MODE) func
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set clock [get_clocks -quiet $clock_name]
if {![llength $clock]} {
  fail "the constraints define no clock $clock_name"
}

# Blocks: the SRAMs by master, the partitions as every other block
set srams {}
foreach master $sram_masters {
  set found [block_instances $master]
  if {![llength $found]} {
    fail "no instance of the SRAM $master"
  }
  lappend srams {*}$found
}
set partitions {}
foreach inst [block_instances *] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    lappend partitions $inst
  }
}

# Arrival of the clock's rising edge at a pin, midway between the early and
# late arrival, so that the OCV derates of the constraints cancel. Empty
# where the clock does not reach the pin.
proc arrival {pin} {
  if {$::clock_name ni [lmap found [get_property $pin clocks] {get_name $found}]} {
    return {}
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e6 || abs($late) > 1e6} {
    return {}
  }
  return [expr {($early + $late) / 2.0}]
}

# Registers of the level: standard cells clocked on the rising edge
set register_arrival [dict create]
set unclocked {}
set net_sinks [dict create]
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  dict incr net_sinks [get_full_name [get_nets -of_objects $pin]]
  set owner [get_cells -of_objects $pin]
  if {[[[sta::sta_to_db_inst $owner] getMaster] isBlock]} {
    continue
  }
  set name [get_full_name $owner]
  set time [arrival $pin]
  if {$time eq ""} {
    lappend unclocked [get_full_name $pin]
  } else {
    dict set register_arrival $name $time
  }
}
if {![dict size $register_arrival]} {
  fail "no register is clocked by $clock_name"
}
if {[llength $unclocked]} {
  lappend problems "[llength $unclocked] register clock pins have no arrival of $clock_name, such as [lindex $unclocked 0]"
}

# A tree must stand between the clock port and the sinks. Before the tree is
# built the port's net reaches every register and SRAM directly.
set sources [get_property $clock sources]
if {![llength $sources]} {
  fail "$clock_name has no source"
}
foreach source $sources {
  set loads [get_fanout -from $source -flat -pin_levels 1]
  if {[llength $loads] < 2} {
    fail "the clock source [get_full_name $source] drives nothing"
  }
  set direct 0
  foreach pin $loads {
    if {[get_property $pin is_register_clock]} {
      incr direct
    }
  }
  if {$direct} {
    fail "no clock tree: the port [get_full_name $source] drives $direct register or SRAM clock pins directly"
  }
}

# Parasitics must cover the clock network, or its arrivals are estimates.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set unannotated_clock {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set unannotated $count
  }
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    fail "unparsed line of the parasitic annotation: $line"
  }
  if {[llength [get_property $pin clocks]]} {
    lappend unannotated_clock $name
  }
}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  fail "no parasitic annotation summary"
}
if {[llength $unannotated_clock]} {
  lappend problems "[llength $unannotated_clock] clock network drivers have no parasitics, such as [lindex $unannotated_clock 0]"
}

# Insertion delay and skew
set times [lsort -real [dict values $register_arrival]]
set count [llength $times]
set least [lindex $times 0]
set largest [lindex $times end]
set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
set low [lindex $times [expr {int(floor(0.01 * ($count - 1)))}]]
set high [lindex $times [expr {int(ceil(0.99 * ($count - 1)))}]]

set csv_rows {}
proc record {item figure value} {
  lappend ::csv_rows [join [list $::level $::corner $item $figure $value] ,]
}
record registers count $count
record registers insertion_least_ns [format %.4f $least]
record registers insertion_mean_ns [format %.4f $mean]
record registers insertion_largest_ns [format %.4f $largest]
record registers skew_ns [format %.4f [expr {$largest - $least}]]
record registers skew_middle_98_ns [format %.4f [expr {$high - $low}]]
record registers unannotated_drivers $unannotated
set leaf_fanout [tcl::mathfunc::max {*}[dict values $net_sinks]]
record registers largest_leaf_fanout $leaf_fanout

# Worst slack of paths through or to some pins, or none
proc worst {delay option pins} {
  if {![llength $pins]} {
    return none
  }
  set slacks [lmap path [find_timing_paths $option $pins -path_delay $delay -group_path_count 1] {
    get_property $path slack
  }]
  if {![llength $slacks]} {
    return none
  }
  return [format %.3f [tcl::mathfunc::min {*}$slacks]]
}

proc mean_of {names} {
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [dict get $::register_arrival $name]}]
  }
  return [expr {$sum / [llength $names]}]
}

# SRAM clock pins
# Each clock pin serves the pins that share its prefix (A_CLK serves A_ADDR,
# A_DOUT and the rest of port A). The BIST clocks are tied off in the
# wrappers and are listed as tied.
set sram_rows {}
foreach inst $srams {
  set sta_inst [sta::find_instance [$inst getName]]
  set name [get_full_name $sta_inst]
  set pins [get_pins -of_objects $sta_inst]
  set clocked 0
  foreach clock_pin $pins {
    if {![get_property $clock_pin is_clock] || [get_property $clock_pin direction] ne "input"} {
      continue
    }
    set pin_name [get_property $clock_pin name]
    set item $name/$pin_name
    set time [arrival $clock_pin]
    if {$time eq ""} {
      set tie 0
      set net [[$inst findITerm $pin_name] getNet]
      if {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set tie [expr {"[[[$driver getInst] getMaster] getName]/[[$driver getMTerm] getName]" in $tie_cells}]
      }
      if {!$tie} {
        lappend problems "$item has no arrival of $clock_name and is not tied"
      }
      lappend sram_rows [list $item [expr {$tie ? "tied" : "none"}]]
      continue
    }
    incr clocked

    # Pins of the port, split by role
    set prefix [string range $pin_name 0 end-3]
    set outputs {}
    set controls {}
    set inputs {}
    foreach pin $pins {
      set port_name [get_property $pin name]
      if {![string match $prefix* $port_name] || [get_property $pin is_clock]} {
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      } elseif {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
        if {[regexp "^${prefix}(ADDR|MEN|WEN|REN)" $port_name]} {
          lappend controls $pin
        }
      }
    }

    # Capture registers: first register data pins after the read data
    set capture {}
    if {[llength $outputs]} {
      foreach pin [get_fanout -from $outputs -flat -endpoints_only -levels $trace_levels] {
        set owner [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $register_arrival $owner] && ![get_property $pin is_register_clock]} {
          lappend capture $owner
        }
      }
    }
    set capture [lsort -unique $capture]

    # Launch registers: registers behind the address and enables
    set launch {}
    if {[llength $controls]} {
      foreach pin [get_fanin -to $controls -flat -startpoints_only -levels $trace_levels] {
        set owner [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $register_arrival $owner] && [get_property $pin is_register_clock]} {
          lappend launch $owner
        }
      }
    }
    set launch [lsort -unique $launch]

    set capture_offset none
    if {[llength $capture]} {
      set capture_offset [format %.3f [expr {$time - [mean_of $capture]}]]
    }
    set launch_offset none
    if {[llength $launch]} {
      set launch_offset [format %.3f [expr {$time - [mean_of $launch]}]]
    }
    set row [list $item [format %.3f $time] [llength $capture] $capture_offset [llength $launch] $launch_offset \
               [worst max -through $outputs] [worst max -to $inputs] [worst min -through $outputs] [worst min -to $inputs]]
    lappend sram_rows $row
    foreach figure {arrival_ns captures capture_offset_ns launches launch_offset_ns
                    setup_out_ns setup_in_ns hold_out_ns hold_in_ns} value [lrange $row 1 end] {
      record $item $figure $value
    }
  }
  if {!$clocked} {
    lappend problems "the SRAM $name has no clock pin reached by $clock_name"
  }
}

# Partitions, timed by their own views
set partition_rows {}
foreach inst $partitions {
  set sta_inst [sta::find_instance [$inst getName]]
  set name [get_full_name $sta_inst]
  foreach pin [get_pins -of_objects $sta_inst] {
    if {![get_property $pin is_clock] || [get_property $pin direction] ne "input"} {
      continue
    }
    set item $name/[get_property $pin name]
    set time [arrival $pin]
    if {$time eq ""} {
      lappend problems "$item has no arrival of $clock_name"
      continue
    }
    lappend partition_rows [list $item [format %.3f $time]]
    record $item arrival_ns [format %.3f $time]
  }
}
if {[llength $partitions] && ![llength $partition_rows]} {
  lappend problems "no partition has a clock pin"
}

# Report
set report [open $::env(REPORT) w]
puts $report "$level, $corner corner, functional mode, clock $clock_name"
puts $report ""
puts $report "Arrivals are in ns from the clock port, midway between the early and late"
puts $report "arrival, so the OCV derates cancel."
puts $report ""
puts $report [format "  %-34s %10s" "register clock pins" $count]
puts $report [format "  %-34s %10.3f ns" "insertion delay, least" $least]
puts $report [format "  %-34s %10.3f ns" "insertion delay, mean" $mean]
puts $report [format "  %-34s %10.3f ns" "insertion delay, largest" $largest]
puts $report [format "  %-34s %10.3f ns" "skew" [expr {$largest - $least}]]
puts $report [format "  %-34s %10.3f ns" "skew of the middle 98%" [expr {$high - $low}]]
puts $report [format "  %-34s %10s" "clock pins on the largest leaf net" $leaf_fanout]
puts $report [format "  %-34s %10s" "drivers without parasitics" $unannotated]
puts $report ""
puts $report "An offset is the SRAM clock pin's arrival minus the mean arrival at the"
puts $report "registers that capture its read data (cap) or launch its address and"
puts $report "enables (lau), found within $trace_levels cells. A negative offset clocks the"
puts $report "SRAM early. The slacks are the worst of the paths out of the port's data"
puts $report "outputs and into its inputs."
puts $report ""
set columns "  %-52s %7s %4s %7s %4s %7s %8s %8s %8s %8s"
puts $report [format $columns "SRAM clock pin" arrival cap offset lau offset setup_out setup_in hold_out hold_in]
foreach row $sram_rows {
  if {[llength $row] == 2} {
    puts $report [format "  %-52s %7s" {*}$row]
  } else {
    puts $report [format $columns {*}$row]
  }
}
if {[llength $partition_rows]} {
  puts $report ""
  puts $report "The partitions are timed by their views, so their own trees follow the pin."
  puts $report ""
  puts $report [format "  %-52s %7s" "partition clock pin" arrival]
  foreach row $partition_rows {
    puts $report [format "  %-52s %7s" {*}$row]
  }
}
if {[llength $problems]} {
  puts $report ""
  foreach problem $problems {
    puts $report "  $problem"
  }
}
close $report

set csv [open $::env(CSV) w]
puts $csv [join $csv_rows \n]
close $csv

foreach problem $problems {
  puts "  $problem"
}
if {[llength $problems]} {
  puts "FAIL clock report: $level $corner"
  exit 1
}
puts "PASS clock report: $level $corner"
