# Written constraints of one mode against the project's SDC read in that mode

source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

read_libraries $lefs $libs(slow)
read_db $::env(RESULTS)/final.odb
set ::clock_tree_built 1
read_spef $::env(RESULTS)/final.spef

# The written file is read with no mode variable set, as a reader outside
# the project would.
set side $::env(SIDE)
set mode $::env(MODE)
if {$side eq "source"} {
  set ::env(SRE_MODE) $mode
  read_sdc $::env(SOURCE_SDC)
} else {
  unset -nocomplain ::env(SRE_MODE) ::env(SIGNOFF_MODE)
  read_sdc $::env(WRITTEN_SDC)
}

with_output_to_variable setup_report {check_setup -verbose}
set figures [dict create \
  setup_wns [format %.4f [worst_slack -max]] \
  setup_tns [format %.4f [total_negative_slack -max]] \
  hold_wns [format %.4f [worst_slack -min]] \
  hold_tns [format %.4f [total_negative_slack -min]] \
  clocks [llength [all_clocks]] \
  check_setup_lines [llength [lsearch -all -inline -not -regexp [split $setup_report \n] {^(\[[A-Z]+ |\s*$)}]]]
puts "$side $mode: $figures"

if {$side eq "source"} {
  set channel [open $::env(FIGURES) w]
  puts $channel $figures
  close $channel
  exit 0
}

set channel [open $::env(FIGURES)]
set expected [read -nonewline $channel]
close $channel
set report [open $::env(REPORT) w]
puts $report "$::env(WRITTEN_SDC) against $::env(SOURCE_SDC) in mode $mode"
puts $report [format "%-18s %12s %12s" figure source written]
set problems 0

# The written file stands alone: no script sourced, no environment read
set channel [open $::env(WRITTEN_SDC)]
set text [read $channel]
close $channel
foreach pattern {{^\s*source\s} {env\(} {SRE_MODE|SIGNOFF_MODE} {at_mean_arrival}} {
  if {[regexp -line $pattern $text line]} {
    puts $report "written file depends on the project: $line"
    incr problems
  }
}

dict for {name value} $expected {
  set found [dict get $figures $name]
  set mark [expr {$found eq $value ? "" : "  differs"}]
  puts $report [format "%-18s %12s %12s%s" $name $value $found $mark]
  if {$mark ne ""} {
    incr problems
  }
}
set verdict [expr {$problems ? "FAIL" : "PASS"}]
puts $report "$verdict constraints: $design $mode"
puts "$verdict constraints: $design $mode"
close $report
exit [expr {$problems ? 1 : 0}]
