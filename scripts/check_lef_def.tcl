# Abstract of a level against its routed DEF: outline and every pin

source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

set problems {}
set report [open $::env(REPORT) w]

proc note {text} {
  puts $text
  puts $::report $text
}

proc complain {text} {
  lappend ::problems $text
  if {[llength $::problems] <= 40} {
    note "  $text"
  }
}

# The abstract under test is read as a library of its own, beside the views
# that the DEF needs.
foreach lef $lefs {
  read_lef $lef
}
read_lef -library $::env(LEF)
read_def $::env(DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  complain "$::env(LEF) has no macro $design"
  set master ""
}
set units [$block getDbUnitsPerMicron]

proc um {value} {
  format %.3f [expr {double($value) / $::units}]
}

note "abstract $::env(LEF)"
note "layout   $::env(DEF)"

# Outline
set die [$block getDieArea]
note "die area [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
if {$master ne ""} {
  lassign [$master getOrigin] origin_x origin_y
  note "SIZE [um [$master getWidth]] BY [um [$master getHeight]], ORIGIN [um $origin_x] [um $origin_y]"
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    complain "outline: SIZE [um [$master getWidth]] x [um [$master getHeight]], die [um [$die dx]] x [um [$die dy]]"
  }
}

# Pin shapes as sorted {layer x1 y1 x2 y2} lists, in the abstract's frame
proc layout_shapes {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] \
                        [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
                        [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
    }
  }
  lsort -unique $shapes
}

proc abstract_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lsort -unique $shapes
}

# Pins
set checked 0
set shape_count 0
set layers [dict create]
if {$master ne ""} {
  set abstract_pins [dict create]
  foreach mterm [$master getMTerms] {
    dict set abstract_pins [$mterm getName] $mterm
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $abstract_pins $name]} {
      complain "$name: in the DEF, not in the abstract"
      continue
    }
    set mterm [dict get $abstract_pins $name]
    dict unset abstract_pins $name
    incr checked
    if {[$mterm getIoType] ne [$bterm getIoType]} {
      complain "$name: direction [$mterm getIoType] in the abstract, [$bterm getIoType] in the DEF"
    }
    if {[$mterm getSigType] ne [$bterm getSigType]} {
      complain "$name: use [$mterm getSigType] in the abstract, [$bterm getSigType] in the DEF"
    }
    set expected [layout_shapes $bterm]
    set found [abstract_shapes $mterm]
    if {![llength $expected]} {
      complain "$name: no shape in the DEF"
    } elseif {$expected ne $found} {
      complain "$name: [llength $found] shapes in the abstract, [llength $expected] in the DEF, first of the DEF [lindex $expected 0], of the abstract [lindex $found 0]"
    }
    incr shape_count [llength $expected]
    foreach shape $expected {
      dict incr layers [lindex $shape 0]
    }
  }
  foreach name [dict keys $abstract_pins] {
    complain "$name: in the abstract, not in the DEF"
  }
}

note "pins compared: $checked, shapes: $shape_count"
dict for {layer count} $layers {
  note "  $layer: $count shapes"
}
if {$checked == 0} {
  complain "no pin compared"
}

if {[llength $problems]} {
  note "[llength $problems] differences"
  note "FAIL abstract: $design"
  close $report
  exit 1
}
note "PASS abstract: $design"
close $report
