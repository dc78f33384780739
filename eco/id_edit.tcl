# Grade engine ID on release 1.2's routed top: spare gates rewired, changed nets routed on Metal1 to Metal5

source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(ECO_DIR)/procs.tcl
source $::env(ECO_HOOKS)

# Start databases
# The change is made on the layouts that went to masks, so both must carry
# the checksums that release 1.2's release run recorded.
set recorded {}
foreach line [split [string trim [read [open $::env(START_SUMS)]]] "\n"] {
  if {[regexp {^([0-9a-f]{64})  (\S+)$} $line -> sum role]} {
    dict set recorded $role $sum
  }
}
foreach {role file} [list top $::env(START_TOP) partition $::env(START_PARTITION)] {
  if {![dict exists $recorded $role]} {
    error "eco: no recorded checksum of the $role database"
  }
  set sum [lindex [exec sha256sum $file] 0]
  if {$sum ne [dict get $recorded $role]} {
    error "eco: $file is not release 1.2's $role database (sha256 $sum, recorded [dict get $recorded $role])"
  }
  puts "start: $role $file sha256 $sum as recorded"
}

foreach lef $lefs {
  read_lef $lef
}
read_def $::env(START_TOP)
set block [ord::get_db_block]
index_instances $block

# Registers that the change reads and writes
set request_low [register u_regs.u_request_sync.q]
set acknowledge [register u_regs.access_ack]
set armed [register u_regs.armed]
set held_write [register u_ring_node.held_write]
foreach bit {2 3 4 5 6 7} {
  set held_addr($bit) [register "u_ring_node.held_addr\[$bit\]"]
}
set read_data(0) [register {u_regs.access_rdata[0]}]
set read_data(1) [register {u_regs.access_rdata[1]}]
set read_next(0) [pin_net $read_data(0) D]
set read_next(1) [pin_net $read_data(1) D]

# The change
# sel = perform and not access_write and access_index == 0, with perform =
# armed and request seen and no acknowledge, and access_index =
# held_addr[7:2]. id_read_n is not sel. The multiplexer of bit 0 takes its
# own select as the other data input, so it is an AND with the D net, and
# that of bit 1 takes no_index, which is high whenever the select is low,
# so it is an OR. The free multiplexers lie some 300 to 500 um from the
# decode and from the D nets, and weak gates there reached 1.1 to 1.6 ns of
# slew at sign-off, so spare buffers carry the long nets: no_index to the
# select and to the multiplexer of bit 1, the select to that multiplexer,
# and the D net of bit 0 to its multiplexer.
# Each gate is {name master pins}, and a pin takes a register's Q, another
# gate's output, or a D net of access_rdata.
set gates {
  {id_bit0 sg13g2_mux2_1 {A0 gate:id_read_n A1 gate:next0_far S gate:id_read_n}}
  {id_bit1 sg13g2_mux2_1 {A0 gate:no_index_far A1 next:1 S gate:id_read_far}}
  {idle sg13g2_nor2_1 {A reg:request_low B reg:acknowledge}}
  {perform_n sg13g2_nand2_1 {A gate:idle B reg:armed}}
  {read_high sg13g2_nor2_1 {A gate:perform_n B reg:held_addr7}}
  {low_a sg13g2_nor2_1 {A reg:held_write B reg:held_addr2}}
  {low_b sg13g2_nor2_1 {A reg:held_addr3 B reg:held_addr4}}
  {any_low sg13g2_nand2_1 {A gate:low_a B gate:low_b}}
  {bit5_n sg13g2_inv_2 {A reg:held_addr5}}
  {bit6_n sg13g2_inv_2 {A reg:held_addr6}}
  {any_middle sg13g2_nand2_1 {A gate:bit5_n B gate:bit6_n}}
  {no_index sg13g2_nor2_1 {A gate:any_low B gate:any_middle}}
  {id_read_n sg13g2_nand2_1 {A gate:read_high B gate:no_index_far}}
  {no_index_far sg13g2_buf_4 {A gate:no_index}}
  {id_read_far sg13g2_buf_2 {A gate:id_read_n}}
  {next0_far sg13g2_buf_2 {A next:0}}
}
set drives {id_bit0 0 id_bit1 1}

set source_inst [dict create request_low $request_low acknowledge $acknowledge armed $armed \
                   held_write $held_write]
foreach bit {2 3 4 5 6 7} {
  dict set source_inst held_addr$bit $held_addr($bit)
}

# Spare islands
source $::env(ECO_DIR)/spare_query.tcl

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: [$net getName] has no driver"
}

# Points that a gate's nets reach, once for each net: registers, the D
# net's driver and its flop, and gates already given a spare
proc gate_anchors {gate} {
  lassign $gate name master pins
  set points {}
  foreach {pin source} $pins {
    lassign [split $source :] kind what
    switch $kind {
      reg {
        dict set points $source [inst_centre [dict get $::source_inst $what]]
      }
      next {
        dict set points $source [inst_centre [net_driver_inst $::read_next($what)]]
      }
      gate {
        if {[dict exists $::chosen $what]} {
          dict set points $source [inst_centre [dict get $::chosen $what]]
        }
      }
    }
  }
  if {[dict exists $::drives $name]} {
    dict set points flop [inst_centre $::read_data([dict get $::drives $name])]
  }
  foreach other $::gates {
    lassign $other other_name other_master other_pins
    foreach {pin source} $other_pins {
      if {$source eq "gate:$name" && [dict exists $::chosen $other_name]} {
        dict set points load:$other_name [inst_centre [dict get $::chosen $other_name]]
      }
    }
  }
  return [dict values $points]
}

# Each gate in turn takes the free spare of its master nearest to the
# middle of the points that it connects and that are placed: the
# multiplexers go beside their flops first, and the rest follow from the
# registers that they read.
set chosen {}
proc choose_spare {gate} {
  lassign $gate name master pins
  set points [gate_anchors $gate]
  if {[llength $points] == 0} {
    return 0
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]
  set best ""
  set best_distance 0
  set candidates [lsort -index 0 -dictionary [lmap inst [dict get $::free $master] {list [$inst getName] $inst}]]
  foreach candidate $candidates {
    set inst [lindex $candidate 1]
    lassign [inst_centre $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free $master left for $name"
  }
  dict set ::chosen $name $best
  dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
  dict set ::anchor $name [list $x $y $best_distance]
  return 1
}

foreach gate $gates {
  if {![choose_spare $gate]} {
    error "eco: nothing placed that [lindex $gate 0] connects"
  }
}

set plan [open $::env(RESULTS)/id_spares.csv w]
puts $plan "gate,cell,spare,island,x_um,y_um,distance_um"
foreach gate $gates {
  set name [lindex $gate 0]
  set inst [dict get $chosen $name]
  regexp {^spare_(\d+)_} [$inst getName] -> island
  lassign [inst_centre $inst] x y
  lassign [dict get $anchor $name] ax ay distance
  puts $plan [format "%s,%s,%s,%s,%.2f,%.2f,%.1f" $name [[$inst getMaster] getName] [$inst getName] $island \
                [microns $x] [microns $y] [microns $distance]]
}
close $plan

# Nets before the edit
set start_wire {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set start_wire [$net getName] 1
  }
}

# Edit
set gained {}
set lost {}
set new_nets {}
foreach gate $gates {
  lassign $gate name master pins
  set inst [dict get $chosen $name]
  set output [odb::dbNet_create $block eco_id_$name]
  dict set output_net $name $output
  lappend new_nets $output
}
foreach gate $gates {
  lassign $gate name master pins
  set inst [dict get $chosen $name]
  foreach {pin source} $pins {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || ![string match spare_low_* [$old getName]]} {
      error "eco: [$inst getName]/$pin is not tied"
    }
    lassign [split $source :] kind what
    switch $kind {
      reg {
        set net [pin_net [dict get $source_inst $what] Q]
        if {$net ni $gained} {
          lappend gained $net
        }
      }
      next {
        set net $read_next($what)
      }
      gate {
        set net [dict get $output_net $what]
      }
    }
    $iterm disconnect
    $iterm connect $net
    if {$old ni $lost} {
      lappend lost $old
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect [dict get $output_net $name]
    }
  }
}
dict for {name bit} $drives {
  set iterm [$read_data($bit) findITerm D]
  $iterm disconnect
  $iterm connect [dict get $output_net $name]
  lappend lost $read_next($bit)
}

# Wires that the change keeps
# A net that only gains a load keeps its wire and is extended; a net that
# loses a load has its wire taken up and is routed again. None may have
# wire on the top metals, which stay as 1.2 drew them.
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        if {[$layer getName] ni $layers} {
          lappend layers [$layer getName]
        }
      }
    } else {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $layers} {
        lappend layers $layer
      }
    }
  }
  return $layers
}

set touched [concat $new_nets $gained $lost]
set record [open $::env(RESULTS)/id_nets.csv w]
puts $record "net,change,loads,layers_before"
foreach net $touched {
  set layers [wire_layers $net]
  foreach layer $layers {
    if {[string match Top* $layer]} {
      error "eco: [$net getName] has wire on $layer"
    }
  }
  if {$net in $new_nets} {
    set change new
  } elseif {$net in $gained} {
    set change extended
  } else {
    set change rerouted
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  puts $record "[$net getName],$change,$loads,[join $layers { }]"
}
close $record
write_def $::env(RESULTS)/edit.def

# Routing
# Every net that the change does not touch becomes special, with its shapes
# as they are, so that the router can neither move nor reroute it. The
# changed nets are then routed on Metal1 to Metal5, and only their wiring
# is carried over to the edited layout.
set held 0
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach net [$block getNets] {
  if {$net in $touched || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        # A special wire is written as a path, so a patch with an odd side
        # grows by one step of the manufacturing grid. It only stands in the
        # router's way here.
        set x_max [expr {[$shape xMax] + $grid * (([$shape xMax] - [$shape xMin]) % 2)}]
        set y_max [expr {[$shape yMax] + $grid * (([$shape yMax] - [$shape yMin]) % 2)}]
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] $x_max $y_max NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "routing: $held nets held, [llength $touched] nets routed"

set_routing_layers -signal Metal2-Metal5
global_route -allow_congestion
route_changed_nets Metal1 Metal5 $::env(RESULTS)/route_drc.rpt
check_antennas -report_file $::env(RESULTS)/route_antenna.rpt
write_def $::env(RESULTS)/route.def

set out [open $::env(RESULTS)/id_touched.txt w]
foreach net $touched {
  puts $out [$net getName]
}
close $out
