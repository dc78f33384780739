# Slack of the paths into access_rdata[0] and [1] of the ECO's top, one corner a session

source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/top/settings.tcl

set corner $::env(CORNER)
read_libraries $lefs $libs($corner)
read_db $::env(RESULTS)/final.odb
source $rc_file
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF)

# ring_clk paths start at the ring node's held address and write flag, clk
# paths at the perform registers and the old read-data logic.
set out [open $::env(OUT) w]
puts $out "corner,check,from_clock,endpoint,slack_ns,startpoint"
file delete $::env(REPORT)
set found 0
foreach bit {0 1} {
  set pin [get_pins "u_regs.access_rdata\\\[$bit\\\]\$_DFFE_PP_/D"]
  if {[llength $pin] != 1} {
    puts "FAIL id paths: no D pin of access_rdata\[$bit\]"
    exit 1
  }
  foreach clock {ring_clk clk} {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -from [get_clocks $clock] -to $pin -group_path_count 1]
      if {[llength $paths] == 0} {
        puts $out "$corner,$check,$clock,access_rdata\[$bit\],none,"
        continue
      }
      set path [lindex $paths 0]
      set start [get_full_name [get_property $path startpoint]]
      puts $out [format "%s,%s,%s,access_rdata\[%d\],%.3f,%s" $corner $check $clock $bit [get_property $path slack] $start]
      incr found
      report_checks -path_delay $delay -from [get_clocks $clock] -to $pin -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $::env(REPORT)
    }
  }
}
close $out
if {$found == 0} {
  puts "FAIL id paths: no path found"
  exit 1
}
puts "id paths: $found paths of $corner written"
