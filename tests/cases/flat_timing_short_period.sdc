# Top constraints with the core clock cut from 8.0 to 4.0 ns

source [file join [file dirname [info script]] .. .. constraints sre_top.sdc]

create_clock -name clk -period 4.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
