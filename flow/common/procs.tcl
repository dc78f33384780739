# Procedures shared by the stages of both levels

proc read_libraries {lefs libs} {
  foreach lef $lefs {
    read_lef $lef
  }
  foreach lib $libs {
    read_liberty $lib
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Instances of block masters, such as SRAMs and partitions, ordered by name
proc block_instances {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_pattern [$master getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# Standard-cell area, with plain flops counted as the scan flops that replace them
proc standard_cell_area {scan_map} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set name [$master getName]
    if {[dict exists $scan_map $name]} {
      set master [$db findMaster [dict get $scan_map $name]]
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Area of the blocks and their halos inside the core, in um2, counting
# overlapping halos of neighbouring blocks once
proc keep_out_area {halo} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [dbu $halo]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {max([$box xMin] - $margin, [$core xMin])}] \
                     [expr {max([$box yMin] - $margin, [$core yMin])}] \
                     [expr {min([$box xMax] + $margin, [$core xMax])}] \
                     [expr {min([$box yMax] + $margin, [$core yMax])}]]
  }

  set xs [lsort -integer -unique [concat [lmap box $boxes {lindex $box 0}] [lmap box $boxes {lindex $box 2}]]]
  set ys [lsort -integer -unique [concat [lmap box $boxes {lindex $box 1}] [lmap box $boxes {lindex $box 3}]]]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x [lindex $xs $i]
    set dx [expr {[lindex $xs $i+1] - $x}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y [lindex $ys $j]
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
          set area [expr {$area + [microns $dx] * [microns [expr {[lindex $ys $j+1] - $y}]]}]
          break
        }
      }
    }
  }
  return $area
}

# Die, core and utilization, printed and kept in figures.csv of the level
proc report_floorplan_figures {stage halo} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_width [microns [$die dx]]
  set die_height [microns [$die dy]]
  set core_width [microns [$core dx]]
  set core_height [microns [$core dy]]
  set core_area [expr {$core_width * $core_height}]
  set blocked [keep_out_area $halo]
  set cells [standard_cell_area {}]
  set utilization [expr {100.0 * $cells / ($core_area - $blocked)}]

  puts [format "%s: die %.2f x %.2f um (%.3f mm2), core %.2f x %.2f um" \
          $stage $die_width $die_height [expr {$die_width * $die_height / 1e6}] $core_width $core_height]
  puts [format "%s: cells %.0f um2, blocks with halos %.0f um2, utilization %.1f%%" \
          $stage $cells $blocked $utilization]

  set csv $::env(RESULTS)/figures.csv
  set new [expr {![file exists $csv]}]
  set out [open $csv a]
  if {$new} {
    puts $out "stage,die_width_um,die_height_um,core_width_um,core_height_um,cell_area_um2,keep_out_um2,utilization_pct"
  }
  puts $out [format "%s,%.2f,%.2f,%.2f,%.2f,%.0f,%.0f,%.2f" $stage $die_width $die_height \
               $core_width $core_height $cells $blocked $utilization]
  close $out
}

proc save_stage {name} {
  write_db $::env(RESULTS)/$name.odb
  write_def $::env(RESULTS)/$name.def
}

# Net of a port, made if synthesis left the port unconnected
proc port_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [string map {[ _ ] {}} $port_name]_net]
    $bterm connect $net
  }
  return $net
}

proc place_pin_at {name layer x y} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Signal pins placed as another layout's DEF places them, each with its
# layer and shape. Supply pins are left to the power grid.
proc place_pins_from_def {def} {
  set units 1000.0
  set stream [open $def]
  set inside 0
  set placed 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> value]} {
      set units [expr {double($value)}]
    } elseif {[regexp {^PINS } $line]} {
      set inside 1
    } elseif {[regexp {^END PINS} $line]} {
      break
    } elseif {!$inside} {
      continue
    } elseif {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
      set layer {}
      set special [string match "*SPECIAL*" $line]
    } elseif {[regexp {LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> layer x0 y0 x1 y1]} {
      set size [list [expr {($x1 - $x0) / $units}] [expr {($y1 - $y0) / $units}]]
      set centre [list [expr {($x0 + $x1) / 2.0 / $units}] [expr {($y0 + $y1) / 2.0 / $units}]]
    } elseif {[regexp {(PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) N\M} $line -> status x y] && !$special} {
      if {$layer eq ""} {
        error "pin $name in $def has no shape"
      }
      set location [list [expr {$x / $units + [lindex $centre 0]}] [expr {$y / $units + [lindex $centre 1]}]]
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size
      incr placed
    }
  }
  close $stream
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
      error "pin [$bterm getName] is not placed in $def"
    }
  }
  puts "pins: $placed placed as in $def"
}

# Views of several corners in one session, for repair at all of them
proc read_corner_libraries {lefs corners} {
  foreach lef $lefs {
    read_lef $lef
  }
  define_corners {*}[dict keys $corners]
  dict for {corner files} $corners {
    foreach lib $files {
      read_liberty -corner $corner $lib
    }
  }
}

# Worst slack and TNS of setup and hold at each corner, printed and kept in
# timing.csv of the level
proc report_corner_timing {stage corners} {
  set csv $::env(RESULTS)/timing.csv
  set new [expr {![file exists $csv]}]
  set out [open $csv a]
  if {$new} {
    puts $out "stage,corner,setup_wns_ns,setup_tns_ns,hold_wns_ns,hold_tns_ns"
  }
  foreach corner $corners {
    set figures {}
    foreach side {-max -min} {
      lappend figures [worst_slack $side -corner $corner] [total_negative_slack $side -corner $corner]
    }
    puts [format "%s %s: setup %.3f ns (TNS %.2f), hold %.3f ns (TNS %.2f)" $stage $corner {*}$figures]
    puts $out [format "%s,%s,%.3f,%.3f,%.3f,%.3f" $stage $corner {*}$figures]
  }
  close $out
}

proc write_list {file items} {
  set out [open $file w]
  puts $out [join $items " "]
  close $out
}

# Both modes of the constraints: functional in the corner scenes, scan shift
# in a scene of its own for each corner. Repair then sees the shift paths,
# such as the reset that bypasses its synchronizer in test mode.
proc read_constraints {sdc} {
  set ::env(SRE_MODE) func
  set_mode func
  read_sdc $sdc
  set ::env(SRE_MODE) shift
  read_sdc -mode shift $sdc
  set_mode func
  set ::env(SRE_MODE) func
}

proc add_shift_scenes {corners} {
  foreach corner $corners {
    define_scene ${corner}_shift -mode shift -liberty $::libs($corner)
  }
  set_mode func
}

# Electrical repair with the test controls switching. With several scenes
# the timer gives a net under case analysis a default slew, so the scan
# enable and test mode trees would never be buffered. The constraints are
# read again afterwards.
proc repair_design_switching {sdc test_ports args} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports $test_ports]
  }
  set_mode func
  repair_design {*}$args
  read_constraints $sdc
}

# Slew, load and fanout limits, with the test controls switching as above
proc report_limits {sdc test_ports file} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports $test_ports]
  }
  set_mode func
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  read_constraints $sdc
}
