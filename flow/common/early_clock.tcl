# SRAM clock pins reached ahead of the registers

# Before the tree: each listed clock pin leaves its net, so that the tree
# builder does not balance it with the registers. offsets holds master, pin
# and how much earlier than the registers' mean arrival the pin should see
# the edge.
proc detach_early_clock_pins {offsets} {
  set detached {}
  foreach {master pin offset} $offsets {
    set instances [block_instances $master]
    if {![llength $instances]} {
      error "early clock: no instance of $master"
    }
    foreach inst $instances {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "early clock: [$inst getName] has no connected pin $pin"
      }
      lappend detached [list [$inst getName] $pin $offset]
      $iterm disconnect
    }
  }
  return $detached
}

# Arrival of the rising edge at a pin at the slow corner, midway between
# early and late
proc slow_clock_arrival {pin clock} {
  with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "early clock: no arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# After the tree: each detached pin gets a buffer of its own beside it,
# driven from the tree net whose arrival best gives the offset, among nets
# with room for one more load. Nearer nets are preferred, since the wire to
# the buffer adds delay. The buffer is assumed to add buffer_delay.
proc attach_early_clock_pins {detached clock buffer_master buffer_delay} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  estimate_parasitics -placement
  set mean [mean_clock_arrival $clock slow]

  # Tree nets and the arrival at their drivers
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [$net getITerms]] - 1 < 8} {
          set arrival [slow_clock_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $clock]
          lappend candidates [list $net $arrival [$inst getLocation]]
        }
      }
    }
  }
  if {![llength $candidates]} {
    error "early clock: no tree nets with room for a load"
  }

  set added {}
  foreach entry $detached {
    lassign $entry name pin offset
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set target [expr {$mean - $offset - $buffer_delay}]
    set best ""
    set best_cost 1e9
    foreach candidate $candidates {
      lassign $candidate net arrival location
      lassign $location cx cy
      set distance [microns [expr {abs($cx - $x) + abs($cy - $y)}]]
      set cost [expr {abs($arrival - $target) + 0.0004 * $distance}]
      if {$cost < $best_cost && [llength [$net getITerms]] - 1 < 8} {
        set best $candidate
        set best_cost $cost
      }
    }
    lassign $best net arrival
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] early_clock_[llength $added]]
    $buffer setLocation $x [expr {[$box yMin] < [[$inst getBBox] yMin] + 1000 ? [[$inst getBBox] yMin] - [dbu 8.0] : [[$inst getBBox] yMax] + [dbu 4.0]}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block early_clock_[llength $added]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $iterm connect $output
    lappend added [list $name $pin $offset [$net getName] $arrival]
  }
  detailed_placement
  estimate_parasitics -placement

  # Offsets reached
  set mean [mean_clock_arrival $clock slow]
  set report {}
  foreach entry $added {
    lassign $entry name pin offset net
    set arrival [slow_clock_arrival [get_pins $name/$pin] $clock]
    puts [format "early clock: %s/%s from %s, %.3f ns before the registers' mean (asked %.2f)" \
            $name $pin $net [expr {$mean - $arrival}] $offset]
    lappend report [list $name $pin $net [expr {$mean - $arrival}]]
  }
  set_dont_touch [get_cells early_clock_*]
  return $report
}
