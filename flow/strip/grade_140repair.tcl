# Partition settings of release 1.3.1, which keeps the grade's partition

source $::env(FLOW_DIR)/strip/grade_140.tcl
