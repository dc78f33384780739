# Layout settings of the top sre_top, by stage

set design sre_top
set header_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set bucket_macro RM_IHPSG13_1P_512x16_c2_bm_bist
set link_macro RM_IHPSG13_1P_256x16_c2_bm_bist
set staging_macro RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_macros [list $header_macro $bucket_macro $link_macro $staging_macro]
set partition sre_strip
set views $::env(RESULTS)/../strip/views

set lefs [list $tech_lef $cell_lef]
set libs(slow) [list $cell_lib(slow) $views/${partition}_slow.lib]
set libs(fast) [list $cell_lib(fast) $views/${partition}_fast.lib]
foreach macro $sram_macros {
  lassign [sram_views $macro] lef slow fast
  lappend lefs $lef
  lappend libs(slow) $slow
  lappend libs(fast) $fast
}
lappend lefs $views/$partition.lef

# floorplan
set target_utilization 0.62
set stack_channel 30.0
set side_channel 30.0
set foot_channel 30.0
set io_band 60.0
set logic_channel 60.0
set macro_halo 10.0
set pin_layers {-hor_layers Metal3 -ver_layers {Metal2 Metal4}}

# power grid
set rail_width 0.44
set metal4_strap {-width 1.8 -pitch 75.6 -offset 13.8}
set metal5_strap {-width 1.6 -pitch 45.36 -offset 12.43}
set sram_metal5_strap {-width 2.0 -pitch 10.08 -offset 3.0}
set topmetal1_strap {-width 2.2 -pitch 75.6 -offset 13.6}
set topmetal2_strap {-width 4.0 -pitch 60.0 -offset 20.0}

# scan
set scan_domains {
  {clk {scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20]} {scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20]}}
  {ring_clk {scan_in[21]} {scan_out[21]}}
}
set scan_band 40.0
set sync_pattern *sync*

# placement
set signal_layers Metal2-TopMetal2
set clock_layers Metal2-TopMetal2
set place_density 0.70
