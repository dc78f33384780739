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
# The router ran a signal wire on Metal1 for 165 um along an SRAM's lower
# edge, 0.18 um from the macro's own wide Metal1, where the kit's rule M1.e
# asks for 0.22 um. The abstracts don't show those lines. Each block gets
# Metal1 obstructions on a band around its outline, and the nets that have
# Metal1 in a band are routed again.
set block [ord::get_db_block]
set metal1 [[ord::get_db_tech] findLayer Metal1]
set band [dbu 1.0]
set bands {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  lappend bands [list [expr {$x1 - $band}] [expr {$y1 - $band}] [expr {$x2 + $band}] $y1] \
    [list [expr {$x1 - $band}] $y2 [expr {$x2 + $band}] [expr {$y2 + $band}]] \
    [list [expr {$x1 - $band}] $y1 $x1 $y2] \
    [list $x2 $y1 [expr {$x2 + $band}] $y2]
}

proc metal1_in_bands {net bands} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal1"} {
      continue
    }
    foreach region $bands {
      lassign $region x1 y1 x2 y2
      if {[$shape xMax] > $x1 && [$shape xMin] < $x2 && [$shape yMax] > $y1 && [$shape yMin] < $y2} {
        return 1
      }
    }
  }
  return 0
}

proc nets_with_metal1_in_bands {block bands} {
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET}} {
      continue
    }
    if {[metal1_in_bands $net $bands]} {
      lappend found $net
    }
  }
  return $found
}

set nets [nets_with_metal1_in_bands $block $bands]
puts "eco: [llength $nets] nets with Metal1 beside a block: [lmap net $nets {$net getName}]"

foreach region $bands {
  odb::dbObstruction_create $block $metal1 {*}$region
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

set left [nets_with_metal1_in_bands $block $bands]
if {[llength $left]} {
  error "eco: Metal1 still beside a block on [llength $left] nets: [lmap net $left {$net getName}]"
}

global_connect
check_placement -verbose
save_stage eco
