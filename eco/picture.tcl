# Close-ups of the ECO's new cells, highlighted, in the routed top

source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/top/settings.tcl

foreach lef $lefs {
  read_lef $lef
}
read_def $::env(RESULTS)/final.def
set block [ord::get_db_block]
set new_cells [split [string trim [read [set channel [open $::env(RESULTS)/new_cells.txt]]]] " "]
close $channel

# One picture for each group of new cells that lie within 300 um of another
set groups {}
foreach name $new_cells {
  set box [[$block findInst $name] getBBox]
  set x [expr {[$box xMin] / 1000.0}]
  set y [expr {[$box yMin] / 1000.0}]
  set joined 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] x1 y1 x2 y2
    if {$x > $x1 - 300 && $x < $x2 + 300 && $y > $y1 - 300 && $y < $y2 + 300} {
      lset groups $index [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend groups [list $x $y $x $y]
  }
}

foreach name $new_cells {
  select -type Inst -name $name -highlight 0
}
set index 0
foreach group $groups {
  lassign $group x1 y1 x2 y2
  set margin 25
  save_image -width 1200 -area [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
    -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Nets/Signal} false} -display_option {{Nets/Clock} false} -display_option {{Nets/Reset} false} \
    $::env(RESULTS)/eco_cells_[incr index].png
  puts [format "picture %d: %.0f %.0f to %.0f %.0f um" $index $x1 $y1 $x2 $y2]
}
