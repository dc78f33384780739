# Layout settings of the partition sre_strip, by stage

set design sre_strip
set sram_macro RM_IHPSG13_2P_256x32_c2_bm_bist
lassign [sram_views $sram_macro] sram_lef sram_lib(slow) sram_lib(fast)
set lefs [list $tech_lef $cell_lef $sram_lef]
set libs(slow) [list $cell_lib(slow) $sram_lib(slow)]
set libs(fast) [list $cell_lib(fast) $sram_lib(fast)]

# floorplan
set target_utilization 0.62
set corridor_width 204.0
set macro_halo 10.0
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
  {clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}}
}
set scan_band 40.0
set sync_pattern *sync*

# placement
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set place_density 0.70
