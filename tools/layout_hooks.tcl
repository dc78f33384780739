# Layout steps that use the router's own commands and options

# Global placement
# The routability loop is left out; the placement density and the
# global-route adjustments set later keep the channels open.
proc place_cells {density} {
  global_placement -density $density -skip_routability
}

# Clock tree
# Without a bound the tree builder trades skew for slack. A tree cell, where
# given, builds the levels above the leaves.
proc build_clock_tree {cluster_size max_skew {tree_cell ""}} {
  if {$tree_cell eq ""} {
    clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $max_skew
  } else {
    clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $max_skew -tree_buf $tree_cell
  }
}

# Repair on extracted parasitics
# An area price, where a level gives one, lets the repair spend more cell
# area on each step of slack than the router's own weighing does.
proc repair_routed {setup_margin hold_margin extraction_rules slew_margin bottom_layer top_layer {area_per_period ""}} {
  if {$area_per_period ne ""} {
    set_opt_config -area_per_period $area_per_period
  }
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $extraction_rules] -design_args [list -slew_margin $slew_margin] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# Parasitics for the timer
proc extract_for_timing {extraction_rules} {
  extract_parasitics -for_timing -ext_model_file $extraction_rules
}

# Wiring and routing checks
proc check_routed_layout {wiring_report drc_report} {
  check_wiring > $wiring_report
  detailed_route -check_only -output_drc $drc_report
}
