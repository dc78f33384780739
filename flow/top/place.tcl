# Top placement with scan chains stitched by location

source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/top/settings.tcl

read_libraries $lefs $libs(slow)
read_db $::env(RESULTS)/pdn.odb
read_sdc $::env(SDC_FILE)
source $rc_file
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

foreach tie $tie_cells {
  repair_tie_fanout $tie
}

# Scan chains
# A first placement gives the flops their places, the chains follow them,
# and the cells are then placed again with the chains in the netlist.
global_placement -density $place_density -skip_routability
stitch_scan_chains $scan_domains $scan_band $sync_pattern $::env(RESULTS)/scan_chains.csv

global_placement -density $place_density -timing_driven -routability_driven
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Reports
estimate_parasitics -placement
set reports $::env(RESULTS)/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
report_floorplan_figures place $macro_halo

save_stage place
write_verilog $::env(RESULTS)/place.v
