# Top clock tree for the core and ring clocks, then setup and hold repair at
# the slow and fast corners

source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/early_clock.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(LAYOUT_HOOKS)

read_corner_libraries $lefs [dict create slow $libs(slow) fast $libs(fast)]
read_db $::env(RESULTS)/place.odb
read_constraints $::env(SDC_FILE)
add_shift_scenes {slow fast}
source $rc_file
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock trees
# The four partition clock pins are sinks of the core tree, with the latency
# of their own trees from their views, so the trunk reaches each through the
# side channels in step with the top's registers. The kit's Liberty limits
# fanout to 8, and that binds the trees as well.
if {[info exists cts_tree_cell]} {
  build_clock_tree $cts_cluster_size $cts_max_skew $cts_tree_cell
} else {
  build_clock_tree $cts_cluster_size $cts_max_skew
}
set_propagated_clock [all_clocks]

# Port budgets after the tree
# The budgets count from the mean clock arrival at the registers, which the
# constraints find only once the tree is built.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# Early SRAM clocks
# SRAMs whose reads need more of the cycle tap their branch of the tree
# further up.
if {[info exists sram_clock_offsets]} {
  set offsets [clock_sram_pins_early $sram_clock_offsets clk $early_clock_buffer $early_clock_buffer_delay]
  write_list $::env(RESULTS)/early_clock.txt [lmap entry $offsets {join $entry ,}]
}

# Repair
estimate_parasitics -placement
report_corner_timing cts_built {slow fast slow_shift fast_shift}
repair_design_switching $::env(SDC_FILE) $test_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
set reports $::env(RESULTS)/reports
file mkdir $reports
report_clock_skew > $reports/cts_skew.rpt
set out [open $reports/cts_partition_clocks.rpt w]
foreach inst [block_instances $partition] {
  with_output_to_variable arrival {report_arrival [get_pins [$inst getName]/clk] -scene slow -digits 3}
  puts $out "[$inst getName] $arrival"
}
close $out
foreach scene {slow fast slow_shift fast_shift} {
  report_checks -path_delay max -corner $scene -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $reports/cts_setup_$scene.rpt
  report_checks -path_delay min -corner $scene -group_path_count 20 -format full_clock_expanded \
    -digits 3 > $reports/cts_hold_$scene.rpt
}
report_limits $::env(SDC_FILE) $test_ports $reports/cts_limits.rpt
report_corner_timing cts {slow fast slow_shift fast_shift}
report_design_area
report_floorplan_figures cts $macro_halo

save_stage cts
