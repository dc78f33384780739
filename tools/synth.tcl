# gatesyn script for one level; the Makefile passes its settings as key value pairs
set settings [dict create {*}$argv]
foreach key {top rtl sdc sdc_dir libs lefs dont_use blackboxes resets out threads effort} {
    if {![dict exists $settings $key]} { error "synth.tcl: no setting '$key'" }
}
set top [dict get $settings top]
set out [dict get $settings out]
set_thread_count [dict get $settings threads]

# Views: cells first, since the first Liberty sets the units, then macros
foreach lib [dict get $settings libs] {
    read_liberty $lib
}
read_lef {*}[dict get $settings lefs]
set_dont_use [dict get $settings dont_use]

# Registers stay as written, with their own polarity, so that sign-off's
# register matching and the equivalence checker find every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs [dict get $settings resets]

# Design
set read [list read_rtl -top $top -ignore_assertions]
foreach module [dict get $settings blackboxes] {
    lappend read -blackbox $module
}
{*}$read {*}[dict get $settings rtl]
read_sdc -read_dir [dict get $settings sdc_dir] [dict get $settings sdc]

# An always-enabled clock gate would be dropped, so every instantiated one is held.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth.tcl: [llength $gates] clock gates held"

synthesize -effort [dict get $settings effort] -stages $out/stages

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/design_rules.txt
report_estimate > $out/estimate.txt
report_memories > $out/memories.txt
write_register_record $out/registers.tsv

# Figures for the run table
set counts [dict create cells 0 buffers 0 inverters 0 ties 0 macros 0 blocks 0 area 0.0 macro_area 0.0]
foreach cell [get_cells *] {
    dict incr counts cells
    set area [get_property $cell area]
    if {$area eq ""} {
        # a hardened block without a Liberty view
        dict incr counts blocks
        continue
    }
    dict set counts area [expr {[dict get $counts area] + $area}]
    if {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[get_property $cell is_inverter]} {
        dict incr counts inverters
    } elseif {[string match sg13g2_tie* [get_property $cell ref_name]]} {
        dict incr counts ties
    } elseif {[get_property $cell is_macro]} {
        dict incr counts macros
        dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
    }
}
# The estimate's slack, as FLOW-040 gives it, is the least of its paths.
set estimate [open $out/estimate.txt]
set estimate_slack none
foreach {match slack} [regexp -all -inline {, slack (-?[0-9.]+)} [read $estimate]] {
    if {$estimate_slack eq "none" || $slack < $estimate_slack} { set estimate_slack $slack }
}
close $estimate

set summary [open $out/summary.txt w]
puts $summary "design $top"
puts $summary "cells [dict get $counts cells]"
puts $summary "buffers [dict get $counts buffers]"
puts $summary "inverters [dict get $counts inverters]"
puts $summary "ties [dict get $counts ties]"
puts $summary "macros [dict get $counts macros]"
puts $summary "blocks [dict get $counts blocks]"
puts $summary "cells_without_buffers [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]"
puts $summary "area_um2 [format %.1f [dict get $counts area]]"
puts $summary "cell_area_um2 [format %.1f [expr {[dict get $counts area] - [dict get $counts macro_area]}]]"
puts $summary "estimate_slack_ns $estimate_slack"
puts $summary "worst_slack_ns [format %.3f [worst_slack -max]]"
puts $summary "total_negative_slack_ns [format %.3f [total_negative_slack -max]]"
close $summary

write_netlist $out/$top.v
