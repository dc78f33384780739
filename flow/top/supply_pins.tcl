# Supply pins drawn as another layout of the same outline draws them
#
# The grid generator ends a strap at its last via, and it adds short straps
# where blocks cut a rail's straps off. Both follow the obstructions of the
# blocks below the grid, so a partition laid out afresh moves some strap
# ends, and with them the top's supply pins. copy_supply_pins sets every
# TopMetal2 strap of the supply nets to the ends that a reference DEF gives,
# trims or adds the Metal5 ends at the die edge that become pins, and then
# makes the supply nets' pins the reference's shapes, in its order. It
# stops with an error on anything that it does not expect, and checks that
# every pin shape lies on a wire of its net.

# Supply nets of the reference: pin shapes in order, as {layer x1 y1 x2 y2},
# and TopMetal2 strap segments, as {y half_width x1 x2}, in database units
proc reference_supply {def nets} {
  set stream [open $def]
  set section ""
  set net ""
  set pins [dict create]
  set straps [dict create]
  while {[gets $stream line] >= 0} {
    if {[regexp {^(PINS|SPECIALNETS) } $line -> name]} {
      set section $name
      continue
    }
    if {[regexp {^END (PINS|SPECIALNETS)} $line]} {
      set section ""
      continue
    }
    if {$section eq ""} {
      continue
    }
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set net [expr {$name in $nets ? $name : ""}]
      set shapes {}
      continue
    }
    if {$net eq ""} {
      continue
    }
    if {$section eq "PINS"} {
      if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
        lappend shapes [list $layer $x1 $y1 $x2 $y2]
      } elseif {[regexp {\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orientation]} {
        if {$orientation ne "N"} {
          error "supply: pin $net of $def stands at $orientation, only N is read"
        }
        if {[dict exists $pins $net]} {
          error "supply: pin $net of $def has more than one port"
        }
        dict set pins $net [lmap shape $shapes {
          lassign $shape layer x1 y1 x2 y2
          list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        }]
      } elseif {[regexp {\+ (LAYER|POLYGON|VIA|MASK)} $line -> what]} {
        error "supply: pin $net of $def has a $what shape that is not read: $line"
      }
    } elseif {[regexp {TopMetal2 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)} $line -> width x1 y1 x2 y2]} {
      if {$y2 ne "*" && $y2 != $y1} {
        error "supply: $net has an upright TopMetal2 strap in $def: $line"
      }
      if {$x2 eq "*"} {
        set x2 $x1
      }
      dict lappend straps $net [list $y1 [expr {$width / 2}] [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]]
    }
  }
  close $stream
  foreach net $nets {
    if {![dict exists $pins $net] || ![dict exists $straps $net]} {
      error "supply: no pin or no TopMetal2 strap of $net in $def"
    }
  }
  return [list $pins $straps]
}

proc supply_microns {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

# Wire shapes of a net on a layer: {sbox swire} pairs
proc supply_stripes {net layer} {
  set found {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $layer} {
        lappend found [list $sbox $swire]
      }
    }
  }
  return $found
}

# Vias of a net whose top or bottom layer is the named one
proc supply_vias {net layer_name} {
  set found {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        error "supply: a via of [$net getName] is not a block via"
      }
      if {[[$via getTopLayer] getName] eq $layer_name || [[$via getBottomLayer] getName] eq $layer_name} {
        lappend found $sbox
      }
    }
  }
  return $found
}

proc supply_inside {sbox x1 y1 x2 y2} {
  return [expr {[$sbox xMin] >= $x1 && [$sbox xMax] <= $x2 && [$sbox yMin] >= $y1 && [$sbox yMax] <= $y2}]
}

# A TopMetal1 strap under a removed via to TopMetal2 that is left with no
# via up, and whose vias down reach only Metal5 inside its own outline,
# joins nothing: the grid drew it for that via alone, as a short strap
# where a partition cuts a rail's straps off. It goes, with those vias and
# Metal5 pieces. A strap that reaches further stays.
proc drop_idle_topmetal1 {net box} {
  lassign $box bx1 by1 bx2 by2
  set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
  set metal5 [[ord::get_db_tech] findLayer Metal5]
  foreach pair [supply_stripes $net $topmetal1] {
    set strap [lindex $pair 0]
    set x1 [$strap xMin]
    set y1 [$strap yMin]
    set x2 [$strap xMax]
    set y2 [$strap yMax]
    if {$x1 > $bx2 || $x2 < $bx1 || $y1 > $by2 || $y2 < $by1} {
      continue
    }
    set up 0
    foreach via [supply_vias $net TopMetal2] {
      if {[$via xMin] <= $x2 && [$via xMax] >= $x1 && [$via yMin] <= $y2 && [$via yMax] >= $y1} {
        set up 1
      }
    }
    if {$up} {
      continue
    }
    set inside {}
    set reaches 0
    foreach via [supply_vias $net TopMetal1] {
      if {[$via xMin] > $x2 || [$via xMax] < $x1 || [$via yMin] > $y2 || [$via yMax] < $y1} {
        continue
      }
      lappend inside $via
      foreach below [supply_stripes $net $metal5] {
        set piece [lindex $below 0]
        if {[$piece xMin] > [$via xMax] || [$piece xMax] < [$via xMin] || [$piece yMin] > [$via yMax] || [$piece yMax] < [$via yMin]} {
          continue
        }
        if {[$piece xMin] < $x1 || [$piece xMax] > $x2 || [$piece yMin] < $y1 || [$piece yMax] > $y2} {
          set reaches 1
        } else {
          lappend inside $piece
        }
      }
    }
    if {$reaches} {
      continue
    }
    puts "supply: [$net getName] TopMetal1 strap ([supply_microns $x1], [supply_microns $y1])-([supply_microns $x2], [supply_microns $y2])\
      removed, with [llength [lsort -unique $inside]] vias and Metal5 pieces under it: it joined only the removed via"
    foreach shape [lsort -unique $inside] {
      odb::dbSBox_destroy $shape
    }
    odb::dbSBox_destroy $strap
  }
}

# TopMetal2: each strap of the net to the reference's segments, dropping the
# vias up to it that no segment covers then
proc copy_topmetal2_straps {block net straps} {
  set layer [[ord::get_db_tech] findLayer TopMetal2]
  set reference [dict create]
  foreach strap $straps {
    lassign $strap y half x1 x2
    dict lappend reference $y [list $x1 $x2 $half]
  }
  set own [dict create]
  foreach pair [supply_stripes $net $layer] {
    lassign $pair sbox swire
    if {[$sbox getDY] >= [$sbox getDX]} {
      error "supply: an upright TopMetal2 strap of [$net getName] at x [supply_microns [$sbox xMin]]"
    }
    dict lappend own [expr {([$sbox yMin] + [$sbox yMax]) / 2}] $pair
  }
  if {[lsort -integer [dict keys $own]] ne [lsort -integer [dict keys $reference]]} {
    error "supply: the TopMetal2 straps of [$net getName] lie at other heights than the reference's"
  }
  set changed 0
  dict for {y pairs} $own {
    set wanted [lsort -integer -index 0 [dict get $reference $y]]
    set have [lsort -integer -index 0 [lmap pair $pairs {
      set sbox [lindex $pair 0]
      list [$sbox xMin] [$sbox xMax] [expr {($y - [$sbox yMin])}]
    }]]
    if {$have eq $wanted} {
      continue
    }
    set swire [lindex $pairs 0 1]
    puts "supply: [$net getName] TopMetal2 strap at y [supply_microns $y]:\
      [join [lmap s $have {format %s-%s [supply_microns [lindex $s 0]] [supply_microns [lindex $s 1]]}]]\
      to [join [lmap s $wanted {format %s-%s [supply_microns [lindex $s 0]] [supply_microns [lindex $s 1]]}]]"
    foreach pair $pairs {
      odb::dbSBox_destroy [lindex $pair 0]
    }
    foreach segment $wanted {
      lassign $segment x1 x2 half
      odb::dbSBox_create $swire $layer $x1 [expr {$y - $half}] $x2 [expr {$y + $half}] STRIPE
    }
    foreach sbox [supply_vias $net TopMetal2] {
      if {[$sbox yMin] > $y || [$sbox yMax] < $y} {
        continue
      }
      set covered 0
      foreach segment $wanted {
        lassign $segment x1 x2 half
        if {[supply_inside $sbox $x1 [expr {$y - $half}] $x2 [expr {$y + $half}]]} {
          set covered 1
        }
      }
      if {!$covered} {
        puts "supply: [$net getName] via to TopMetal2 at ([supply_microns [$sbox xMin]], [supply_microns [$sbox yMin]]) removed with the strap end"
        set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        odb::dbSBox_destroy $sbox
        drop_idle_topmetal1 $net $box
      }
    }
    incr changed
  }
  return $changed
}

# Metal5 ends at the die's west and east edges, which the grid makes pins
# 0.2 um deep. Only horizontal straps reach those edges on Metal5.
proc copy_metal5_edges {block net pins width} {
  set layer [[ord::get_db_tech] findLayer Metal5]
  set metal4 [[ord::get_db_tech] findLayer Metal4]
  set wanted {}
  foreach shape $pins {
    lassign $shape layer_name x1 y1 x2 y2
    if {$layer_name eq "Metal5"} {
      if {$x1 != 0 && $x2 != $width} {
        error "supply: a Metal5 pin of [$net getName] away from the west and east edges"
      }
      lappend wanted [list [expr {$x1 == 0 ? "west" : "east"}] $y1 $y2]
    }
  }
  set changed 0
  set found {}
  foreach pair [supply_stripes $net $layer] {
    lassign $pair sbox swire
    set x1 [$sbox xMin]
    set x2 [$sbox xMax]
    set y1 [$sbox yMin]
    set y2 [$sbox yMax]
    set trimmed {}
    foreach edge {west east} touches [list [expr {$x1 <= 0}] [expr {$x2 >= $width}]] {
      if {!$touches} {
        continue
      }
      set key [list $edge $y1 $y2]
      if {$key in $wanted} {
        lappend found $key
      } else {
        lappend trimmed $edge
      }
    }
    if {$trimmed eq {}} {
      continue
    }
    # An end that is not a pin of the reference stops at the strap's
    # outermost via instead
    set vias {}
    foreach via [supply_vias $net Metal5] {
      if {[$via xMin] >= $x1 && [$via xMax] <= $x2 && [$via yMin] <= $y2 && [$via yMax] >= $y1} {
        lappend vias $via
      }
    }
    if {$vias eq {}} {
      error "supply: the [$net getName] Metal5 strap at y [supply_microns $y1] has no via"
    }
    if {"west" in $trimmed} {
      set x1 [tcl::mathfunc::min {*}[lmap via $vias {$via xMin}]]
    }
    if {"east" in $trimmed} {
      set x2 [tcl::mathfunc::max {*}[lmap via $vias {$via xMax}]]
    }
    puts "supply: [$net getName] Metal5 strap at y [supply_microns $y1]-[supply_microns $y2]\
      [supply_microns [$sbox xMin]]-[supply_microns [$sbox xMax]] ends at [supply_microns $x1]-[supply_microns $x2], off the [join $trimmed " and "] edge"
    odb::dbSBox_destroy $sbox
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
    incr changed
  }
  # Pins of the reference that no strap draws: a stub from the edge over the
  # first Metal4 strap of the net that it meets, with a via down to it
  foreach key $wanted {
    if {$key in $found} {
      continue
    }
    lassign $key edge y1 y2
    set best ""
    foreach pair [supply_stripes $net $metal4] {
      set strap [lindex $pair 0]
      if {[$strap yMin] > $y1 || [$strap yMax] < $y2 || [$strap getDY] < [$strap getDX]} {
        continue
      }
      set distance [expr {$edge eq "west" ? [$strap xMin] : $width - [$strap xMax]}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $strap]
      }
    }
    if {$best eq ""} {
      error "supply: no Metal4 strap of [$net getName] under the Metal5 pin at y [supply_microns $y1] on the $edge edge"
    }
    set strap [lindex $best 1]
    set via_master ""
    foreach via [supply_vias $net Metal5] {
      set master [$via getBlockVia]
      if {[[$master getBottomLayer] getName] eq "Metal4" && [$via getDY] == $y2 - $y1 && [$via getDX] == [$strap getDX]} {
        set via_master $master
        break
      }
    }
    if {$via_master eq ""} {
      error "supply: no via from a Metal4 strap to a Metal5 strap of [$net getName] to copy"
    }
    set swire [lindex [$net getSWires] 0]
    if {$edge eq "west"} {
      set x1 0
      set x2 [$strap xMax]
    } else {
      set x1 [$strap xMin]
      set x2 $width
    }
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
    odb::dbSBox_create $swire $via_master [expr {([$strap xMin] + [$strap xMax]) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
    puts "supply: [$net getName] Metal5 stub at y [supply_microns $y1]-[supply_microns $y2] from the $edge edge,\
      [supply_microns $x1]-[supply_microns $x2], with a via down to the Metal4 strap at x [supply_microns [$strap xMin]]"
    incr changed
  }
  return $changed
}

# The net's pin: the reference's shapes, in its order, each on a wire of
# the net
proc copy_supply_pin {block net shapes} {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    error "supply: no pin [$net getName]"
  }
  set status ""
  foreach bpin [$bterm getBPins] {
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
  }
  if {$status eq ""} {
    error "supply: the grid made no pin [$net getName]"
  }
  set bpin [odb::dbBPin_create $bterm]
  $bpin setPlacementStatus $status
  foreach shape $shapes {
    lassign $shape layer_name x1 y1 x2 y2
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set drawn 0
    foreach pair [supply_stripes $net $layer] {
      set sbox [lindex $pair 0]
      if {$x1 >= [$sbox xMin] && $x2 <= [$sbox xMax] && $y1 >= [$sbox yMin] && $y2 <= [$sbox yMax]} {
        set drawn 1
        break
      }
    }
    if {!$drawn} {
      error "supply: the [$net getName] pin shape $layer_name [supply_microns $x1] [supply_microns $y1] [supply_microns $x2] [supply_microns $y2] lies on no wire of the net"
    }
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  }
  puts "supply: pin [$net getName] drawn with the reference's [llength $shapes] shapes"
}

proc copy_supply_pins {def} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  if {[$die xMin] != 0 || [$die yMin] != 0} {
    error "supply: the die does not start at the origin"
  }
  set nets {VDD VSS}
  lassign [reference_supply $def $nets] pins straps
  set changed 0
  foreach net_name $nets {
    set net [$block findNet $net_name]
    incr changed [copy_topmetal2_straps $block $net [dict get $straps $net_name]]
    incr changed [copy_metal5_edges $block $net [dict get $pins $net_name] [$die xMax]]
  }
  foreach net_name $nets {
    copy_supply_pin $block [$block findNet $net_name] [dict get $pins $net_name]
  }
  puts "supply: $changed strap ends changed to those of $def"
}
