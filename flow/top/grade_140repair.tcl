# Top settings of the repaired grade (releases 1.3.1 and 1.3.2): the grade's,
# with the clock trunk of 1.3

source $::env(FLOW_DIR)/top/grade_140.tcl

# clock tree
# The chip balances its clock to the insertion delay of the 1.3 top. On the
# repaired netlist the tree builder chose buffers for the trunk, reached the
# partitions' clock pins 0.55 ns later than the inverter trunk of 1.3 did,
# and so delayed every register by 0.70 ns. The trunk is built from the
# inverter that the 1.3 trunk used.
set cts_tree_cell sg13g2_inv_16

# Release 1.3.2 takes the planned reset and scan enable trees of every top.
# Without them, once the flow's extraction counted the cuts, the core
# reset's recovery missed by 0.972 ns in the flow, through a string of
# repair buffers, and sign-off read the link stores' read capture to a
# header store's address 1.109 ns short (301 endpoints).
