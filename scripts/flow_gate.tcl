# CI gate on a level's routed database: constraints, macros, supplies,
# routing and slack, with misses allowed only where signoff/pending lists them

source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

set level $::env(LEVEL)
set design sre_$level
set results $::env(RESULTS)
set failures {}

proc gate {name ok detail} {
  if {$ok} {
    puts "gate: pass $name $detail"
  } else {
    puts "gate: FAIL $name $detail"
    lappend ::failures $name
  }
}

# Rows of the pending list that name this level
set pending {}
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(\S+)} $line -> key] && ![string match #* $key]} {
      lappend pending $key
    }
  }
  close $handle
}
proc pending_lists {key} {
  foreach row $::pending {
    if {[string match $row $key] || [string match $row "$::design:[lindex [split $key :] 1]"]} {
      return 1
    }
  }
  return 0
}

read_corner_libraries $lefs [dict create slow $libs(slow) fast $libs(fast)]
read_db $results/final.odb
set block [ord::get_db_block]
source $rc_file
set ::clock_tree_built 1

# Constraints that match nothing
set sdc_log $results/gate_sdc.log
set unmatched 0
if {[catch {read_constraints $::env(SDC_FILE)} message]} {
  gate constraints 0 "the constraints do not read: $message"
}
foreach stage_log [glob -nocomplain $results/final.log] {
  set handle [open $stage_log]
  foreach line [split [read $handle] \n] {
    if {[regexp {STA-(0337|0338|0339|0340|0341|0342|0343|0344|0345|0346|0347|0348|0349|0350|0351|0352|0353)} $line]
        || [regexp {not found\.?$} $line]} {
      incr unmatched
      puts "gate: $line"
    }
  }
  close $handle
}
gate constraints [expr {$unmatched == 0}] "$unmatched unmatched names in the final stage's reading of the constraints"

# Unconstrained endpoints
set setup_report $results/reports/gate_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $setup_report
set handle [open $setup_report]
set setup_lines {}
foreach line [split [string trim [read $handle]] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning:* $name]} { continue }
  # An input port that drives nothing is an unread input, which the
  # structure check of sign-off judges against its allowed list.
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
    puts "gate: note unread input $name"
    continue
  }
  lappend setup_lines $name
}
close $handle
gate unconstrained [expr {[llength $setup_lines] == 0}] "[llength $setup_lines] unconstrained endpoints in $setup_report [lrange $setup_lines 0 3]"

# Macros inside the core, legal orientation, no overlap
set core [$block getCoreArea]
set bad_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad_macros "[$inst getName] outside the core"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend bad_macros "[$inst getName] at [$inst getOrient]"
  }
  if {![$inst isPlaced]} {
    lappend bad_macros "[$inst getName] not placed"
  }
}
gate macros [expr {[llength $bad_macros] == 0}] [join $bad_macros ", "]

# Supplies: every supply pin on a supply net, and each net one grid
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
gate supply_pins [expr {$loose == 0}] "$loose supply pins on no net"
foreach net_name {VDD VSS} {
  set grid_ok [expr {![catch {check_power_grid -net $net_name} message]}]
  gate grid_$net_name $grid_ok "check_power_grid -net $net_name"
}

# Unrouted signal nets
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  if {[$net isSpecial]} { continue }
  set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terms < 2} { continue }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
gate routed [expr {[llength $unrouted] == 0}] "[llength $unrouted] unrouted nets [lrange $unrouted 0 9]"

# Router violations, unless pending
set drc_count 0
set drc_report $results/reports/final_drc.rpt
if {![file exists $drc_report]} {
  gate router_drc 0 "no router report $drc_report"
} else {
  set handle [open $drc_report]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr drc_count }
  }
  close $handle
  gate router_drc [expr {$drc_count == 0 || [pending_lists "$design:routing"]}] "$drc_count router violations"
}

# Slack of the final stage at each scene, unless pending
set timing_file $results/timing.csv
set final_rows 0
if {[file exists $timing_file]} {
  set handle [open $timing_file]
  foreach line [split [read $handle] \n] {
    set fields [split $line ,]
    if {[lindex $fields 0] ne "final"} { continue }
    incr final_rows
    lassign $fields stage scene setup setup_total hold hold_total
    gate setup_$scene [expr {$setup >= 0 || [pending_lists "$design:slack"]}] "WNS $setup ns"
    gate hold_$scene [expr {$hold >= 0 || [pending_lists "$design:slack"]}] "hold WNS $hold ns"
  }
  close $handle
}
gate timing_report [expr {$final_rows > 0}] "$final_rows final rows in $timing_file"

if {[llength $failures]} {
  puts "FLOW GATE FAIL $design: [join $failures {, }]"
  exit 1
}
puts "FLOW GATE PASS $design"
