# Vertical tracks across the partition's SRAM strip, and the span bus pins

set def_file build/strip/final.def
if {[info exists ::env(DEF)]} {
  set def_file $::env(DEF)
}
set out_dir build/busplan
if {[info exists ::env(OUT_DIR)]} {
  set out_dir $::env(OUT_DIR)
}

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $def_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# Corridor and SRAM strip from the line buffers
set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set corridor_west [$die xMin]
set corridor_east [$die xMax]
set strip_bottom [$die yMax]
set strip_top [$die yMin]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMax] <= $die_middle} {
    set corridor_west [expr {max($corridor_west, [$box xMax])}]
  } else {
    set corridor_east [expr {min($corridor_east, [$box xMin])}]
  }
  set strip_bottom [expr {min($strip_bottom, [$box yMin])}]
  set strip_top [expr {max($strip_top, [$box yMax])}]
}
set cut_y [expr {($strip_bottom + $strip_top) / 2}]
set bands [list corridor $corridor_west $corridor_east partition [$die xMin] [$die xMax]]
puts "corridor x [um $corridor_west] to [um $corridor_east], SRAM strip y [um $strip_bottom] to [um $strip_top], cut at y [um $cut_y]"

# Vertical layers and their track grids
set vertical_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "VERTICAL"} {
    continue
  }
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    continue
  }
  set name [$layer getName]
  lappend vertical_layers $name
  lassign [$grid getGridPatternX 0] track_origin($name) track_count($name) track_step($name)
  set half_width($name) [expr {[$layer getWidth] / 2}]
  set layer_object($name) $layer
}

# A shape blocks every track whose minimum-width wire would come closer
# than the spacing rule for the shape's width. Kinds rank macro, cell,
# supply, signal, and a track keeps the highest kind that touches it.
array set rank {signal 1 supply 2 cell 3 macro 4}
proc mark {layer x1 y1 x2 y2 kind {net ""}} {
  global strip_bottom strip_top cut_y track_origin track_count track_step half_width layer_object rank
  if {$y2 <= $strip_bottom || $y1 >= $strip_top} {
    return
  }
  set width [expr {min($x2 - $x1, $y2 - $y1)}]
  set length [expr {max($x2 - $x1, $y2 - $y1)}]
  set spacing [$layer_object($layer) getSpacing $width $length]
  set reach [expr {$spacing + $half_width($layer)}]
  set low [expr {int(ceil(double($x1 - $reach + 1 - $track_origin($layer)) / $track_step($layer)))}]
  set high [expr {int(floor(double($x2 + $reach - 1 - $track_origin($layer)) / $track_step($layer)))}]
  set low [expr {max($low, 0)}]
  set high [expr {min($high, $track_count($layer) - 1)}]
  set at_cut [expr {$y1 <= $cut_y && $y2 >= $cut_y}]
  for {set index $low} {$index <= $high} {incr index} {
    set key $layer,$index
    if {![info exists ::use(strip,$key)] || $rank($kind) > $rank($::use(strip,$key))} {
      set ::use(strip,$key) $kind
    }
    if {$at_cut} {
      if {![info exists ::use(cut,$key)] || $rank($kind) > $rank($::use(cut,$key))} {
        set ::use(cut,$key) $kind
      }
      if {$kind eq "signal"} {
        set ::cut_nets($key,$net) 1
      }
    }
  }
}

proc mark_via {via x y kind {net ""}} {
  foreach box [$via getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {$layer in $::vertical_layers} {
      mark $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $kind $net
    }
  }
}

# Macro and cell shapes
foreach master_lib [[ord::get_db] getLibs] {
  foreach master [$master_lib getMasters] {
    set shapes {}
    foreach box [$master getObstructions] {
      lappend shapes $box
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes $box
        }
      }
    }
    set vertical_shapes {}
    foreach box $shapes {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $vertical_layers} {
        lappend vertical_shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set master_shapes([$master getName]) $vertical_shapes
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set shapes $master_shapes([$master getName])
  if {$shapes eq ""} {
    continue
  }
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  set box [$inst getBBox]
  set left [$box xMin]
  set bottom [$box yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
    }
    mark $layer [expr {$left + $x1}] [expr {$bottom + $y1}] [expr {$left + $x2}] [expr {$bottom + $y2}] $kind
  }
}

# Supply straps and their vias
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        lassign [$sbox getViaXY] x y
        mark_via $via $x $y supply
      } elseif {[[$sbox getTechLayer] getName] in $vertical_layers} {
        mark [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] supply
      }
    }
  }
}

# Signal wires of every net
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set signal_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr signal_nets
  set name [$net getName]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        mark_via $via $x $y signal $name
      } elseif {[[$shape getTechLayer] getName] in $vertical_layers} {
        mark [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] signal $name
      }
    }
  }
}
puts "routed signal nets: $signal_nets"

# Span bus wires, traced from each south pin back through the port buffer,
# any repair buffers and the input register's D pin to the north pin
array set feedthrough_bit {}
set register_south 0
array set path_histogram {}
foreach bterm [$block getBTerms] {
  if {![string match span_out_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set path_cells 0
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set feedthrough_bit([$net getName]) [$bterm getName]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    incr path_cells
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          set inputs [list $iterm]
          if {[[$driver getBBox] yMax] <= $strip_bottom} {
            incr register_south
          }
          break
        }
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }

  incr path_histogram($path_cells)
}
puts "span input registers south of the SRAM strip: $register_south"
set histogram {}
foreach cells [lsort -integer [array names path_histogram]] {
  lappend histogram "$cells cells: $path_histogram($cells)"
}
puts "span bus wires by cells from pin to pin: [join $histogram {, }]"

# Track table
set failures 0
proc verdict {name ok detail} {
  puts [format "%-5s %-24s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

file mkdir $out_dir
set csv [open $out_dir/corridor_tracks.csv w]
puts $csv "band,layer,where,tracks,macro,cell,supply,signal,free,signal_nets,feedthrough_nets"
puts [format "%-10s %-10s %-7s %7s %7s %7s %7s %7s %7s %7s %7s" \
        band layer where tracks macro cell supply signal free nets span]
foreach {band west east} $bands {
  foreach layer $vertical_layers {
    set first [expr {int(ceil(double($west - $track_origin($layer)) / $track_step($layer)))}]
    set last [expr {int(floor(double($east - $track_origin($layer)) / $track_step($layer)))}]
    set first [expr {max($first, 0)}]
    set last [expr {min($last, $track_count($layer) - 1)}]
    foreach where {cut strip} {
      array set count {macro 0 cell 0 supply 0 signal 0}
      set nets {}
      for {set index $first} {$index <= $last} {incr index} {
        if {[info exists use($where,$layer,$index)]} {
          incr count($use($where,$layer,$index))
        }
        if {$where eq "cut"} {
          foreach key [array names ::cut_nets $layer,$index,*] {
            lappend nets [lindex [split $key ,] 2]
          }
        }
      }
      set tracks [expr {$last - $first + 1}]
      set free [expr {$tracks - $count(macro) - $count(cell) - $count(supply) - $count(signal)}]
      set nets [lsort -unique $nets]
      set bits {}
      foreach net $nets {
        if {[info exists feedthrough_bit($net)]} {
          lappend bits $feedthrough_bit($net)
        }
      }
      set span [llength [lsort -unique $bits]]
      set net_count [expr {$where eq "cut" ? [llength $nets] : ""}]
      set span_count [expr {$where eq "cut" ? $span : ""}]
      puts [format "%-10s %-10s %-7s %7d %7d %7d %7d %7d %7d %7s %7s" $band $layer $where $tracks \
              $count(macro) $count(cell) $count(supply) $count(signal) $free $net_count $span_count]
      puts $csv [join [list $band $layer $where $tracks $count(macro) $count(cell) $count(supply) \
                         $count(signal) $free $net_count $span_count] ,]
      set free_tracks($band,$layer,$where) $free
      set signal_tracks($band,$layer,$where) $count(signal)
    }
  }
}
close $csv

# Nets across the cut on all vertical layers
set all_nets {}
foreach key [array names cut_nets] {
  lappend all_nets [lindex [split $key ,] 2]
}
puts "signal nets across the cut: [llength [lsort -unique $all_nets]]"
set crossing_bits {}
foreach net [lsort -unique $all_nets] {
  if {[info exists feedthrough_bit($net)]} {
    lappend crossing_bits $feedthrough_bit($net)
  }
}
puts "span bus wires across the cut: [llength [lsort -unique $crossing_bits]]"

# Pin rows of the span bus and the up chains
proc pin_row {patterns} {
  set row {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend row [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [[$box getTechLayer] getName]]
      }
    }
  }
  return [lsort -integer -index 1 $row]
}

set pin_groups {
  span {span_in_*} {span_out_*} 132
  chain {drain_out_* stall_out ready_out} {drain_in_* stall_in ready_in} 51
}
foreach {group north_patterns south_patterns wires} $pin_groups {
  foreach side {north south} patterns [list $north_patterns $south_patterns] {
    set row [pin_row $patterns]
    set xs [lmap pin $row {lindex $pin 1}]
    set steps {}
    for {set index 1} {$index < [llength $xs]} {incr index} {
      lappend steps [expr {[lindex $xs $index] - [lindex $xs $index-1]}]
    }
    set pitch [lindex [lsort -integer $steps] [expr {[llength $steps] / 2}]]
    set widest [lindex [lsort -integer $steps] end]
    set pin_west [lindex $xs 0]
    set pin_east [lindex $xs end]
    set layers [lsort -unique [lmap pin $row {lindex $pin 2}]]
    puts "$side $group pins: [llength $xs] on $layers, x [um $pin_west] to [um $pin_east], pitch [um $pitch], widest gap [um $widest]"
    verdict $group:$side:count [expr {[llength $xs] == $wires}] "[llength $xs] pins, $wires wires"
    verdict $group:$side:corridor [expr {$pin_west >= $corridor_west && $pin_east <= $corridor_east}] \
      "x [um $pin_west] to [um $pin_east] inside [um $corridor_west] to [um $corridor_east]"
    foreach pin $row {
      set pin_x($group,[string map {_in _ _out _} [lindex $pin 0]],$side) [lindex $pin 1]
    }
    set row_width($group) [expr {$pin_east - $pin_west}]
    set row_pitch($group) $pitch
  }
  set unpaired 0
  foreach key [array names pin_x $group,*,north] {
    set south [string range $key 0 end-5]south
    if {![info exists pin_x($south)] || $pin_x($south) != $pin_x($key)} {
      incr unpaired
    }
  }
  verdict $group:paired [expr {$unpaired == 0}] "$unpaired north pins without a south pin at the same x"
}
set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
puts "clk pin on [[$clock_box getTechLayer] getName] at x [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]"

# Room for the planned bus width, on the partition's own signal layers
set planned_bits 200
set built_bits 128
set extra_bits [expr {$planned_bits - $built_bits}]
set top_signal_level [[$tech findLayer Metal5] getRoutingLevel]
set signal_layers {}
foreach layer $vertical_layers {
  if {[$layer_object($layer) getRoutingLevel] <= $top_signal_level} {
    lappend signal_layers $layer
  }
}
foreach where {cut strip} {
  set total_available 0
  set total_free 0
  foreach layer $signal_layers {
    set free $free_tracks(corridor,$layer,$where)
    set available [expr {$free + $signal_tracks(corridor,$layer,$where)}]
    incr total_available $available
    incr total_free $free
    puts [format "%-6s %-16s %4d available, %4d free, %4d left after %d more bus wires" \
            $where $layer $available $free [expr {$free - $extra_bits}] $extra_bits]
  }
  puts [format "%-6s %-16s %4d available, %4d free, %4d left after %d more bus wires (%.1f%% of the available tracks, %.1f%% of the free)" \
          $where [join $signal_layers " and "] $total_available $total_free [expr {$total_free - $extra_bits}] $extra_bits \
          [expr {100.0 * $extra_bits / $total_available}] [expr {100.0 * $extra_bits / $total_free}]]
}
set wider_row [expr {$row_width(span) + $extra_bits * $row_pitch(span)}]
puts "span pin row with $extra_bits more pins at [um $row_pitch(span)]: [um $wider_row] of the corridor's [um [expr {$corridor_east - $corridor_west}]]"

if {$failures > 0} {
  puts "CORRIDOR TRACKS FAIL: $failures"
  exit 1
}
puts "CORRIDOR TRACKS PASS"
