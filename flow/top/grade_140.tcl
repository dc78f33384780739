# Top settings of the 140 MHz grade (release 1.2)

# floorplan
# The grade is a drop-in for release 1.1: its outline, and every pin with
# the shape and place that release 1.1's routed top gives it.
set fixed_outline {1729.92 4010.58}
set fixed_pins $::env(FIXED_PINS)
# Supply pins: the grid generator ends straps where the partition's
# obstructions let its vias stand, and the grade's partition moved some of
# those ends. The strap ends and pin shapes of the supply nets are set to
# release 1.1's (flow/top/supply_pins.tcl).
set supply_reference $::env(FIXED_PINS)

# placement
# Spare islands for metal-only changes, about 1% of the cells
set spare_share 0.01
set spare_island_masters {sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1
  sg13g2_nor2_1 sg13g2_mux2_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_sdfrbp_1}

# clock tree
# Image staging reads in up to 6.7 ns and the bucket heads in up to 6.4 ns
# at the slow corner, which 7.14 ns less uncertainty, derate and the capture
# flop's setup cannot hold. Their read clocks come early by about what the
# placed paths missed, plus a margin. The staging macros' write port stays
# on the tree.
set sram_clock_offsets {
  RM_IHPSG13_2P_512x32_c2_bm_bist A_CLK 0.75
  RM_IHPSG13_1P_512x16_c2_bm_bist A_CLK 0.4
}
set early_clock_buffer sg13g2_buf_8
set early_clock_buffer_delay 0.15

# Utilization ceiling of the floorplan check after placement
set utilization_ceiling 75.0

# placement
# Read-data capture flops go beside their SRAM's output pins. Placement had
# drawn a header store's flop 0.6 ns of wire away, where its read missed.
set capture_macros {
  RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
}

# global route
# The routing ECO that clears Metal1 beside the blocks rerouted 318 nets
# after the routed repair. At the north-west corner some then went east
# round the header stores, 1.8 mm of wire for 0.28 mm of distance, and a
# repeater there saw 2.1 ns of slew. The bands went in before global
# routing instead (early_metal1_bands, now set for every top).

# detailed route
# At 7.14 ns the routed repair weighed 1% of the period at 7.3% of area and
# stopped at +0.213 ns of the 0.4 ns that it aims at; sign-off read the
# top at +0.0007 ns, and the 1.3 ECO's rerouting took an image fetcher path
# on to -0.019 ns. The grade's top pays up to thirty times, the most that
# the router suggests where cell area counts for little (the top's core is
# three quarters free).
set routed_area_per_period 30

# routing ECO
set remove_idle_clock_buffers 1
