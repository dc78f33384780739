# SRAM clock pins reached ahead of the registers

# After the tree, each listed SRAM clock pin taps the tree further up the
# branch that reaches it. offsets holds master, pin and how much earlier
# than the registers' mean arrival the pin should see the edge. The pin gets
# a buffer of its own beside it, driven from the net on its branch whose
# arrival, plus buffer_delay, comes nearest to that. Measured once placed,
# a pin that missed by more than 0.1 ns moves one net up or down its branch
# where that comes nearer. A tap never takes a net past the kit's fanout
# limit: two taps on one leaf net of the 1.4 top had given it nine loads.
proc tap_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc clock_sram_pins_early {offsets clock buffer_master buffer_delay {max_fanout 8}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  estimate_parasitics -placement
  set mean [mean_clock_arrival $clock slow]

  set taps {}
  foreach {master pin offset} $offsets {
    set instances [block_instances $master]
    if {![llength $instances]} {
      error "early clock: no instance of $master"
    }
    foreach inst $instances {
      set name [$inst getName]
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "early clock: $name has no connected pin $pin"
      }

      # The branch: nets from the pin's own up to the root, with the arrival
      # at each net's driver
      set branch {}
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        set driver ""
        foreach load [$net getITerms] {
          if {[$load isOutputSignal]} {
            set driver $load
          }
        }
        if {$driver eq ""} {
          break
        }
        set cell [$driver getInst]
        set arrival [slow_clock_arrival [get_pins [$cell getName]/[[$driver getMTerm] getName]] $clock]
        if {$arrival ne ""} {
          lappend branch [list $net $arrival]
        }
        set input [$cell findITerm A]
        if {$input eq "NULL"} {
          break
        }
        set net [$input getNet]
      }
      set target [expr {$mean - $offset}]
      set choice 0
      for {set k 1} {$k < [llength $branch]} {incr k} {
        if {[tap_loads [lindex $branch $k 0]] >= $max_fanout} {
          continue
        }
        if {abs([lindex $branch $k 1] + $buffer_delay - $target) < abs([lindex $branch $choice 1] + $buffer_delay - $target)} {
          set choice $k
        }
      }

      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box yMin] - [[$inst getBBox] yMin] < [[$inst getBBox] yMax] - [$box yMax]} {
        set y [expr {[[$inst getBBox] yMin] - [dbu 8.0]}]
      } else {
        set y [expr {[[$inst getBBox] yMax] + [dbu 4.0]}]
      }
      set index [llength $taps]
      # The buffer and its output net are named apart: a Verilog netlist
      # cannot hold an instance and a net of one name.
      set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] early_clock_buffer_$index]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block early_clock_$index]
      $iterm disconnect
      $iterm connect $output
      [$buffer findITerm X] connect $output
      [$buffer findITerm A] connect [lindex $branch $choice 0]
      lappend taps [list $name $pin $offset $buffer $branch $choice]
    }
  }
  detailed_placement
  estimate_parasitics -placement

  # One step along the branch where the first tap missed
  set mean [mean_clock_arrival $clock slow]
  set adjusted {}
  foreach tap $taps {
    lassign $tap name pin offset buffer branch choice
    set miss [expr {[slow_clock_arrival [get_pins $name/$pin] $clock] - ($mean - $offset)}]
    set step [expr {$miss > 0.1 ? 1 : ($miss < -0.1 ? -1 : 0)}]
    set next [expr {$choice + $step}]
    if {$step != 0 && $next >= 0 && $next < [llength $branch]
        && ($next == 0 || [tap_loads [lindex $branch $next 0]] < $max_fanout)} {
      set input [$buffer findITerm A]
      $input disconnect
      $input connect [lindex $branch $next 0]
      set choice $next
    }
    lappend adjusted [list $name $pin $offset $buffer]
  }
  estimate_parasitics -placement

  # Offsets reached
  set mean [mean_clock_arrival $clock slow]
  set report {}
  foreach tap $adjusted {
    lassign $tap name pin offset buffer
    set arrival [slow_clock_arrival [get_pins $name/$pin] $clock]
    if {$arrival eq ""} {
      error "early clock: $name/$pin sees no rise of $clock"
    }
    set net [[[$buffer findITerm A] getNet] getName]
    puts [format "early clock: %s/%s from %s, %.3f ns before the registers' mean (asked %.2f)" \
            $name $pin $net [expr {$mean - $arrival}] $offset]
    lappend report [list $name $pin $net [format %.3f [expr {$mean - $arrival}]]]
  }
  set_dont_touch [get_cells early_clock_buffer_*]
  return $report
}

# Arrival at a pin of a rise that the clock's rising edge causes, at the
# slow corner and midway between early and late. A pin behind an odd number
# of inverters, or on another clock, gives an empty result.
proc slow_clock_arrival {pin clock} {
  with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}
