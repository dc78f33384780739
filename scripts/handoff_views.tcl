# Hand-off timing model of one corner, and the abstract, from a level's routed database

source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

# One corner a session. With several corners loaded the fast model gets the
# slow clock-to-output, which hides hold misses at the level above.
set corner $::env(CORNER)
set corner_libs $libs($corner)

# The top reads the partition by the hand-off's model of the same corner,
# not by the nominal one in build/strip/views that its layout read.
if {[info exists ::env(BLOCK_LIBERTY)]} {
  set block_lib [lsearch -glob $corner_libs */${partition}_$corner.lib]
  if {$block_lib < 0} {
    puts "FAIL views: no model of $partition among the $corner libraries"
    exit 1
  }
  lset corner_libs $block_lib $::env(BLOCK_LIBERTY)
}
read_libraries $lefs $corner_libs
read_db $::env(RESULTS)/final.odb

# The SPEF carries the corner's capacitance scale in its *C_UNIT line.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF)

# Wire capacitance of one net, which the rule holds to the corner's scale
report_net -digits 5 $::env(PROBE_NET)

write_timing_model -library_name ${design}_$corner $::env(LIBERTY)
if {[info exists ::env(LEF)]} {
  write_abstract_lef $::env(LEF)
}
puts "PASS views: $design $corner"
