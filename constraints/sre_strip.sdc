# sre_strip, functional and scan shift modes

# Times in ns and loads in pF, as in the kit's Liberty. Sign-off names the
# mode in SIGNOFF_MODE, the flow in SRE_MODE.
set mode func
foreach name {SRE_MODE SIGNOFF_MODE} {
    if {[info exists ::env($name)]} { set mode $::env($name) }
}
if {$mode ni {func shift}} { error "unknown mode '$mode' (func or shift)" }

# Timing views are written without port drivers, because the view would
# count the clock driver into every arc (SRE_VIEWS=1).
set views [expr {[info exists ::env(SRE_VIEWS)] && $::env(SRE_VIEWS) eq "1"}]

# Core clock
# The 140 MHz grade (release 1.2) runs the same constraints with SRE_PERIOD
# at 7.14, and every fixed delay below follows from that period.
set func_period 8.0
if {[info exists ::env(SRE_PERIOD)]} { set func_period $::env(SRE_PERIOD) }
set period [dict get [list func $func_period shift 50.0] $mode]
set setup_uncertainty 0.25
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Before the tree is built, clocks reach the registers at their edge, which
# is where the port budgets count from. The propagated tree replaces this.
set_clock_latency 0.0 [get_clocks clk]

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
set_load 0.010 [all_outputs]
if {!$views} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# Budgets count from the mean clock arrival at our registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Span bus, stall, line-ready and drain chains
# Every bus signal leaves one copy from a register and enters the next into
# a register, over a 30 um channel. Of the cycle less setup uncertainty
# (7.75 ns at 8 ns), the sending copy gets 1.4 ns from its clock to its pin
# and the wire 0.1 ns, so an input arrives 1.5 ns after the clock and the
# receiving copy keeps 6.25 ns. The output delay is what lies beyond the
# sender's pin: 8.0 - 0.25 - 1.4 = 6.35 ns. The two budgets add up to
# exactly one cycle in both modes.
set sender_budget 1.4
set bus_inputs [get_ports {span_in_* stall_in ready_in drain_in_*}]
set bus_outputs [get_ports {span_out_* stall_out ready_out drain_out_*}]
set_input_delay {*}$outside -max 1.5 $bus_inputs
set_input_delay {*}$outside -min 0.0 $bus_inputs
set_output_delay {*}$outside -max [expr {$period - $setup_uncertainty - $sender_budget}] $bus_outputs
set_output_delay {*}$outside -min 0.0 $bus_outputs

# Reset
# rst_n is asserted asynchronously and released through our own
# synchronizer, or drives the flops directly in test mode. We bound it to
# half a core cycle from the pin (4.0 ns at 8.0 ns) instead of timing it to
# the clock. The top drives it from its own synchronized reset, or in test
# mode from its rst_n port, and keeps the other half of its one-cycle bound
# for itself.
set_max_delay [expr {$func_period / 2}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Strip index
# The top ties strip_id to a different constant for each copy, so no case
# value holds for all four. It never changes once power is up, so a path
# from it has as many cycles as we care to give it.
set_input_delay {*}$outside -max 1.5 [get_ports strip_id*]
set_input_delay {*}$outside -min 0.0 [get_ports strip_id*]
# tied at the top, settles once after power-up
set_multicycle_path 4 -setup -from [get_ports strip_id*]
# hold stays on the launching edge
set_multicycle_path 3 -hold -from [get_ports strip_id*]

# Scan chains
# The top's own scan ports have 10 ns each way and its side channel takes up
# to 5 ns more down to the last copy, so our scan pins get 15 ns. Functional
# mode keeps these delays, so that every port has one, and then excepts the
# scan paths. Until the layout swaps in scan flops there are none to except.
set_input_delay {*}$outside -max 15.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 15.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
set scan_flops [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_sdf*" *]
if {$mode eq "func" && [llength $scan_flops]} {
    # scan_in reaches only scan data pins, which functional mode never
    # selects. The tester holds it low outside shift, and case analysis
    # (not a false path) keeps the first flop of each chain constrained.
    set_case_analysis 0 [get_ports scan_in*]
    # scan_out carries the last flop of a chain, read by the tester in shift mode alone
    set_false_path -to [get_ports scan_out*]
}
