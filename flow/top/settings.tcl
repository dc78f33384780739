# Layout settings of the top sre_top, by stage

set design sre_top
set header_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set bucket_macro RM_IHPSG13_1P_512x16_c2_bm_bist
set link_macro RM_IHPSG13_1P_256x16_c2_bm_bist
set staging_macro RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_macros [list $header_macro $bucket_macro $link_macro $staging_macro]
set partition sre_strip
set partition_results $::env(RESULTS)/../strip
if {[info exists ::env(PARTITION_RESULTS)]} {
  set partition_results $::env(PARTITION_RESULTS)
}
set views $partition_results/views

set lefs [list $tech_lef $cell_lef]
set gds_files [list $cell_gds]
foreach corner {slow fast typ} {
  set libs($corner) [list $cell_lib($corner) $views/${partition}_$corner.lib]
}
foreach macro $sram_macros {
  lassign [sram_views $macro] lef slow fast typ gds
  lappend lefs $lef
  lappend libs(slow) $slow
  lappend libs(fast) $fast
  lappend libs(typ) $typ
  lappend gds_files $gds
}
lappend lefs $views/$partition.lef
lappend gds_files $partition_results/final.gds

# floorplan
set target_utilization 0.62
set stack_channel 30.0
set side_channel 30.0
set foot_channel 30.0
set io_band 60.0
set logic_channel 60.0
set macro_halo 10.0
# The kit's SRAM layouts draw NWell and Metal4 up to their long edges,
# Metal2 0.025 to 0.03 um inside, and NWell, Metal1 and Metal3 up to or
# 0.06 um inside their short edges. Two SRAMs that abut break NW.b, M1.b
# and M2.b, so pairs stand back to back a row height apart, and side by
# side eight sites apart, more than the 1.8 um that NW.b1 asks between
# wells of different nets.
set sram_gap 3.78
set sram_gap_x 3.84
set pin_layers {-hor_layers Metal3 -ver_layers {Metal2 Metal4}}
# The outline of the released top of releases 1.0 and 1.1, which the chip
# plan holds and the later releases keep. Sized from the cell area, the
# strip comes out one row taller since the SRAM gap moved the partition's
# views, which the top's synthesis reads.
set fixed_outline {1729.92 4010.58}
# The channel rows between stacked partitions reach the side rows, with no
# empty site between them, where a cell beside it broke pSD.b (the 1.0 top
# of the SRAM gap, at x = 19.96 um; release 1.4 had set it first).
set channel_rows_abut 1
# The core stops one row short of the north edge, so that the last rail
# and the ends of the straps keep clear of the pins there.
set north_margin 3.78

# power grid
set rail_width 0.44
set metal4_strap {-width 1.8 -pitch 75.6 -offset 13.8}
set metal5_strap {-width 1.6 -pitch 45.36 -offset 12.43}
set sram_metal5_strap {-width 2.0 -pitch 10.08 -offset 3.0}
set topmetal1_strap {-width 2.2 -pitch 75.6 -offset 13.6}
set topmetal2_strap {-width 4.0 -pitch 60.0 -offset 20.0}

# scan
# Bits 23 to 0 pass to the partitions in the netlist. The top's own core
# chains are bits 31 to 24 and the ring-domain chain is bit 32.
set scan_domains {
  {clk {scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29] scan_in[30] scan_in[31]}
       {scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29] scan_out[30] scan_out[31]}}
  {ring_clk {scan_in[32]} {scan_out[32]}}
}
set scan_band 40.0
set max_chain_length 1000
set sync_pattern *sync*
set test_ports {scan_en test_mode}

# placement
set signal_layers Metal2-TopMetal2
set clock_layers Metal2-TopMetal2
set place_density 0.70
# Trees of the core reset and the ring reset after their synchronizers and
# of scan enable, planned from the placed loads (flow/common/trees.tcl).
# Left to timing repair, each net became a string of repair buffers. On the
# 1.0 top the core reset reached the scheduler through 45 of them, and
# sign-off read its recovery 0.16 ns below the flow (-0.040 ns), since the
# routed repair does not take up recovery paths. In the grade, with the SRAM
# gap, the core reset's recovery into the image fetcher missed by 0.905 ns
# through 35 of them. The inner levels of scan enable take sg13g2_buf_8, as
# those of the resets do: with sg13g2_buf_4 one net of the 1.0 top, from the
# north-west corner along the header stores, reached 1.007 ns of slew at
# sign-off, and repair leaves a planned tree alone.
source $::env(FLOW_DIR)/common/trees.tcl
set planned_trees {
  {core_reset -synchronizer u_core_reset.released* -buffer sg13g2_buf_8 -leaf_buffer sg13g2_buf_4 -apart sre_strip}
  {ring_reset -synchronizer u_ring_node.u_node_reset.released* -buffer sg13g2_buf_8 -leaf_buffer sg13g2_buf_4}
  {scan_en scan_en -buffer sg13g2_buf_8 -leaf_buffer sg13g2_buf_2 -apart sre_strip}
}

# clock tree
set cts_cluster_size 8
set cts_max_skew 0.15

# timing repair
set setup_margin 0.05
set hold_margin 0.1

# global route
# Over the partitions TopMetal2 carries the top's grid and no signal, so
# nothing crosses a partition but its own feedthroughs.
set layer_adjustments {Metal2 0.15 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15 TopMetal2 0.15}
set cell_row_adjustments {Metal2 0.6}
set congestion_iterations 100
# Sign-off read slews on long routed wires up to a fifth above the flow's
# estimates and extraction, so repair keeps a fifth of the slew limit in hand.
set slew_margin 20
# Sign-off read 1.38 ns of slew at the end of a 617 um wire down a side
# channel that the flow took for 0.75 ns, so long wires get repeaters
# whatever their estimate. The partition keeps none, because its repeaters
# would crowd the corridor.
set max_wire_length 400
set antenna_margin 10
# The Metal1 bands beside the blocks go in before global routing, so that
# the routing ECO finds no net there to route again (eco.tcl). Left to the
# ECO, the 1.0 top of the SRAM gap routed 306 nets again, and nets that it
# moved on the way, such as scan_out[19], went round the header stores on
# TopMetal1 and TopMetal2 (2.3 ns of slew, 361 fF), as the grade's had.
set early_metal1_bands 1

# detailed route
# Sign-off extracts the slow corner with its maximum wire values, about 11%
# above those of the flow, so routed repair keeps a margin for that. The
# top's paths to the header stores cross the strip and are mostly wire, and
# sign-off read them up to 0.42 ns slower than the flow.
set routed_setup_margin 0.4
set routed_hold_margin 0.05
# The routed repair weighs slack against cell area, and on the 1.0 top it
# stopped at +0.341 ns of the 0.4 ns that it aimed at, taking 1% of the
# period to be worth 2.7% of area. Sign-off read that path, from the
# scheduler to a header store's address, 0.34 ns lower. The top has room
# (77% of its core is free), so its repair may pay up to ten times more.
set routed_area_per_period 10
# 1.0 ns over the 1.12 of sign-off's slow wire capacitance
set routed_max_transition 0.89
set route_bottom_layer Metal1
set route_top_layer TopMetal2

# Speed grade 140 MHz (release 1.2)
if {[info exists ::env(SRE_GRADE)]} {
  source $::env(FLOW_DIR)/top/grade_$::env(SRE_GRADE).tcl
}
