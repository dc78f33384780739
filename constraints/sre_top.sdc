# sre_top, functional and scan shift modes

# Times in ns and loads in pF, as in the kit's Liberty. Sign-off names the
# mode in SIGNOFF_MODE, the flow in SRE_MODE.
set mode func
foreach name {SRE_MODE SIGNOFF_MODE} {
    if {[info exists ::env($name)]} { set mode $::env($name) }
}
if {$mode ni {func shift}} { error "unknown mode '$mode' (func or shift)" }

# Timing views are written without port drivers (SRE_VIEWS=1).
set views [expr {[info exists ::env(SRE_VIEWS)] && $::env(SRE_VIEWS) eq "1"}]

# Core clock
# The 140 MHz grade (release 1.2) runs the same constraints with SRE_PERIOD
# at 7.14, and every fixed delay below follows from that period.
set func_period 8.0
if {[info exists ::env(SRE_PERIOD)]} { set func_period $::env(SRE_PERIOD) }
set core_period [dict get [list func $func_period shift 50.0] $mode]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Register ring clock
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Before the tree is built, clocks reach the registers at their edge, which
# is where the port budgets count from. The propagated tree replaces this.
set_clock_latency 0.0 [get_clocks clk]
set_clock_latency 0.0 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
if {$mode eq "func"} {
    # scan muxes take D and clock gates follow their own enables
    set_case_analysis 0 [get_ports scan_en]
    # resets pass through their synchronizers
    set_case_analysis 0 [get_ports test_mode]
} else {
    # every flop shifts from its scan input
    set_case_analysis 1 [get_ports scan_en]
    # resets bypass the synchronizers and clock gates stay open
    set_case_analysis 1 [get_ports test_mode]
}

# Design rules
# The SRAM views limit input slew to 1.0 ns (the cells allow 2.5 ns). We hold
# every net to the tighter figure so that slew does not depend on whether a
# net reaches a macro.
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# Port loads and drivers
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set display_inputs [get_ports -filter "direction == input" disp_*]
set display_outputs [get_ports -filter "direction == output" disp_*]
set_load 0.020 [concat $axi_inputs $axi_outputs $display_inputs $display_outputs]
set_load 0.010 [get_ports {ring_in_* ring_out_* scan_out*}]
if {!$views} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# Budgets count from the mean clock arrival at our registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# AXI4 read master
set_input_delay {*}$core -max 3.6 $axi_inputs
set_input_delay {*}$core -min 0.0 $axi_inputs
set_output_delay {*}$core -max 3.6 $axi_outputs
set_output_delay {*}$core -min 0.0 $axi_outputs

# Display stream
set_input_delay {*}$core -max 2.8 $display_inputs
set_input_delay {*}$core -min 0.0 $display_inputs
set_output_delay {*}$core -max 2.8 $display_outputs
set_output_delay {*}$core -min 0.0 $display_outputs

# Register ring
set_input_delay {*}$ring -max 20.0 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 20.0 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out_*]

# Resets
# Both resets are asserted asynchronously and released through a
# synchronizer in their own domain, or drive the flops directly in test
# mode. We bound each to one core cycle from its port instead of timing it
# to a clock. In test mode rst_n runs on through the partitions' rst_n pins,
# and the partitions take half of the bound behind them.
set_max_delay $func_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
# Our half of rst_n's bound ends at the partitions' rst_n pins. The
# partitions' timing views are written in functional mode, where rst_n
# reaches only their synchronizers, so their pin arc leaves out the 2.4 ns
# test-mode tree behind it, and without this bound the path through the
# bypass would be given the whole cycle. The path exists in shift mode
# only. Where the partitions are Verilog modules rather than views (flat
# timing), their pins are no endpoints and the whole bound judges.
if {[llength [get_lib_cells -quiet */sre_strip]]} {
    set_max_delay [expr {$func_period / 2}] -ignore_clock_latency -from [get_ports rst_n] \
        -to [get_pins -of_objects [get_cells -filter "ref_name == sre_strip" *] -filter "direction == input && name == rst_n"]
}

# Ring node and registers
# The two domains meet in a four-phase handshake: request and acknowledge
# pass two-flop synchronizers, and the address, data and status bundles are
# held still from before their control changes until it is answered. We
# bound every path across to one core cycle, so a bundle settles at least
# one core cycle before the synchronized control can take it.
set_max_delay $func_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# the same handshake, answer side
set_max_delay $func_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Scan chains
# The highest bit of scan_in and scan_out is the ring-domain chain. Every
# other bit is on the core clock, whether it passes to a partition or is one
# of our own core chains. The tester gets 10 ns each way of the 50 ns shift
# cycle. Functional mode keeps these delays, so that every port has one, and
# then excepts the scan paths wherever they reach something: the partitions'
# scan pins, and our own scan flops once the layout has swapped them in.
set ring_bit [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < $ring_bit} {incr bit} {
    lappend core_scan_in "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$core -max 10.0 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 10.0 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 10.0 [get_ports "scan_in\[$ring_bit\]"]
set_input_delay {*}$ring -min 0.0 [get_ports "scan_in\[$ring_bit\]"]
set_output_delay {*}$ring -max 10.0 [get_ports "scan_out\[$ring_bit\]"]
set_output_delay {*}$ring -min 0.0 [get_ports "scan_out\[$ring_bit\]"]
set scan_cells [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_sdf* || ref_name == sre_strip" *]
if {$mode eq "func" && [llength $scan_cells]} {
    # scan_in reaches only scan data pins, which functional mode never
    # selects. The tester holds it low outside shift, and case analysis
    # (not a false path) keeps the first flop of each chain constrained.
    set_case_analysis 0 [get_ports scan_in*]
    # scan_out carries the last flop of a chain, read by the tester in shift mode alone
    set_false_path -to [get_ports scan_out*]
}
