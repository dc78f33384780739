# No ring_clk register may sample, through logic, a net that rst_n clears asynchronously

set design sre_top
set core_reset rst_n
set ring_clock ring_clk
set problems {}

proc unresolved {text} {
  if {$text ni $::problems} {
    puts "reset fall: cannot resolve $text"
    lappend ::problems $text
  }
}

proc finish {violations} {
  if {[llength $::problems]} {
    puts "RESET FALL CHECK: FAIL ($violations flops, [llength $::problems] unresolved)"
    exit 1
  }
  if {$violations} {
    puts "RESET FALL CHECK: FAIL ($violations flops)"
    exit 1
  }
  puts "RESET FALL CHECK: PASS"
  exit 0
}

# Inputs
foreach name {NETLIST SDC_FILE LEFS LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    unresolved "no $name given"
    finish 0
  }
}
if {![info exists ::env(SRE_MODE)] || $::env(SRE_MODE) ne "func"} {
  unresolved "the check runs in functional mode only (SRE_MODE=func)"
  finish 0
}
foreach file [list $::env(NETLIST) $::env(SDC_FILE) {*}$::env(LEFS) {*}$::env(LIBS)] {
  if {![file isfile $file] || ![file readable $file]} {
    unresolved "$file is missing"
  }
}
if {[llength $problems]} {
  finish 0
}

# Views and netlist
foreach lef $::env(LEFS) {
  if {[catch {read_lef $lef} message]} {
    unresolved "$lef does not read: $message"
  }
}
foreach lib $::env(LIBS) {
  if {[catch {read_liberty $lib} message]} {
    unresolved "$lib does not read: $message"
  }
}
if {[catch {read_verilog $::env(NETLIST)} message] || [catch {link_design $design} message]} {
  unresolved "$::env(NETLIST) does not link ($message)"
}
if {[llength $problems]} {
  finish 0
}

# The constraints hold scan_en and test_mode at 0 in functional mode, and
# the cells' values under those constants decide which inputs are live.
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  unresolved "$::env(SDC_FILE) does not read: $message"
  finish 0
}
foreach port {scan_en test_mode} {
  set value none
  set loads [get_pins -quiet -of_objects [get_nets -quiet $port]]
  if {[llength $loads]} {
    set value [sta::pin_sim_logic_value [lindex $loads 0]]
  }
  if {$value ne "0"} {
    unresolved "$port is not held at 0 by the constraints (value $value)"
  }
}

# Pin roles from each cell's timing arcs
proc cell_roles {lib_cell} {
  set name [$lib_cell name]
  if {[info exists ::role_table($name)]} {
    return $::role_table($name)
  }
  set roles [dict create combinational {} clears {} checked {} register_outputs {} scan_in {} scan_enable {} functions {}]
  foreach arc_set [$lib_cell timing_arc_sets] {
    set from [[$arc_set from] name]
    set to [[$arc_set to] name]
    switch -- [$arc_set role] {
      combinational - "Latch D to Q" {
        dict lappend roles combinational $from $to
      }
      "Reg Set/Clr" {
        dict lappend roles clears $from $to
      }
      setup - hold {
        if {$to ni [dict get $roles checked]} {
          dict lappend roles checked $to
        }
      }
      "Reg Clk to Q" - "Latch En to Q" {
        if {$to ni [dict get $roles register_outputs]} {
          dict lappend roles register_outputs $to
        }
      }
    }
  }
  set ports [$lib_cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    switch -- [$port scan_signal_type] {
      test_scan_in { dict lappend roles scan_in [$port name] }
      test_scan_enable { dict lappend roles scan_enable [$port name] }
    }
    if {[sta::liberty_port_direction $port] eq "output" && [$port function] ne ""} {
      dict set roles functions [$port name] [$port function]
    }
  }
  $ports finish
  set ::role_table($name) $roles
  return $roles
}

proc instance_roles {inst} {
  set lib_cell [$inst liberty_cell]
  if {$lib_cell eq "NULL"} {
    unresolved "cell [get_full_name $inst] ([get_property $inst ref_name]) has no timing view"
    return {}
  }
  return [cell_roles $lib_cell]
}

# Liberty function as a Tcl expression over values(0) to values(N-1), one
# for each of the N names
proc function_expression {function names} {
  set expression ""
  set previous operator
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!()*+^|&]|\S} $function] {
    if {[regexp {^[A-Za-z_]} $token]} {
      if {$previous eq "operand"} { return "" }
      append expression "\$values([lsearch -exact $names $token])"
      set previous operand
    } elseif {$token in {0 1}} {
      append expression $token
      set previous operand
    } else {
      switch -- $token {
        * - & { append expression " && " }
        + - | { append expression " || " }
        ^ { append expression " ^ " }
        ! { append expression "!" }
        ( - ) { append expression $token }
        default { return "" }
      }
      if {$token eq ")"} {
        set previous operand
      } else {
        set previous operator
      }
    }
  }
  return $expression
}

# Inputs of an output that can change it while the constraints' constants
# hold. A cell without a function (a macro, a clock gate) keeps every arc.
proc live_inputs {inst output} {
  set roles [instance_roles $inst]
  set arc_inputs {}
  dict for {from targets} [dict get $roles combinational] {
    if {$output in $targets} {
      lappend arc_inputs $from
    }
  }
  if {![dict exists $roles functions $output]} {
    return $arc_inputs
  }
  set function [dict get $roles functions $output]
  set names [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_\[\]]*} $function]]
  set expression [function_expression $function $names]
  if {$expression eq ""} {
    unresolved "function '$function' of [get_full_name $inst]/$output"
    return $arc_inputs
  }
  array set values {}
  set free {}
  set key [[$inst liberty_cell] name]/$output
  foreach name $names {
    set pin [$inst find_pin $name]
    set value X
    if {$pin ne "NULL"} {
      set value [sta::pin_sim_logic_value $pin]
    }
    if {$value in {0 1}} {
      set values([lsearch -exact $names $name]) $value
    } else {
      lappend free $name
    }
    append key " $name=$value"
  }
  if {[info exists ::live_cache($key)]} {
    return $::live_cache($key)
  }
  if {[llength $free] > 10} {
    set ::live_cache($key) $free
    return $free
  }
  set live {}
  foreach name $free {
    set index [lsearch -exact $names $name]
    set others [lsearch -all -inline -exact -not $free $name]
    for {set pattern 0} {$pattern < (1 << [llength $others])} {incr pattern} {
      set bit 0
      foreach other $others {
        set values([lsearch -exact $names $other]) [expr {($pattern >> $bit) & 1}]
        incr bit
      }
      set values($index) 0
      set low [expr $expression]
      set values($index) 1
      if {[expr $expression] != $low} {
        lappend live $name
        break
      }
    }
  }
  set ::live_cache($key) $live
  return $live
}

# Scan inputs (SCD) and scan enables (SCE) are not data inputs here,
# because functional mode holds scan_en, and with it every SCE, at 0. An SCD
# whose SCE is not held at 0 counts as data.
proc data_pin {inst port} {
  set roles [instance_roles $inst]
  if {$roles eq "" || $port ni [dict get $roles checked]} {
    return 0
  }
  if {[sta::pin_sim_logic_value [$inst find_pin $port]] in {0 1}} {
    return 0
  }
  if {$port in [dict get $roles scan_in]} {
    foreach enable [dict get $roles scan_enable] {
      set pin [$inst find_pin $enable]
      if {$pin ne "NULL" && [sta::pin_sim_logic_value $pin] eq "0"} {
        return 0
      }
    }
  }
  return 1
}

proc pin_port {pin} {
  return [[$pin liberty_port] name]
}

proc pin_net {inst port} {
  set pin [$inst find_pin $port]
  if {$pin eq "NULL"} {
    return NULL
  }
  return [$pin net]
}

proc load_pins {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[$pin is_load]} {
      lappend loads $pin
    }
  }
  return $loads
}

# Clock domains
set clock_registers [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -clock [get_full_name $clock] -cells] {
    dict lappend clock_registers [get_full_name $cell] [get_full_name $clock]
  }
}
set ring_registers 0
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {![dict exists $clock_registers $name]} {
    unresolved "clock of register $name"
  } elseif {$ring_clock in [dict get $clock_registers $name]} {
    incr ring_registers
  }
}
if {$ring_registers == 0} {
  unresolved "no register on $ring_clock"
}

proc register_clocks {inst} {
  set name [get_full_name $inst]
  if {[dict exists $::clock_registers $name]} {
    return [dict get $::clock_registers $name]
  }
  # a clock gate is no register, so its clock is read off its pins
  set clocks {}
  foreach pin [get_pins -of_objects $inst] {
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_full_name $clock]
    }
  }
  if {![llength $clocks]} {
    unresolved "clock of [get_full_name $inst]"
  }
  return [lsort -unique $clocks]
}

# Cells without a timing view
set physical 0
foreach inst [get_cells *] {
  if {[$inst liberty_cell] ne "NULL"} {
    continue
  }
  set connected 0
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin net] ne "NULL"} {
      set connected 1
    }
  }
  if {$connected} {
    unresolved "cell [get_full_name $inst] ([get_property $inst ref_name]) has no timing view"
  } else {
    incr physical
  }
}

# Nets that rst_n clears
# rst_n itself and what it drives through live logic, and every output that
# it forces through a set or clear pin, followed on through the registers
# that those outputs clear in turn. A reset synchronizer's output falls with
# rst_n, so the registers that it clears fall asynchronously too.
set reset_net [get_nets -quiet $core_reset]
if {$reset_net eq ""} {
  unresolved "no net $core_reset"
  finish 0
}
set parent [dict create [get_full_name $reset_net] {}]
set source_kind [dict create [get_full_name $reset_net] "port $core_reset"]
set cleared_registers [dict create]
set net_objects([get_full_name $reset_net]) $reset_net
set queue [list $reset_net]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set net_name [get_full_name $net]
  foreach pin [load_pins $net] {
    set inst [$pin instance]
    set roles [instance_roles $inst]
    if {$roles eq ""} { continue }
    set port [pin_port $pin]
    if {[dict exists $roles combinational $port]} {
      foreach output [dict get $roles combinational $port] {
        if {$port ni [live_inputs $inst $output]} { continue }
        set next [pin_net $inst $output]
        if {$next eq "NULL" || [dict exists $parent [get_full_name $next]]} { continue }
        dict set parent [get_full_name $next] [list $net_name [get_full_name $inst]]
        dict set source_kind [get_full_name $next] "port $core_reset"
        set net_objects([get_full_name $next]) $next
        lappend queue $next
      }
    }
    if {[dict exists $roles clears $port]} {
      dict set cleared_registers [get_full_name $inst] 1
      foreach output [dict get $roles clears $port] {
        set next [pin_net $inst $output]
        if {$next eq "NULL" || [dict exists $parent [get_full_name $next]]} { continue }
        dict set parent [get_full_name $next] {}
        dict set source_kind [get_full_name $next] "cleared at [get_full_name $pin]"
        set net_objects([get_full_name $next]) $next
        lappend queue $next
      }
    }
  }
}
set source_nets {}
foreach name [dict keys $parent] {
  lappend source_nets $net_objects($name)
}
if {![dict size $cleared_registers]} {
  unresolved "$core_reset clears no register"
}

# Data pins that the sources reach through live logic
set hits [dict create]
set hit_insts [dict create]
set queue $source_nets
while {[llength $queue]} {
  set queue [lassign $queue net]
  set net_name [get_full_name $net]
  foreach pin [load_pins $net] {
    set inst [$pin instance]
    set roles [instance_roles $inst]
    if {$roles eq ""} { continue }
    set port [pin_port $pin]
    if {[data_pin $inst $port]} {
      dict lappend hits [get_full_name $inst] [list $port $net_name]
      dict set hit_insts [get_full_name $inst] $inst
    }
    if {![dict exists $roles combinational $port]} { continue }
    foreach output [dict get $roles combinational $port] {
      if {$port ni [live_inputs $inst $output]} { continue }
      set next [pin_net $inst $output]
      if {$next eq "NULL" || [dict exists $parent [get_full_name $next]]} { continue }
      dict set parent [get_full_name $next] [list $net_name [get_full_name $inst]]
      lappend queue $next
    }
  }
}

proc path_to {net_name} {
  set path [list $net_name]
  while {[set step [dict get $::parent $net_name]] ne ""} {
    set net_name [lindex $step 0]
    set path [linsert $path 0 $net_name]
  }
  return $path
}

# Walk back from a data pin through cells with one live input. A first
# stage reaches a source this way and nothing else.
proc single_chain {pin} {
  set net [$pin net]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return 0 }
    set name [get_full_name $net]
    if {[dict exists $::parent $name] && [dict get $::parent $name] eq ""} {
      return 1
    }
    set drivers [sta::net_driver_pins $net]
    if {[llength $drivers] != 1} { return 0 }
    set driver [lindex $drivers 0]
    set inst [$driver instance]
    if {[get_full_name $inst] eq ""} { return 0 }
    set live [live_inputs $inst [pin_port $driver]]
    if {[llength $live] != 1} { return 0 }
    set net [pin_net $inst [lindex $live 0]]
  }
  return 0
}

# Data loads of a register's outputs through cells with one live input.
# Returns the loading registers, or "other" with what else it drives.
proc output_loads {inst} {
  set roles [instance_roles $inst]
  set registers [dict create]
  set queue {}
  foreach output [dict get $roles register_outputs] {
    set net [pin_net $inst $output]
    if {$net ne "NULL"} {
      lappend queue $net
    }
  }
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[get_full_name $net] in $seen} { continue }
    lappend seen [get_full_name $net]
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] ne "input"} {
        return [list other "port [get_full_name $port]"]
      }
    }
    foreach pin [load_pins $net] {
      set load [$pin instance]
      set load_roles [instance_roles $load]
      if {$load_roles eq ""} {
        return [list other [get_full_name $pin]]
      }
      set port [pin_port $pin]
      if {[data_pin $load $port]} {
        dict set registers [get_full_name $load] $load
        continue
      }
      if {[dict exists $load_roles combinational $port]} {
        foreach output [dict get $load_roles combinational $port] {
          set live [live_inputs $load $output]
          if {$port ni $live} { continue }
          if {[llength $live] != 1} {
            return [list other [get_full_name $pin]]
          }
          set next [pin_net $load $output]
          if {$next ne "NULL"} {
            lappend queue $next
          }
        }
        continue
      }
      if {$port in [dict get $load_roles scan_in] || $port in [dict get $load_roles scan_enable]} {
        continue
      }
      if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        continue
      }
      return [list other [get_full_name $pin]]
    }
  }
  return [list registers $registers]
}

# Judge each register of the ring domain that a source reaches
set violations 0
set first_stages 0
foreach name [lsort [dict keys $hits]] {
  set inst [dict get $hit_insts $name]
  if {$ring_clock ni [register_clocks $inst]} { continue }
  set cell [[$inst liberty_cell] name]
  if {[dict exists $cleared_registers $name]} {
    puts "reset fall: allowed $name ($cell), cleared by $core_reset itself"
    continue
  }
  set reason ""
  foreach hit [dict get $hits $name] {
    if {![single_chain [$inst find_pin [lindex $hit 0]]]} {
      set reason "logic before [lindex $hit 0]"
    }
  }
  if {$reason eq ""} {
    lassign [output_loads $inst] kind loads
    if {$kind eq "other"} {
      set reason "its output also drives $loads"
    } elseif {[dict size $loads] != 1} {
      set reason "its output drives [dict size $loads] registers"
    } elseif {$ring_clock ni [register_clocks [lindex $loads 1]]} {
      set reason "its output drives [lindex $loads 0] off $ring_clock"
    }
  }
  if {$reason eq ""} {
    incr first_stages
    puts "reset fall: allowed $name ($cell), first synchronizer stage before [lindex $loads 0]"
    continue
  }
  incr violations
  puts "reset fall: VIOLATION $name ($cell): $reason"
  foreach hit [dict get $hits $name] {
    lassign $hit port net_name
    set path [path_to $net_name]
    puts "  $port from [dict get $source_kind [lindex $path 0]]"
    puts "  path: [join $path { -> }] -> $name/$port"
  }
}

set cleared_ring 0
foreach name [dict keys $cleared_registers] {
  if {[dict exists $clock_registers $name] && $ring_clock in [dict get $clock_registers $name]} {
    incr cleared_ring
  }
}
puts "reset fall: $ring_registers registers on $ring_clock, $core_reset clears [dict size $cleared_registers] registers\
  ($cleared_ring on $ring_clock), $first_stages first synchronizer stages, $physical unconnected cells without timing view"
finish $violations
