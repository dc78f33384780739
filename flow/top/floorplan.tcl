# Top floorplan: partition column, SRAM columns of the shared strip, pins, scan flops

source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/top/settings.tcl

read_libraries $lefs $libs(slow)
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)
set_dont_use $dont_use
remove_buffers

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

set block [ord::get_db_block]
set partitions [block_instances $partition]
set headers [block_instances $header_macro]
set staging [block_instances $staging_macro]
set buckets [block_instances $bucket_macro]
set links [block_instances $link_macro]
lassign [master_size [lindex $partitions 0]] partition_width partition_height
lassign [master_size [lindex $headers 0]] header_width header_height
lassign [master_size [lindex $staging 0]] staging_width staging_height
lassign [master_size [lindex $buckets 0]] bucket_width bucket_height
lassign [master_size [lindex $links 0]] link_width link_height

# Outline
# The partitions stack in one column with channels between them and along
# both sides. The shared strip on top is as tall as its east SRAM column
# needs, or as its cells need at the target utilization, whichever is more.
# The channels are kept for the clock trunk, resets, scan and repeaters, so
# their rows do not count for the strip's logic.
set width [snap_up [expr {$partition_width + 2 * $side_channel}] $site_width]
set column_top [expr {$foot_channel + 4 * $partition_height + 4 * $stack_channel}]
set east_column [expr {$io_band + 2 * $staging_height + $logic_channel + $bucket_height + $link_height + $logic_channel + 2 * $sram_gap}]
set sram_area 0.0
foreach inst [concat $headers $staging $buckets $links] {
  lassign [master_size $inst] w h
  set sram_area [expr {$sram_area + ($w + 2 * $macro_halo) * ($h + 2 * $macro_halo)}]
}
set cell_area [standard_cell_area $scan_map]
set strip_by_area [expr {($cell_area / $target_utilization + $sram_area) / $width}]
set height [snap_up [expr {$column_top + max($east_column, $strip_by_area) + $north_margin}] $row_height]
if {[info exists fixed_outline]} {
  lassign $fixed_outline width height
}
initialize_floorplan -site $site -die_area [list 0 0 $width $height] \
  -core_area [list 0 0 $width [expr {$height - $north_margin}]]
make_kit_tracks

# Partitions
# P0 sits at the head of the column under the strip and P3 at its foot, all
# at R0, so that each copy's south pins lie straight over the next one's north
# pins.
set y [expr {$column_top - $stack_channel - $partition_height}]
foreach inst $partitions {
  place_macro -macro_name [$inst getName] -location [list $side_channel $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set y [expr {$y - $partition_height - $stack_channel}]
}

# SRAM columns
# Every SRAM has its pins on one long edge. Header stores stand in a west
# column and staging, bucket and link SRAMs in an east one. Pairs stand back
# to back, the SRAM gap apart, and each pin edge faces a band of logic: the
# I/O band under the north edge, a logic channel, or the strip's own rows
# below the columns. Buckets and links stand side by side, the SRAM gap
# across apart.
proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set y [expr {$height - $io_band - $header_height}]
place_sram [lindex $headers 0] 0 $y MX
set y [expr {$y - $sram_gap - $header_height}]
place_sram [lindex $headers 1] 0 $y R0
set y [expr {$y - $logic_channel - $header_height}]
place_sram [lindex $headers 2] 0 $y MX
set y [expr {$y - $sram_gap - $header_height}]
place_sram [lindex $headers 3] 0 $y R0

set x [expr {$width - $staging_width}]
set y [expr {$height - $io_band - $staging_height}]
place_sram [lindex $staging 0] $x $y MX
set y [expr {$y - $sram_gap - $staging_height}]
place_sram [lindex $staging 1] $x $y R0
set y [expr {$y - $logic_channel - $bucket_height}]
place_sram [lindex $buckets 0] [expr {$width - 2 * $bucket_width - $sram_gap_x}] $y MX
place_sram [lindex $buckets 1] [expr {$width - $bucket_width}] $y MX
set y [expr {$y - $sram_gap - $link_height}]
place_sram [lindex $links 0] [expr {$width - 2 * $link_width - $sram_gap_x}] $y R0
place_sram [lindex $links 1] [expr {$width - $link_width}] $y R0

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Rows in the stack channels
# The row cutter leaves no rows between two stacked partitions, only in the
# side channels. The partitions' clock drivers, the bus repeaters and the
# antenna diodes at the partition pins need the channel rows, so they are
# put back between the halos.
set site_master [[lindex [$block getRows] 0] getSite]
for {set k 1} {$k < [llength $partitions]} {incr k} {
  set lower_box [[lindex $partitions $k] getBBox]
  set upper_box [[lindex $partitions $k-1] getBBox]
  set x0 [dbu [snap_up [expr {[microns [$lower_box xMin]] - $macro_halo}] $site_width]]
  set x1 [dbu [snap_down [expr {[microns [$lower_box xMax]] + $macro_halo}] $site_width]]
  # The side rows end a site short of the halo's edge, and a cell that
  # lands beside that empty site breaks the implant notch rule (pSD.b).
  # Channel rows that reach the side rows leave no site unfilled.
  if {[info exists channel_rows_abut]} {
    set x0 [dbu [snap_down [expr {[microns [$lower_box xMin]] - $macro_halo}] $site_width]]
    set x1 [dbu [snap_up [expr {[microns [$lower_box xMax]] + $macro_halo}] $site_width]]
  }
  set sites [expr {($x1 - $x0) / [dbu $site_width]}]
  set y [snap_up [expr {[microns [$lower_box yMax]] + $macro_halo}] $row_height]
  while {$y + $row_height <= [microns [$upper_box yMin]] - $macro_halo + 1e-6} {
    set index [expr {round($y / $row_height)}]
    set orientation [expr {$index % 2 ? "MX" : "R0"}]
    odb::dbRow_create $block channel_row_$index $site_master $x0 [dbu $y] $orientation HORIZONTAL $sites [dbu $site_width]
    set y [expr {$y + $row_height}]
  }
}

# Pins
# AXI, display, ring, clocks, resets and scan all enter at the north edge.
if {[info exists fixed_pins]} {
  place_pins_from_def $fixed_pins
} else {
  set_io_pin_constraint -region top:* -pin_names [lmap bterm [$block getBTerms] {$bterm getName}]
  place_pins {*}$pin_layers -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks
}

# Scan flops
set swapped [swap_scan_flops $scan_map scan_en]
puts "scan: $swapped flops swapped"

report_floorplan_figures floorplan $macro_halo
save_stage floorplan
