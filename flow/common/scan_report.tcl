# Scan chains traced in the final database, checked against the stitcher's record

source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

read_db $::env(RESULTS)/final.odb
set block [ord::get_db_block]
set problems {}

proc plain {name} {
  string map {\\ {}} $name
}

# Buffers, inverters and delay cells: one signal input, one signal output
# and no clock
proc pass_through {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {lappend inputs $iterm}
      OUTPUT {lappend outputs $iterm}
    }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1 || [$inst findITerm CLK] ne "NULL"} {
    return {}
  }
  return [list [lindex $inputs 0] [lindex $outputs 0] [string match *inv* [[$inst getMaster] getName]]]
}

# Scan data inputs, partition scan inputs and scan output ports that a net
# reaches through buffers and inverters, each with its inversion count
# The port or cell that a scan enable pin comes from, through buffers and
# inverters. The grade's top reaches some flops through 33 of them, past
# the depth at which clock_root stops.
proc enable_root {iterm} {
  for {set depth 0} {$depth < 100} {incr depth} {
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
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      return [$driver getName]
    }
  }
  return ""
}

proc scan_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend found [list block $iterm $inversions]
        }
        continue
      }
      if {$pin eq "SCD"} {
        lappend found [list flop $inst $inversions]
        continue
      }
      set stage [pass_through $inst]
      if {[llength $stage] && [lindex $stage 0] eq $iterm} {
        set next [[lindex $stage 1] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$inversions + [lindex $stage 2]}]]
        }
      }
    }
  }
  return $found
}

# Chains of a hardened block, from its own description: scan_in to
# {scan_out clock flops}
set block_chains [dict create]
set block_flops [dict create]
if {[info exists ::env(BLOCK_SCAN)] && $::env(BLOCK_SCAN) ne ""} {
  foreach {master file} $::env(BLOCK_SCAN) {
    set channel [open $file]
    gets $channel
    while {[gets $channel line] >= 0} {
      lassign [split $line ,] scan_in position flop cell inverted scan_out clock
      dict set block_chains $master $scan_in scan_out $scan_out
      dict set block_chains $master $scan_in clock $clock
      dict lappend block_flops $master,$scan_in [list $flop $inverted]
    }
    close $channel
    set channel [open [string map {_scan_order _scan_chains} $file]]
    gets $channel
    while {[gets $channel line] >= 0} {
      lassign [split $line ,] scan_in scan_out clock length inversions
      dict set block_chains $master $scan_in inversions $inversions
    }
    close $channel
  }
}

# Trace
set scan_inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  $bterm getName
}]]
set chains {}
set chained [dict create]
foreach scan_in $scan_inputs {
  set net [[$block findBTerm $scan_in] getNet]
  set flops {}
  set clocks {}
  set segments {}
  set inversions 0
  set scan_out ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend problems "$scan_in: [llength $loads] scan loads on net [$net getName] after [llength $flops] flops"
      break
    }
    lassign [lindex $loads 0] kind object stage_inversions
    incr inversions $stage_inversions
    switch $kind {
      port {
        set scan_out [$object getName]
        break
      }
      flop {
        if {[dict exists $chained [$object getName]]} {
          lappend problems "$scan_in: [$object getName] is already on [dict get $chained [$object getName]]"
          break
        }
        dict set chained [$object getName] $scan_in
        lappend flops [list [$object getName] [[$object getMaster] getName] [expr {$inversions % 2}]]
        lappend clocks [clock_root [$object findITerm CLK]]
        set net [[$object findITerm Q] getNet]
      }
      block {
        set inst [$object getInst]
        set master [[$inst getMaster] getName]
        set pin [[$object getMTerm] getName]
        if {![dict exists $block_chains $master $pin]} {
          lappend problems "$scan_in: no description of $master chain $pin"
          break
        }
        if {[dict exists $chained [$inst getName]/$pin]} {
          lappend problems "$scan_in: [$inst getName] chain $pin is already on [dict get $chained [$inst getName]/$pin]"
          break
        }
        dict set chained [$inst getName]/$pin $scan_in
        set inner [dict get $block_chains $master $pin]
        set out_pin [dict get $inner scan_out]
        lappend segments [list [$inst getName] $pin $out_pin]
        foreach flop [dict get $block_flops $master,$pin] {
          lappend flops [list "[plain [$inst getName]]/[lindex $flop 0]" $master [expr {($inversions + [lindex $flop 1]) % 2}]]
        }
        incr inversions [dict get $inner inversions]
        set clock [clock_root [$inst findITerm [dict get $inner clock]]]
        foreach flop [dict get $block_flops $master,$pin] {
          lappend clocks $clock
        }
        set enable [$inst findITerm scan_en]
        if {$enable eq "NULL" || [enable_root $enable] ne "scan_en"} {
          lappend problems "$scan_in: the scan enable of [$inst getName] does not come from scan_en"
        }
        set net [[$inst findITerm $out_pin] getNet]
      }
    }
  }
  if {$scan_out eq ""} {
    lappend problems "$scan_in: the chain reaches no scan output"
    continue
  }
  set clock_names [lsort -unique $clocks]
  if {[llength $clock_names] != 1} {
    lappend problems "$scan_in: flops on clocks [join $clock_names {, }]"
  }
  set enable_roots [lsort -unique [lmap flop $flops {
    set inst [$block findInst [lindex $flop 0]]
    if {$inst eq "NULL"} continue
    enable_root [$inst findITerm SCE]
  }]]
  if {[llength $enable_roots] && $enable_roots ne "scan_en"} {
    lappend problems "$scan_in: scan enables from [join $enable_roots {, }]"
  }
  lappend chains [dict create scan_in $scan_in scan_out $scan_out clock [lindex $clock_names 0] \
                    flops $flops inversions $inversions segments $segments]
}

# Every scan flop of the level on exactly one chain
# Spare flops for metal-only ECOs stay off the chains, with their scan
# inputs tied, until an ECO uses them.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $chained [$inst getName]]} {
    lappend problems "[$inst getName] is a scan flop on no chain"
  }
}

# Comparison with the stitcher's record of the level's own chains
set channel [open $::env(RECORD)]
set header [gets $channel]
if {$header ne "clock,scan_in,scan_out,flops,first,last"} {
  lappend problems "$::env(RECORD): unexpected header '$header'"
}
set recorded [dict create]
while {[gets $channel line] >= 0} {
  if {[llength [split $line ,]] != 6} {
    lappend problems "$::env(RECORD): unparsed line '$line'"
    continue
  }
  lassign [split $line ,] clock scan_in scan_out length first last
  dict set recorded $scan_in [list $clock $scan_out $length $first $last]
}
close $channel
foreach chain $chains {
  set scan_in [dict get $chain scan_in]
  set flops [dict get $chain flops]
  if {[llength [dict get $chain segments]]} {
    continue
  }
  set traced [list [dict get $chain clock] [dict get $chain scan_out] [llength $flops] \
                [lindex $flops 0 0] [lindex $flops end 0]]
  if {![dict exists $recorded $scan_in]} {
    lappend problems "$scan_in: traced but not in the record"
  } elseif {[dict get $recorded $scan_in] ne $traced} {
    lappend problems "$scan_in: traced {$traced}, recorded {[dict get $recorded $scan_in]}"
  }
  dict unset recorded $scan_in
}
foreach scan_in [dict keys $recorded] {
  lappend problems "$scan_in: in the record but not traced"
}

# Chains and flop order for the test team
set prefix $::env(OUT_DIR)/$design
set summary [open ${prefix}_scan_chains.csv w]
puts $summary "scan_in,scan_out,clock,length,inversions,through"
set order [open ${prefix}_scan_order.csv w]
puts $order "scan_in,position,flop,cell,inverted,scan_out,clock"
foreach chain $chains {
  set through [join [lmap segment [dict get $chain segments] {
    lassign $segment inst in_pin out_pin
    format "%s %s-%s" [plain $inst] $in_pin $out_pin
  }] " "]
  puts $summary [format "%s,%s,%s,%d,%d,%s" [dict get $chain scan_in] [dict get $chain scan_out] \
                   [dict get $chain clock] [llength [dict get $chain flops]] [dict get $chain inversions] $through]
  set position 0
  foreach flop [dict get $chain flops] {
    puts $order [format "%s,%d,%s,%s,%d,%s,%s" [dict get $chain scan_in] [incr position] [plain [lindex $flop 0]] \
                   [lindex $flop 1] [lindex $flop 2] [dict get $chain scan_out] [dict get $chain clock]]
  }
  puts [format "scan: %s to %s, %d flops on %s" [dict get $chain scan_in] [dict get $chain scan_out] \
          [llength [dict get $chain flops]] [dict get $chain clock]]
}
close $summary
close $order

if {[llength $problems]} {
  foreach problem $problems {
    puts "scan: $problem"
  }
  puts "FAIL scan description: $design"
  exit 1
}
puts "PASS scan description: $design, [llength $chains] chains match $::env(RECORD)"
