# Partition settings of the 140 MHz grade (release 1.2)

# floorplan
# Release 1.1's outline, since the top's column has no room to give
set fixed_outline {1669.92 699.30}

# placement
# Spare islands for metal-only changes, about 1% of the cells
set spare_share 0.01
set spare_island_masters {sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1
  sg13g2_nor2_1 sg13g2_mux2_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_sdfrbp_1}

# detailed route
# Sign-off of release 1.1 read the partition's setup 0.105 ns below the
# flow's, and flat timing reads it 0.1 ns lower again, so routed repair
# aims well above the 0.1 ns that the partition must keep at sign-off.
set routed_setup_margin 0.3

# Utilization ceiling of the floorplan check after placement
set utilization_ceiling 75.0
