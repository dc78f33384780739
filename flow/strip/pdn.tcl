# Partition power grid

source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/strip/settings.tcl

read_libraries $lefs $libs(slow)
read_db $::env(RESULTS)/floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 straps are the partition's supply pins, and Metal5 straps run
# across the whole partition. The grid builder cannot join the Metal1 rails
# to TopMetal1 through the Metal5 layer, so Metal4 straps carry them up.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal4 {*}$metal4_strap
add_pdn_stripe -grid core -layer Metal5 {*}$metal5_strap
add_pdn_stripe -grid core -layer TopMetal1 {*}$topmetal1_strap
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The SRAMs have their supply pins on Metal4 along the pin edge, so denser
# Metal5 straps cross them there.
define_pdn_grid -name sram -macro -cells $sram_macro -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 {*}$sram_metal5_strap
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

report_floorplan_figures pdn $macro_halo
save_stage pdn
