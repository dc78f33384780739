# Procedures of the ECO stages

source $::env(FLOW_DIR)/common/scan.tcl

set ::eco_prefix eco_bgr_
set ::new_cells {}
set ::moved_nets {}
set ::removed_fill {}

proc plain {name} {
  string map {\\ {}} $name
}

proc index_instances {block} {
  foreach inst [$block getInsts] {
    set ::instance([plain [$inst getName]]) $inst
  }
}

# The register that synthesis named after an RTL register. Repair may have
# cloned it (a numbered suffix), and the original is taken.
proc register {stem} {
  set found {}
  foreach name [array names ::instance -glob "[string map {[ \\[ ] \\]} $stem]\$*"] {
    if {[regexp {^\$_[A-Z0-9_]+_$} [string range $name [string length $stem] end]]} {
      lappend found $name
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers named $stem: $found"
  }
  return $::instance([lindex $found 0])
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc new_net {name} {
  odb::dbNet_create [ord::get_db_block] $::eco_prefix$name
}

# A new cell, to be placed near a point
proc new_cell_at {name master_name point} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set full_name [expr {[string match *\$* $name] ? $name : "$::eco_prefix$name"}]
  set inst [odb::dbInst_create [ord::get_db_block] $master $full_name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $full_name"
  }
  set ::target($full_name) $point
  lappend ::new_cells $inst
  return $inst
}

# A new scan flop, on the clock of a given 1.0 flop
proc new_register {name point clock_reference} {
  set inst [new_cell_at $name sg13g2_sdfrbpq_1 $point]
  set ::clock_reference($inst) $clock_reference
  return $inst
}

proc place_of {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin]
}

proc centre_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr x [$box xMin]
    incr y [$box yMin]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# A database name as the timer's commands take it
proc sta_name {name} {
  string map {[ \\[ ] \\]} [plain $name]
}

# Cells that repair added, taken in as new cells and placed where repair put them
proc repair_buffers {block} {
  set added {}
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[info exists ::instance($name)] || [lsearch -exact $::new_cells $inst] >= 0} {
      continue
    }
    set box [$inst getBBox]
    set ::target([$inst getName]) [list [$box xMin] [$box yMin]]
    lappend ::new_cells $inst
    lappend added $inst
  }
  puts "eco: repair added [llength $added] cells"
  return $added
}

proc pin_place {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  list [$box xMin] [$box yMin]
}

proc partition_instance {name} {
  if {![info exists ::instance($name)] || ![[$::instance($name) getMaster] isBlock]} {
    error "eco: no partition $name"
  }
  return $::instance($name)
}

proc signal_loads {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }
}

proc driven_by_partition {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# A planned tree's nets are held against repair (dont_touch in the
# database), which also refuses new pins, so the hold is lifted for the
# change and put back.
proc join_net {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc leave_net {iterm} {
  set net [$iterm getNet]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
}

proc connect {inst args} {
  foreach {pin net} $args {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [$inst getName] has no pin $pin"
    }
    join_net $iterm $net
  }
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  lappend ::moved_nets [$iterm getNet]
  leave_net $iterm
  join_net $iterm $net
}

# Net on a new cell's output, made on first use
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_out]
        $iterm connect $net
      }
      return $net
    }
  }
  error "eco: [$inst getName] has no output"
}

proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# Middle of the targets of several new cells
proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign $::target([$inst getName]) cell_x cell_y
    incr x $cell_x
    incr y $cell_y
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# Groups of a given size, in rows from south to north and west to east
proc nearest_groups {insts size} {
  set sorted [lsort -command {apply {{a b} {
    set ya [lindex $::target([$a getName]) 1]
    set yb [lindex $::target([$b getName]) 1]
    if {$ya != $yb} { return [expr {$ya < $yb ? -1 : 1}] }
    set xa [lindex $::target([$a getName]) 0]
    set xb [lindex $::target([$b getName]) 0]
    expr {$xa < $xb ? -1 : ($xa > $xb ? 1 : 0)}
  }}} $insts]
  set groups {}
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    lappend groups [lrange $sorted $first [expr {$first + $size - 1}]]
  }
  return $groups
}

# The cell or port at the head of a net's buffer chain
proc buffered_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set iterm [$driver findITerm A]
  }
  return ""
}

# The nearest scan flop on the same clock whose output goes straight to
# the next flop's scan input and has room under the fanout limit. The new
# register goes into the chain just after it.
proc chain_neighbour {register limit} {
  lassign $::target([$register getName]) x y
  set clock [clock_root [$::clock_reference($register) findITerm CLK]]
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::new_cells $inst] >= 0 || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match -nocase *sync* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    set output [[$inst findITerm Q] getNet]
    if {$output eq "NULL" || [sinks $output] >= $limit} {
      continue
    }
    if {[clock_root [$inst findITerm CLK]] ne $clock} {
      continue
    }
    set successor ""
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set successor [$iterm getInst]
      }
    }
    if {$successor eq ""} {
      continue
    }
    set best [list $inst $successor]
    set best_distance $distance
  }
  if {$best eq ""} {
    error "eco: no scan flop to join for [$register getName]"
  }
  return $best
}

# The net that a new register's pin joins: of the nets on that pin of the
# scan flops, one with the reference flop's source (the clock port for CLK,
# the head of the buffer tree for RESET_B and SCE) and fewer loads than the
# fanout limit, whose driver stands nearest the register. A flop without
# reset has its RESET_B on a tie cell, which no reset tree shares. The
# planned reset and scan enable trees give most leaves eight loads, so the
# net is chosen apart from the chain neighbour.
proc pin_source {iterm pin} {
  if {$pin eq "CLK"} {
    return [clock_root $iterm]
  }
  return [buffered_source $iterm]
}

proc joined_net {register pin limit} {
  lassign $::target([$register getName]) x y
  set source [pin_source [$::clock_reference($register) findITerm $pin] $pin]
  if {$source eq ""} {
    error "eco: no source of $pin for [$register getName]"
  }
  set seen [dict create]
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::new_cells $inst] >= 0 || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[sinks $net] >= $limit} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    set box [$driver getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    if {[pin_source [$inst findITerm $pin] $pin] ne $source} {
      continue
    }
    set best $net
    set best_distance $distance
  }
  if {$best eq ""} {
    error "eco: no $pin net with room for [$register getName]"
  }
  return $best
}

# Fill cells by row, for finding gaps
proc index_fill {block fill_masters} {
  array unset ::fill_rows
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_masters} {
      continue
    }
    set box [$inst getBBox]
    lappend ::fill_rows([$box yMin]) [list [$box xMin] [$box xMax] $inst]
  }
  foreach row [array names ::fill_rows] {
    set ::fill_rows($row) [lsort -integer -index 0 $::fill_rows($row)]
  }
}

# Runs of abutting fill cells in one row, each as {x_min x_max members}
proc fill_runs {row} {
  set runs {}
  set start ""
  set end ""
  set members {}
  foreach entry $::fill_rows($row) {
    lassign $entry x1 x2 inst
    if {$start ne "" && $x1 == $end} {
      set end $x2
      lappend members $entry
      continue
    }
    if {$start ne ""} {
      lappend runs [list $start $end $members]
    }
    set start $x1
    set end $x2
    set members [list $entry]
  }
  if {$start ne ""} {
    lappend runs [list $start $end $members]
  }
  return $runs
}

# The new cell goes at the west end of the nearest run of fill cells that is
# wide enough, and the fill cells that it covers are removed.
proc place_in_gap {inst} {
  lassign $::target([$inst getName]) x y
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_distance 0
  set rows [lsort -command [list apply {{y a b} {
    expr {abs($a - $y) < abs($b - $y) ? -1 : (abs($a - $y) > abs($b - $y) ? 1 : $a - $b)}
  }} $y] [array names ::fill_rows]]
  foreach row $rows {
    if {$best ne "" && abs($row - $y) >= $best_distance} {
      break
    }
    foreach run [fill_runs $row] {
      lassign $run x1 x2 members
      if {$x2 - $x1 < $width} {
        continue
      }
      set place [expr {max($x1, min($x - $width / 2, $x2 - $width))}]
      set place [expr {$x1 + (($place - $x1) / [dbu $::site_width]) * [dbu $::site_width]}]
      set distance [expr {abs($place - $x) + abs($row - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $row $place $members]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco: no gap for [$inst getName]"
  }
  lassign $best row place members
  set orientation ""
  set kept {}
  foreach entry $::fill_rows($row) {
    lassign $entry x1 x2 fill
    if {$x2 > $place && $x1 < $place + $width} {
      set orientation [$fill getOrient]
      lappend ::removed_fill [$fill getName]
      odb::dbInst_destroy $fill
    } else {
      lappend kept $entry
    }
  }
  set ::fill_rows($row) $kept
  $inst setOrient $orientation
  $inst setLocation $place $row
  $inst setPlacementStatus PLACED
  puts [format "eco: %s at (%.2f, %.2f), %.1f um from its target" [$inst getName] \
          [microns $place] [microns $row] [microns $best_distance]]
}

# Nets whose pins changed: those of the new cells and those that lost a pin
proc touched_nets {} {
  set nets {}
  foreach inst $::new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  foreach net $::moved_nets {
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

# Next scan load after a net, searched through buffers, inverters and delay
# cells: a flop's scan input or a scan output port
proc next_scan_load {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        foreach output {X Y} {
          set next [$inst findITerm $output]
          if {$next ne "NULL" && [$next getNet] ne "NULL"} {
            lappend queue [$next getNet]
          }
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] scan loads after net [$net getName]"
  }
  return [lindex $found 0]
}

# Scan output port at the end of a flop's chain
proc chain_end {inst} {
  for {set step 0} {$step < 5000} {incr step} {
    lassign [next_scan_load [[$inst findITerm Q] getNet]] kind object
    if {$kind eq "port"} {
      return $object
    }
    set inst $object
  }
  error "eco: no chain end after [$inst getName]"
}

# The stitcher's record of 1.0 with each lengthened chain counted again
proc write_scan_record {old_file new_file registers} {
  set added [dict create]
  foreach register $registers {
    dict incr added [chain_end $register]
  }
  set in [open $old_file]
  set out [open $new_file w]
  puts $out [gets $in]
  while {[gets $in line] >= 0} {
    set fields [split $line ,]
    set scan_out [lindex $fields 2]
    if {[dict exists $added $scan_out]} {
      lset fields 3 [expr {[lindex $fields 3] + [dict get $added $scan_out]}]
      puts "eco: $scan_out now [lindex $fields 3] flops"
    }
    puts $out [join $fields ,]
  }
  close $in
  close $out
}
