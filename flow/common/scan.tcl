# Scan flop swap and chain stitching by database edits

# Replace each plain flop by its scan twin under the same name and tie its
# scan enable to the port. The scan data input stays open until stitching.
proc swap_scan_flops {scan_map enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_map $plain]} {
      continue
    }
    set master [$db findMaster [dict get $scan_map $plain]]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    foreach {pin net} $pins {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $enable
    incr swapped
  }
  return $swapped
}

# Port that clocks a pin, traced back through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm ""
    foreach pin {CLK A} {
      set candidate [$driver findITerm $pin]
      if {$candidate ne "NULL"} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} {
      return [$driver getName]
    }
  }
  return ""
}

proc is_first_sync_stage {inst sync_pattern} {
  if {![string match -nocase $sync_pattern [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && $load ne $inst
        && [string match -nocase $sync_pattern [$load getName]]} {
      return 1
    }
  }
  return 0
}

# Order flops along horizontal bands from north to south, west to east in
# even bands and back in odd ones
proc serpentine_order {insts band} {
  set block [ord::get_db_block]
  set top [[$block getCoreArea] yMax]
  set band [dbu $band]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {($top - $y) / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set result {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend result [lindex $entry 2]
  }
  return $result
}

# A chain must not end on the first stage of a synchronizer, where the
# crossing check would see a path from the scan output into the crossing.
proc move_sync_from_end {chain sync_pattern} {
  set last [expr {[llength $chain] - 1}]
  for {set k $last} {$k >= 0} {incr k -1} {
    if {![is_first_sync_stage [lindex $chain $k] $sync_pattern]} {
      break
    }
  }
  if {$k < 0 || $k == $last} {
    return $chain
  }
  set flop [lindex $chain $k]
  return [concat [lreplace $chain $k $k] [list $flop]]
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[string map {/ _ . _ [ _ ] {}} [$inst getName]]_scan_q"]
    $q connect $net
  }
  return $net
}

# Link scan input port, flops and scan output port, removing the tie cell
# that held the output low before stitching
proc connect_chain {chain input output} {
  set block [ord::get_db_block]
  set previous [port_net $input]
  foreach inst $chain {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [output_net $inst]
  }

  set bterm [$block findBTerm $output]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      set ties {}
      set others 0
      foreach iterm [$old getITerms] {
        if {[string match *tie* [[[$iterm getInst] getMaster] getName]]} {
          lappend ties [$iterm getInst]
        } else {
          incr others
        }
      }
      if {$others == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $previous
}

# Cut each clock's scan flops into its chains by location, and write one line
# per chain to the report. Every chain holds flops of one clock only, so no
# lockup latch is needed.
proc stitch_scan_chains {domains band sync_pattern max_length report_file} {
  set block [ord::get_db_block]
  set flops [dict create]
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    dict lappend flops [clock_root [$inst findITerm CLK]] $inst
  }

  set report [open $report_file w]
  puts $report "clock,scan_in,scan_out,flops,first,last"
  foreach domain $domains {
    lassign $domain clock inputs outputs
    if {![dict exists $flops $clock]} {
      error "no scan flops on clock $clock"
    }
    set ordered [serpentine_order [dict get $flops $clock] $band]
    dict unset flops $clock
    set count [llength $inputs]
    set total [llength $ordered]
    if {$total > $count * $max_length} {
      error "$total scan flops on $clock need more than $count chains of $max_length"
    }
    for {set k 0} {$k < $count} {incr k} {
      set first [expr {$k * $total / $count}]
      set last [expr {($k + 1) * $total / $count - 1}]
      set chain [move_sync_from_end [lrange $ordered $first $last] $sync_pattern]
      connect_chain $chain [lindex $inputs $k] [lindex $outputs $k]
      puts $report [format "%s,%s,%s,%d,%s,%s" $clock [lindex $inputs $k] [lindex $outputs $k] \
                      [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
      puts "scan: [lindex $inputs $k] to [lindex $outputs $k], [llength $chain] flops on $clock"
    }
  }
  close $report

  if {[dict size $flops] > 0} {
    error "scan flops on clocks without a chain: [dict keys $flops]"
  }
}
