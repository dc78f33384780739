# Partition settings of the repaired grade (releases 1.3.1 and 1.3.2), which
# keeps the grade's partition

source $::env(FLOW_DIR)/strip/grade_140.tcl
