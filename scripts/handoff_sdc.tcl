# Constraints of one mode, written out as read on the routed layout

source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

read_libraries $lefs $libs(slow)
read_db $::env(RESULTS)/final.odb
set ::clock_tree_built 1

# The port budgets count from the mean clock arrival, which the SDC measures
# when it is read, so the parasitics come first, as in sign-off.
read_spef $::env(RESULTS)/final.spef
read_sdc $::env(SDC_FILE)

# The written file holds the measured reference pins and no Tcl of ours, so
# it reads in any SDC timer without the mode variable or helper scripts.
write_sdc -no_timestamp -digits 4 $::env(OUT)
