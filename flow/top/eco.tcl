# Top routing ECO on the routed database

source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/top/settings.tcl

read_corner_libraries $lefs [dict create slow $libs(slow) fast $libs(fast)]
read_db $::env(RESULTS)/route.odb
source $rc_file
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
add_shift_scenes {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Metal1 beside the blocks
# Nets that the router ran on Metal1 beside a block are routed again, with
# the bands obstructed. Where the bands were in from global routing on, no
# net is found.
source $::env(FLOW_DIR)/top/block_bands.tcl
set block [ord::get_db_block]
set bands [block_metal1_bands $block [dbu 1.0]]

set nets [nets_with_metal1_in_bands $block $bands]
puts "eco: [llength $nets] nets with Metal1 beside a block: [lmap net $nets {$net getName}]"

if {![info exists early_metal1_bands]} {
  add_metal1_obstructions $block $bands
}

if {[llength $nets]} {
  global_route -start_incremental
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -congestion_iterations $congestion_iterations
  set reports $::env(RESULTS)/reports
  file mkdir $reports
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $reports/eco_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
  if {$antennas > 0} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
      -output_drc $reports/eco_drc.rpt -verbose 1
    check_antennas -report_file $reports/eco_antenna.rpt
  }
}

# Clock buffers that drive nothing
# The early clock step moves each early SRAM clock pin off the leaf net that
# was its only load, which leaves that leaf buffer idle. The buffers are
# removed here on the routed database, and the nets that fed them routed
# again. Removed at the clock tree stage instead, they sent the rest of the
# run another way, and the reset recovery paths missed by 0.652 ns.
proc idle_clock_buffers {} {
  set idle {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      lappend idle $inst
    }
  }
  return $idle
}

if {[info exists remove_idle_clock_buffers]} {
  set idle [idle_clock_buffers]
  puts "eco: [llength $idle] clock buffers drive nothing: [lmap inst $idle {$inst getName}]"

  if {[llength $idle]} {
    global_route -start_incremental
    set feeds {}
    while {[llength $idle]} {
      foreach inst $idle {
        lappend feeds [[[$inst findITerm A] getNet] getName]
        set net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
      # A buffer whose every load went drives nothing in turn.
      set idle [idle_clock_buffers]
      if {[llength $idle]} {
        puts "eco: then [llength $idle] more: [lmap inst $idle {$inst getName}]"
      }
    }
    foreach name [lsort -unique $feeds] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -congestion_iterations $congestion_iterations
    filler_placement $fill_cells
    set reports $::env(RESULTS)/reports
    file mkdir $reports
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
      -output_drc $reports/eco_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
    if {$antennas > 0} {
      repair_antennas $antenna_cell -ratio_margin $antenna_margin
      detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -output_drc $reports/eco_drc.rpt -verbose 1
      check_antennas -report_file $reports/eco_antenna.rpt
    }
  }
}

# Drivers resized on the routed layout
# Sign-off reads more slew on a few long routed nets than the flow's own
# extraction does. Each listed driver takes the listed master in place:
# fill comes out, every other cell is locked while the resized ones are
# legalized, and the nets on their pins are routed again. A driver is
# named as an instance, or as load:INSTANCE/PIN, the driver of the net on
# that pin, since repair buffers are named anew by each layout.
proc eco_driver {block name} {
  if {![string match load:* $name]} {
    return [$block findInst $name]
  }
  set load [$block findITerm [string range $name 5 end]]
  if {$load eq "NULL" || [$load getNet] eq "NULL"} {
    return NULL
  }
  foreach iterm [[$load getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

if {[info exists eco_resize]} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set resized {}
  foreach {name master_name} $eco_resize {
    set inst [eco_driver $block $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "eco: cannot resize $name to $master_name"
    }
    # Planned tree buffers are held against repair, and stay so.
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $held
    $inst setPlacementStatus PLACED
    lappend resized $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: resized [lmap inst $resized {list [$inst getName] [[$inst getMaster] getName]}]"

  global_route -start_incremental
  set nets {}
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend nets $net
      }
    }
  }
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_iterations $congestion_iterations
  filler_placement $fill_cells
  set reports $::env(RESULTS)/reports
  file mkdir $reports
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $reports/eco_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
  if {$antennas > 0} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
      -output_drc $reports/eco_drc.rpt -verbose 1
    check_antennas -report_file $reports/eco_antenna.rpt
  }
}

# Port buffers put back on the routed layout
# Sign-off wants a buffer between every input port that switches and the
# logic, and timing repair at placement can take the port's buffer out
# when it rebuffers the net (rst_n on the 1.4 top). Each listed port whose
# net meets other cells than one buffer gets a buffer beside its pin, with
# every other cell locked, and both nets are routed again.
proc port_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

if {[info exists eco_port_buffers]} {
  set changed {}
  foreach port $eco_port_buffers {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "eco: no input port $port"
    }
    set net [$bterm getNet]
    set loads [port_loads $net]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] eq [[ord::get_db] findMaster $port_buffer_cell]} {
      continue
    }
    lappend changed [list $port $net $loads [$bterm getBBox]]
  }
  puts "eco: [llength $changed] input ports meet logic unbuffered: [lmap entry $changed {lindex $entry 0}]"

  if {[llength $changed]} {
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    global_route -start_incremental
    set nets {}
    foreach entry $changed {
      lassign $entry port net loads box
      set pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
      set location [list [microns [$box xCenter]] [microns [$box yCenter]]]
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $port_buffer_cell -load_pins $pins \
                                         -location $location -buffer_name port_buffer_$port \
                                         -net_name ${port}_buffered]]
      lappend nets $net [[$buffer findITerm X] getNet]
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -congestion_iterations $congestion_iterations
    filler_placement $fill_cells
    set reports $::env(RESULTS)/reports
    file mkdir $reports
    detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
      -output_drc $reports/eco_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
    if {$antennas > 0} {
      repair_antennas $antenna_cell -ratio_margin $antenna_margin
      detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
        -output_drc $reports/eco_drc.rpt -verbose 1
      check_antennas -report_file $reports/eco_antenna.rpt
    }
  }
}

# Spare tie nets, routed last inside the islands
if {[info exists spare_shut_margin]} {
  set reports $::env(RESULTS)/reports
  file mkdir $reports
  route_spare_ties $spare_shut_margin $route_bottom_layer $route_top_layer $reports/eco_drc.rpt
  check_antennas -report_file $reports/eco_antenna.rpt
}

set left [nets_with_metal1_in_bands $block $bands]
if {[llength $left]} {
  error "eco: Metal1 still beside a block on [llength $left] nets: [lmap net $left {$net getName}]"
}

global_connect
check_placement -verbose
save_stage eco
