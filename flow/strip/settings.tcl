# Layout settings of the partition sre_strip, by stage

set design sre_strip
set sram_macro RM_IHPSG13_2P_256x32_c2_bm_bist
lassign [sram_views $sram_macro] sram_lef sram_lib(slow) sram_lib(fast) sram_lib(typ) sram_gds
set lefs [list $tech_lef $cell_lef $sram_lef]
foreach corner {slow fast typ} {
  set libs($corner) [list $cell_lib($corner) $sram_lib($corner)]
}
set gds_files [list $cell_gds $sram_gds]

# floorplan
set target_utilization 0.62
set corridor_width 264.0
set corridor_density 20
# Lanes 2 and 3 hold a quarter of the cell area (about 56,000 um2 each of
# 455,000 um2, with their logic).
set south_share 0.25
set macro_halo 10.0
# The kit's SRAM layouts draw NWell, Metal3 and Metal4 up to their outline
# and Metal2 0.03 um inside it, so two SRAMs placed back to back break NW.b
# (NWell space, 0.62 um) and M2.b (Metal2 space, 0.21 um). The two SRAM
# rows stand one row height apart, more than the 1.8 um that NW.b1 asks
# between wells of different nets.
set sram_gap 3.78
# The outline frozen with the RTL (the specification's goal of at most
# 1,168,000 um2). It came from the 62% starting utilization before the SRAM
# gap, which the floorplan now counts in the keep-out: at this outline the
# start is 62.3%.
set fixed_outline {1669.92 699.30}
set north_pins_layer(span) Metal4
set north_pins_layer(chain) Metal2
set span_pin_pitch 0.96
set chain_pin_pitch 1.92
set west_pins_layer Metal3
set west_pin_pitch 3.36

# power grid
set rail_width 0.44
set metal4_strap {-width 1.8 -pitch 75.6 -offset 13.8}
set metal5_strap {-width 1.6 -pitch 45.36 -offset 12.43}
set sram_metal5_strap {-width 2.0 -pitch 10.08 -offset 3.0}
set topmetal1_strap {-width 2.2 -pitch 75.6 -offset 13.6}

# scan
set scan_domains {
  {clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}
       {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}}
}
set scan_band 40.0
set max_chain_length 1000
set sync_pattern *sync*
set test_ports {scan_en test_mode}

# placement
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set place_density 0.70

# clock tree
set cts_cluster_size 8
set cts_max_skew 0.15

# timing repair
# Hold into the SRAMs needs about 0.1 ns beyond the limit at sign-off.
set setup_margin 0.05
set hold_margin 0.1

# global route
# The row adjustment comes on top of the layer's own, so Metal2 keeps about
# two thirds of its tracks free among the cells.
set layer_adjustments {Metal2 0.15 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set cell_row_adjustments {Metal2 0.6}
set congestion_iterations 100
# Sign-off read slews on long routed wires up to a fifth above the flow's
# estimates and extraction, so repair keeps a fifth of the slew limit in hand.
set slew_margin 20
set antenna_margin 10

# detailed route
# Sign-off extracts the slow corner with its wire capacitance 12% above the
# flow's, so routed repair keeps a margin for that. Once the flow's
# extraction counted the cuts, sign-off read a 7.5 ns path of the span
# decoder 0.33 ns slower than the flow did.
set routed_setup_margin 0.3
set routed_hold_margin 0.05
set route_bottom_layer Metal1
set route_top_layer Metal5

# Speed grade 140 MHz (release 1.2)
if {[info exists ::env(SRE_GRADE)]} {
  source $::env(FLOW_DIR)/strip/grade_$::env(SRE_GRADE).tcl
}
