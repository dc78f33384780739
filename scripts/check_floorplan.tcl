# Holds a checkpoint and the layout settings to the floorplan and scan targets

source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

set level $::env(LEVEL)
set stage $::env(STAGE)
set def_file $::env(RESULTS)/$stage.def

# Targets
set start_utilization 62.0
set utilization_tolerance 1.0
set max_channel 30.0
set max_chain 1000
set own_chains [dict get {strip 6 top 9} $level]
set legal_orientations {R0 MX MY R180}
# The kit's SRAM layouts draw NWell and Metal1 to Metal4 up to or just inside
# their outline, so blocks stand apart by at least the widest spacing rule
# between such shapes: NW.b1, 1.8 um of PWell between wells of different nets.
set min_block_space 1.8
set top_layer [dict get {strip Metal5 top TopMetal2} $level]
set pin_sides [dict get {
  strip {
    north {span_in_* drain_out_* stall_out ready_out clk}
    south {span_out_* drain_in_* stall_in ready_in}
    west {rst_n strip_id* scan_* test_mode}
  }
  top {
    north {*}
  }
} $level]

set failures 0
proc verdict {name ok detail} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

foreach lef $lefs {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::scale}]
}
set die [$block getDieArea]
set core [$block getCoreArea]

# Settings
verdict settings:utilization [expr {abs($target_utilization * 100 - $start_utilization) < 0.01}] \
  "target [expr {$target_utilization * 100}]%"
set layer_top [lindex [split $signal_layers -] 1]
set layers [lmap layer [[ord::get_db_tech] getLayers] {$layer getName}]
verdict settings:layers [expr {[lsearch $layers $layer_top] <= [lsearch $layers $top_layer]}] \
  "signals up to $layer_top, allowed $top_layer"
verdict settings:halo [expr {$macro_halo > 0}] "$macro_halo um"
set chains 0
foreach domain $scan_domains {
  incr chains [llength [lindex $domain 1]]
}
verdict settings:chains [expr {$chains == $own_chains}] "$chains chains, $own_chains specified"
verdict settings:chain_length [expr {$max_chain_length <= $max_chain}] "at most $max_chain_length flops a chain"

# Blocks
set blocks {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  } elseif {![[$inst getMaster] isFiller]} {
    lappend cells $inst
  }
}
foreach inst $blocks {
  set orientation [$inst getOrient]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin]
                    && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  verdict macro:[$inst getName] [expr {$orientation in $legal_orientations && $inside && [$inst isFixed]}] \
    "$orientation at ([um [$box xMin]], [um [$box yMin]])"
}
for {set i 0} {$i < [llength $blocks]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $blocks]} {incr j} {
    set a [[lindex $blocks $i] getBBox]
    set b [[lindex $blocks $j] getBBox]
    set overlap [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
    if {$overlap} {
      verdict overlap 0 "[[lindex $blocks $i] getName] and [[lindex $blocks $j] getName]"
    }
  }
}
# Space between blocks: the larger of the gaps across x and across y
set closest {}
for {set i 0} {$i < [llength $blocks]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $blocks]} {incr j} {
    set a [[lindex $blocks $i] getBBox]
    set b [[lindex $blocks $j] getBBox]
    set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    set space [um [expr {max($dx, $dy)}]]
    if {$closest eq "" || $space < [lindex $closest 0]} {
      set closest [list $space [[lindex $blocks $i] getName] [[lindex $blocks $j] getName]]
    }
  }
}
if {$closest ne ""} {
  lassign $closest space first second
  verdict block_space [expr {$space >= $min_block_space - 1e-6}] \
    "closest blocks $first and $second, $space um apart, at least $min_block_space um"
}

# Channels between stacked partitions and along the side edges
set partitions [lmap inst $blocks {expr {[[$inst getMaster] getName] eq "sre_strip" ? $inst : [continue]}}]
set partitions [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $partitions]
for {set k 1} {$k < [llength $partitions]} {incr k} {
  set gap [um [expr {[[[lindex $partitions $k-1] getBBox] yMin] - [[[lindex $partitions $k] getBBox] yMax]}]]
  verdict channel:[$k] [expr {$gap > 0 && $gap <= $max_channel}] "$gap um"
}
foreach inst $partitions {
  set west [um [expr {[[$inst getBBox] xMin] - [$die xMin]}]]
  set east [um [expr {[$die xMax] - [[$inst getBBox] xMax]}]]
  verdict side_channels:[$inst getName] [expr {$west > 0 && $west <= $max_channel && $east > 0 && $east <= $max_channel}] \
    "west $west um, east $east um"
}

# Keep-outs: no standard cell inside a block's halo
set halo [expr {round($macro_halo * $scale)}]
set intruders 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    continue
  }
  set c [$inst getBBox]
  foreach macro $blocks {
    set m [$macro getBBox]
    if {[$c xMin] < [$m xMax] + $halo && [$m xMin] - $halo < [$c xMax]
        && [$c yMin] < [$m yMax] + $halo && [$m yMin] - $halo < [$c yMax]} {
      incr intruders
      break
    }
  }
}
verdict keep_outs [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a block"

# Utilization over the core less blocks and halos, held to the start at the
# floorplan and, where the settings give one, to a ceiling later
if {$stage eq "floorplan" || [info exists utilization_ceiling]} {
  set cell_area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set xs {}
  set ys {}
  set boxes {}
  foreach macro $blocks {
    set m [$macro getBBox]
    set box [list [expr {max([$m xMin] - $halo, [$core xMin])}] [expr {max([$m yMin] - $halo, [$core yMin])}] \
                 [expr {min([$m xMax] + $halo, [$core xMax])}] [expr {min([$m yMax] + $halo, [$core yMax])}]]
    lappend boxes $box
    lappend xs [lindex $box 0] [lindex $box 2]
    lappend ys [lindex $box 1] [lindex $box 3]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set blocked 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {[lindex $xs $i] >= $x1 && [lindex $xs $i] < $x2 && [lindex $ys $j] >= $y1 && [lindex $ys $j] < $y2} {
          set blocked [expr {$blocked + [um [expr {[lindex $xs $i+1] - [lindex $xs $i]}]] * [um [expr {[lindex $ys $j+1] - [lindex $ys $j]}]]}]
          break
        }
      }
    }
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * $cell_area / ($core_area - $blocked)}]
  # The top's height is set by its SRAM columns where they need more than its cells.
  if {$stage ne "floorplan"} {
    verdict utilization_ceiling [expr {$utilization <= $utilization_ceiling}] \
      [format "%.1f%% at %s, ceiling %.0f%%" $utilization $stage $utilization_ceiling]
  } elseif {$level eq "strip"} {
    verdict utilization [expr {abs($utilization - $start_utilization) <= $utilization_tolerance}] \
      [format "%.1f%% (die %.1f x %.1f um)" $utilization [um [$die dx]] [um [$die dy]]]
  } else {
    verdict utilization [expr {$utilization <= $start_utilization + $utilization_tolerance}] \
      [format "%.1f%% (die %.1f x %.1f um)" $utilization [um [$die dx]] [um [$die dy]]]
  }
}

# Spare cells, where the settings ask for them
if {$stage ne "floorplan" && [info exists spare_share]} {
  set spares 0
  foreach inst $cells {
    if {[string match spare_* [$inst getName]] && ![string match spare_tie_* [$inst getName]]} {
      incr spares
    }
  }
  set share [expr {100.0 * $spares / [llength $cells]}]
  verdict spare_cells [expr {$share >= 0.9 * $spare_share * 100}] \
    [format "%d spare cells, %.2f%% of %d cells" $spares $share [llength $cells]]
}

# Pin sides and layers
set misplaced {}
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side ""
  dict for {edge patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
        break
      }
    }
    if {$side ne ""} {
      break
    }
  }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[lsearch $layers $layer] > [lsearch $layers $top_layer]} {
    lappend high "$name on $layer"
  }
  set found [dict create north [expr {[$box yMax] == [$die yMax]}] south [expr {[$box yMin] == [$die yMin]}] \
               west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}]]
  if {$side eq "" || ![dict get $found $side]} {
    lappend misplaced "$name not on the [expr {$side eq {} ? {agreed} : $side}] edge"
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] [expr {[llength $misplaced] ? [lrange $misplaced 0 4] : "all pins on their edges"}]
verdict pin_layers [expr {[llength $high] == 0}] [expr {[llength $high] ? [lrange $high 0 4] : "all pins up to $top_layer"}]

if {$level eq "strip"} {
  set crooked 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(span_in_|drain_out_|stall_out|ready_out)} $name]} {
      continue
    }
    set partner [$block findBTerm [string map {span_in_ span_out_ _out _in} $name]]
    set north [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set south [lindex [[lindex [$partner getBPins] 0] getBoxes] 0]
    if {[$north xMin] != [$south xMin] || [$north xMax] != [$south xMax]} {
      incr crooked
    }
  }
  verdict pin_pairs [expr {$crooked == 0}] "$crooked north pins off their south partner"
}

# Scan chains, traced from each scan input through buffers and inverters
# to a scan output
proc chain_loads {net inversions} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend loads [list flop $inst $inversions]
    } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master] && [$iterm isInputSignal]} {
      set next [expr {$inversions + [string match sg13g2_inv* $master]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[chain_loads [$output getNet] $next]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend loads [list port [$bterm getName] $inversions]
    }
  }
  return $loads
}

if {$stage ne "floorplan"} {
  # Spare flops stay out of the chains until a change uses them.
  set scan_flops 0
  foreach inst $cells {
    if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
      incr scan_flops
    }
  }
  set stitched 0
  foreach domain $scan_domains {
    foreach input [lindex $domain 1] output [lindex $domain 2] {
      set port [$block findBTerm $input]
      if {$port eq "NULL"} {
        verdict chain:$input 0 "no such port"
        continue
      }
      set net [$port getNet]
      set length 0
      set end ""
      set last ""
      set inverted 0
      while {$net ne "NULL" && $length <= $scan_flops} {
        set loads [chain_loads $net 0]
        if {[llength $loads] != 1} {
          break
        }
        lassign [lindex $loads 0] kind item inversions
        set inverted [expr {($inverted + $inversions) % 2}]
        if {$kind eq "port"} {
          set end $item
          break
        }
        incr length
        set last $item
        set net [[$item findITerm Q] getNet]
      }
      set first_stage 0
      if {$last ne "" && [string match -nocase $sync_pattern [$last getName]]} {
        foreach iterm [[[$last findITerm Q] getNet] getITerms] {
          if {[[$iterm getMTerm] getName] eq "D" && [string match -nocase $sync_pattern [[$iterm getInst] getName]]} {
            set first_stage 1
          }
        }
      }
      verdict chain:$input [expr {$end eq $output && $length > 0 && $length <= $max_chain && !$first_stage}] \
        "$length flops to [expr {$end eq {} ? {no scan output} : $end}][expr {$inverted ? ", inverting" : ""}][expr {$first_stage ? ", ends on a synchronizer" : ""}]"
      incr stitched $length
    }
  }
  verdict chain_coverage [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops in chains"
}

puts "check_floorplan: $level $stage, $failures failed"
if {$failures > 0} {
  exit 1
}
