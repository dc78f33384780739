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

# Release 1.3.2 keeps its reset and scan enable nets as timing repair
# leaves them, as released: with the grade's planned trees its layout with
# the SRAM gap missed setup by 0.933 ns (a link SRAM's read capture to a
# header store's address), and without them it met in two layouts.
unset planned_trees
