# Views of a level for the level above: an abstract and a timing model of one corner,
# from the routed database

source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

# Only the named corner is loaded, because a session with several corners
# writes the slow clock-to-output into the fast model too.
set corner $::env(CORNER)
read_libraries $lefs $libs($corner)
read_db $::env(RESULTS)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(RESULTS)/final.spef

set views $::env(RESULTS)/views
file mkdir $views
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $views/$design.lef
}
