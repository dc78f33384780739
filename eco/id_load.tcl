# ECO database from the edited layout with the changed nets' new wiring

source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/top/settings.tcl

foreach lef $lefs {
  read_lef $lef
}
read_def $::env(RESULTS)/spliced.def
save_stage eco
