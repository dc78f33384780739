# Partition floorplan: outline, line-buffer SRAMs, pins and scan flops

source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/strip/settings.tcl

read_libraries $lefs $libs(slow)
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)
set_dont_use $dont_use
remove_buffers

# Outline
# The width holds two SRAMs and the corridor. The height gives the target
# utilization with every flop already counted as its scan twin.
set block [ord::get_db_block]
set srams [block_instances $sram_macro]
if {[llength $srams] != 4} {
  error "expected four line-buffer SRAMs, found [llength $srams]"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set cell_area [standard_cell_area $scan_map]

set width [snap_up [expr {2 * $sram_width + $corridor_width}] $site_width]
set keep_out [expr {2 * ($sram_width + $macro_halo) * (2 * $sram_height + $sram_gap + 2 * $macro_halo)}]
set height [snap_up [expr {($cell_area / $target_utilization + $keep_out) / $width}] $row_height]
if {[info exists fixed_outline]} {
  lassign $fixed_outline width height
}
initialize_floorplan -site $site -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
make_kit_tracks

# Line-buffer SRAMs
# Lanes 0 and 1 form the upper row, mirrored so that their pins face north,
# and lanes 2 and 3 the lower row with pins facing south. The rows stand
# back to back, the SRAM gap apart, against the west and east edges. The rows south of them hold only
# lanes 2 and 3, and the rows north of them the rest, each in proportion to
# its cell area.
set free_rows [expr {$height - 2 * $sram_height - $sram_gap - 2 * $macro_halo}]
set lower [snap_down [expr {$south_share * $free_rows + $macro_halo}] $row_height]
set upper [expr {$lower + $sram_height + $sram_gap}]
set east [expr {$width - $sram_width}]
set sites [list [list 0 $upper MX] [list $east $upper MX] [list 0 $lower R0] [list $east $lower R0]]
foreach sram $srams location $sites {
  lassign $location x y orientation
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orientation -exact
  $sram setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Corridor across the SRAM strip
# Between the SRAM rows the corridor is the only way across the strip for
# Metal2 and Metal4, which the SRAMs block. Cells there are held to a low
# density so that its tracks stay free for the nets that cross.
create_blockage -region [list $sram_width $lower $east [expr {$upper + $sram_height}]] \
  -max_density $corridor_density

# North and south pins
# Each north pin has its partner on the south edge at the same x, so the
# wires between stacked copies are straight. The span bus runs on Metal4 and
# the upward chains on Metal2, centred on the corridor with clk in the middle.
set centre [snap_down [expr {$width / 2}] $site_width]
set span_pairs {}
set chain_pairs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match span_in_* $name]} {
    lappend span_pairs [list $name [string map {span_in_ span_out_} $name]]
  } elseif {[regexp {^(drain|stall|ready)_out} $name]} {
    lappend chain_pairs [list $name [string map {_out _in} $name]]
  }
}
set span_pairs [lsort -dictionary -index 0 $span_pairs]
set chain_pairs [lsort -dictionary -index 0 $chain_pairs]

set half [expr {[llength $span_pairs] / 2}]
set clock_gap [expr {4 * $span_pin_pitch}]
set x [expr {$centre - $half * $span_pin_pitch - $clock_gap / 2}]
set index 0
foreach pair $span_pairs {
  if {$index == $half} {
    set x [expr {$x + $clock_gap}]
  }
  place_pin_at [lindex $pair 0] $north_pins_layer(span) $x $height
  place_pin_at [lindex $pair 1] $north_pins_layer(span) $x 0
  set x [expr {$x + $span_pin_pitch}]
  incr index
}
place_pin_at clk $north_pins_layer(span) [expr {$centre - $span_pin_pitch / 2}] $height

set x [expr {$centre - ([llength $chain_pairs] / 2) * $chain_pin_pitch}]
foreach pair $chain_pairs {
  place_pin_at [lindex $pair 0] $north_pins_layer(chain) $x $height
  place_pin_at [lindex $pair 1] $north_pins_layer(chain) $x 0
  set x [expr {$x + $chain_pin_pitch}]
}

# West pins
# Reset, strip index and scan enter above the SRAM strip.
set y [snap_up [expr {$upper + $sram_height + $macro_halo + 30.0}] $west_pin_pitch]
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $name]
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getFirstPinPlacementStatus] ne "NONE"} {
    continue
  }
  place_pin_at $name $west_pins_layer 0 $y
  set y [expr {$y + $west_pin_pitch}]
}

# Scan flops
set swapped [swap_scan_flops $scan_map scan_en]
puts "scan: $swapped flops swapped"

report_floorplan_figures floorplan $macro_halo
save_stage floorplan
