# Top settings of release 1.4: the grade's, with planned trees and guarded
# spare islands

source $::env(FLOW_DIR)/top/grade_140.tcl
source $::env(FLOW_DIR)/common/spare_guard.tcl
source $::env(FLOW_DIR)/common/trees.tcl

# power grid
set partition_strap_keep_out 1
set partition_pin_clearance {3.0 1.0}

# placement
# Release 1.2's islands, each set in one row with a keep-out round it,
# and no Metal2 for the global router over them
set spare_islands 40
set spare_keep_out 2.0
set spare_route_margin 3.0

# global route
# Metal1 and Metal2 shut over each island's gates until the tie nets are
# routed last, in the routing ECO. A margin of 1 um keeps other nets' Metal1
# well over the query's 0.3 um from the spares' pins, and stays inside the
# keep-out of 2 um.
set spare_shut_margin 1.0

# Trees of the core reset and the ring reset after their synchronizers and
# of scan enable, planned from the placed loads in clusters of at most 8
# (the fanout limit of the kit's Liberty) and at most five levels, with the
# partitions' pins on a branch of their own. Resets have a whole cycle, and
# scan enable shifts at 20 MHz, so small buffers serve.
set planned_trees {
  {core_reset -synchronizer u_core_reset.released* -buffer sg13g2_buf_8 -leaf_buffer sg13g2_buf_4 -apart sre_strip}
  {ring_reset -synchronizer u_ring_node.u_node_reset.released* -buffer sg13g2_buf_8 -leaf_buffer sg13g2_buf_4}
  {scan_en scan_en -buffer sg13g2_buf_4 -leaf_buffer sg13g2_buf_2 -apart sre_strip}
}

# routing ECO
# Timing repair at placement took rst_n's port buffer out, and sign-off
# wants one (electrical, port_buffers).
set eco_port_buffers {rst_n}
set port_buffer_cell sg13g2_buf_4
# Scan enable's 1.4 mm run to the first partition, which sign-off read at
# 1.45 ns of slew where the flow's own extraction gave 0.47 ns.
set eco_resize {tree_scan_en_sre_strip_1_0 sg13g2_buf_16}
