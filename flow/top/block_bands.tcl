# Metal1 bands around the blocks

# The router ran a signal wire on Metal1 for 165 um along an SRAM's lower
# edge, 0.18 um from the macro's own wide Metal1, where the kit's rule M1.e
# asks for 0.22 um. The abstracts don't show those lines, so each block gets
# Metal1 obstructions on a band around its outline.
proc block_metal1_bands {block width} {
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
    lappend bands [list [expr {$x1 - $width}] [expr {$y1 - $width}] [expr {$x2 + $width}] $y1] \
      [list [expr {$x1 - $width}] $y2 [expr {$x2 + $width}] [expr {$y2 + $width}]] \
      [list [expr {$x1 - $width}] $y1 $x1 $y2] \
      [list $x2 $y1 [expr {$x2 + $width}] $y2]
  }
  return $bands
}

proc add_metal1_obstructions {block bands} {
  set metal1 [[ord::get_db_tech] findLayer Metal1]
  foreach region $bands {
    odb::dbObstruction_create $block $metal1 {*}$region
  }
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
