# Top detailed route, antenna repair and fill

source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(LAYOUT_HOOKS)

read_corner_libraries $lefs [dict create slow $libs(slow) fast $libs(fast)]
read_db $::env(RESULTS)/grt.odb
source $rc_file
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
add_shift_scenes {slow fast}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
read_guides $::env(RESULTS)/grt.guide

# Slew on extracted wires
# Sign-off extracts the slow corner with 12% more wire capacitance than the
# flow, so the routed stage holds slews to the limit over that factor. A
# detoured net along the west channel that the flow read at 0.909 ns came
# out at 1.011 ns at sign-off, and the routed repair only takes up slews
# over the limit that it is given.
set_max_transition $routed_max_transition [current_design]

set reports $::env(RESULTS)/reports
file mkdir $reports
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $reports/route_drc.rpt -verbose 1

# Antennas
# The router mends what it can with bridges. Diodes go in for the rest, and
# the touched nets are routed again.
set antennas [check_antennas -report_file $reports/route_antenna.rpt]
if {$antennas > 0} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $reports/route_drc.rpt -verbose 1
  check_antennas -report_file $reports/route_antenna.rpt
}

# Repair on extracted parasitics
# Long wires come out slower once routed than their estimates, so timing
# and slew are repaired once more, with the routes of the touched nets redone.
repair_routed $routed_setup_margin $routed_hold_margin $extraction_rules $slew_margin \
  $route_bottom_layer $route_top_layer $routed_area_per_period

# Test control trees on extracted wires
# The routed repair leaves nets under case analysis alone, so the scan
# enable and test mode trees get a round of their own.
extract_for_timing $extraction_rules
global_route -start_incremental
set_max_transition $routed_max_transition [current_design]
repair_design_switching $::env(SDC_FILE) $test_ports -slew_margin $slew_margin
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/route_antenna.rpt

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose

report_floorplan_figures route $macro_halo
save_stage route
