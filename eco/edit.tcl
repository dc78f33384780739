# Blue-first pixel order on the routed 1.0 top: new cells, connections, places and routes

source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(ECO_DIR)/procs.tcl

read_corner_libraries $lefs [dict create slow $libs(slow) fast $libs(fast)]
read_db $::env(START)
source $rc_file
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
add_shift_scenes {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers

# The global router follows every edit from here on, so that it routes the
# new and changed nets and no other.
global_route -start_incremental

# Timing of 1.0 on placement estimates, to hold the edited top against
file delete $::env(RESULTS)/timing.csv
estimate_parasitics -placement
report_corner_timing start {slow fast slow_shift fast_shift}

set block [ord::get_db_block]
index_instances $block

# Cells of 1.0 that the change joins
set ctrl_enable [register u_regs.ctrl_enable]
set read_data_1 [register {u_regs.access_rdata[1]}]
set armed [register u_regs.armed]
set acknowledge [register u_regs.access_ack]
set request_low [register u_regs.u_request_sync.q]
set held_write [register u_ring_node.held_write]
set write_data_1 [register {u_ring_node.access_wdata[1]}]
foreach bit {2 3 4 5 6 7} {
  set index($bit) [register "u_ring_node.held_addr\[$bit\]"]
}
set line_frame_first [register u_disp_out.line_frame_first]
for {set bit 0} {$bit < 10} {incr bit} {
  set answer($bit) [register "u_disp_out.answer_count\[$bit\]"]
}
set partition [partition_instance {g_strip[0].u_strip}]
set drain_valid [pin_net $partition drain_out_valid]
for {set bit 0} {$bit < 48} {incr bit} {
  set drain($bit) [pin_net $partition "drain_out_data\[$bit\]"]
}

# Red and blue swap places in both pixels of a beat
set swapped {}
foreach {low high} {0 16 24 40} {
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend swapped [expr {$low + $bit}] [expr {$high + $bit}] [expr {$high + $bit}] [expr {$low + $bit}]
  }
}

# Loads of the partition's pixel outputs as 1.0 left them, read before
# any pin moves. Their antenna diodes stay on the partition's side.
foreach {bit partner} $swapped {
  set drain_loads($bit) [lmap iterm [signal_loads $drain($bit)] {
    if {[[[$iterm getInst] getMaster] getName] eq $antenna_cell} continue
    set iterm
  }]
}
set read_next_1 [pin_net $read_data_1 D]

# Register file: CTRL.BGR and its read-back
# perform is armed, the synchronized request and no acknowledge, as in the
# write of CTRL.ENABLE, and the index is held_addr[7:2] = 1.
set bgr [new_register u_regs.ctrl_bgr\$_DFFE_PP0P_ [place_of $ctrl_enable] $ctrl_enable]
set bgr_q [new_net ctrl_bgr]
connect $bgr Q $bgr_q

set index_high [new_cell_at index_high sg13g2_nor4_1 [centre_of [list $index(3) $index(4) $index(6) $index(7)]]]
connect $index_high A [pin_net $index(3) Q] B [pin_net $index(4) Q] C [pin_net $index(5) Q] D [pin_net $index(6) Q]
set index_low [new_cell_at index_low sg13g2_nor2b_1 [centre_of [list $index(2) $index(7)]]]
connect $index_low A [pin_net $index(7) Q] B_N [pin_net $index(2) Q]
set idle [new_cell_at idle sg13g2_nor2_1 [centre_of [list $request_low $acknowledge]]]
connect $idle A [pin_net $request_low Q] B [pin_net $acknowledge Q]
set perform_ctrl [new_cell_at perform_ctrl sg13g2_and4_1 [place_of $armed]]
connect $perform_ctrl A [pin_net $armed Q] B [output_of $idle] C [output_of $index_high] D [output_of $index_low]
set write_ctrl [new_cell_at write_ctrl sg13g2_and2_1 [place_of $held_write]]
connect $write_ctrl A [output_of $perform_ctrl] B [pin_net $held_write Q]
set bgr_hold [new_cell_at bgr_hold sg13g2_mux2_1 [place_of $ctrl_enable]]
connect $bgr_hold S [output_of $write_ctrl] A0 $bgr_q A1 [pin_net $write_data_1 Q]
connect $bgr D [output_of $bgr_hold]

set read_bgr [new_cell_at read_bgr sg13g2_nor2b_1 [place_of $read_data_1]]
connect $read_bgr A [pin_net $held_write Q] B_N $bgr_q
set read_ctrl [new_cell_at read_ctrl sg13g2_and2_1 [place_of $read_data_1]]
connect $read_ctrl A [output_of $perform_ctrl] B [output_of $read_bgr]
set read_merge [new_cell_at read_merge sg13g2_or2_1 [place_of $read_data_1]]
connect $read_merge A $read_next_1 B [output_of $read_ctrl]
move_pin $read_data_1 D [output_of $read_merge]

# Display FIFO: the order of each frame
# A frame's first beat is the drain answer with answer_count at 0 while
# line_frame_first is set, and its order holds until the next one.
set count_low [new_cell_at count_low sg13g2_nor4_1 [centre_of [list $answer(0) $answer(1) $answer(2) $answer(3)]]]
connect $count_low A [pin_net $answer(0) Q] B [pin_net $answer(1) Q] C [pin_net $answer(2) Q] D [pin_net $answer(3) Q]
set count_middle [new_cell_at count_middle sg13g2_nor4_1 [centre_of [list $answer(4) $answer(5) $answer(6) $answer(7)]]]
connect $count_middle A [pin_net $answer(4) Q] B [pin_net $answer(5) Q] C [pin_net $answer(6) Q] D [pin_net $answer(7) Q]
set count_high [new_cell_at count_high sg13g2_nor2_1 [centre_of [list $answer(8) $answer(9)]]]
connect $count_high A [pin_net $answer(8) Q] B [pin_net $answer(9) Q]
set frame_first [new_cell_at frame_first sg13g2_and4_1 [place_of $line_frame_first]]
connect $frame_first A [output_of $count_low] B [output_of $count_middle] C [output_of $count_high] \
  D [pin_net $line_frame_first Q]
set first_beat [new_cell_at first_beat sg13g2_and2_1 [pin_place $partition drain_out_valid]]
connect $first_beat A [output_of $frame_first] B $drain_valid

set frame [new_register u_disp_out.frame_bgr\$_DFF_PP0_ [pin_place $partition drain_out_valid] $line_frame_first]
set frame_q [new_net frame_bgr]
connect $frame Q $frame_q
set beat_order [new_cell_at beat_order sg13g2_mux2_1 [pin_place $partition drain_out_valid]]
connect $beat_order S [output_of $first_beat] A0 $frame_q A1 $bgr_q
connect $frame D [output_of $beat_order]

# Pixel multiplexers, each beside its partition pin, and a buffer for each
# group of eight that are nearest to one another. The 1.0 loads of each
# pixel output move to its multiplexer.
set muxes {}
foreach {bit partner} $swapped {
  set mux [new_cell_at "pixel_$bit" sg13g2_mux2_1 [pin_place $partition "drain_out_data\[$bit\]"]]
  connect $mux A0 $drain($bit) A1 $drain($partner)
  set pixel_net [output_of $mux]
  foreach load $drain_loads($bit) {
    move_pin [$load getInst] [[$load getMTerm] getName] $pixel_net
  }
  lappend muxes $mux
}
set group 0
foreach members [nearest_groups $muxes 8] {
  set buffer [new_cell_at "order_buffer_$group" sg13g2_buf_2 [centre $members]]
  connect $buffer A [output_of $beat_order]
  foreach mux $members {
    connect $mux S [output_of $buffer]
  }
  incr group
}

# Antenna diodes
# As everywhere at the top, a diode sits beside each gate that a partition
# output drives.
set diodes 0
foreach inst [concat $muxes [list $first_beat]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || ![driven_by_partition $net]} {
      continue
    }
    set diode [new_cell_at "antenna_[incr diodes]" $antenna_cell $::target([$inst getName])]
    connect $diode A $net
  }
}

# Clock, reset and scan of the new registers
# Each joins the nearest clock leaf, reset net and scan enable net of its
# reference flop's trees that has room under the fanout limit, and goes
# into the chain just after the nearest scan flop on its clock.
foreach register [list $bgr $frame] {
  foreach pin {CLK RESET_B SCE} {
    connect $register $pin [joined_net $register $pin 8]
  }
  set link [chain_neighbour $register 8]
  lassign $link neighbour successor
  connect $register SCD [pin_net $neighbour Q]
  move_pin $successor SCD [pin_net $register Q]
  puts "eco: [$register getName] in the chain after [$neighbour getName], before [$successor getName]"
}

# Electrical repair of the touched nets
# Every 1.0 cell and every untouched net is held, so that repair can only
# size the new cells and buffer the touched nets, such as the long ones
# from the register file to the display FIFO. Its buffers then take gaps
# as the other new cells did.
foreach inst $new_cells {
  $inst setLocation {*}$::target([$inst getName])
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
set touched [touched_nets]
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach inst $new_cells {
  unset_dont_touch [get_cells [sta_name [$inst getName]]]
}
foreach net $touched {
  unset_dont_touch [get_nets [sta_name [$net getName]]]
}
repair_design_switching $::env(SDC_FILE) $test_ports -slew_margin $slew_margin -max_wire_length $max_wire_length
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
repair_buffers $block

# Places
# Fill cells make way for the new cells in the nearest gap wide enough, and
# the rest of each gap is filled again. Every 1.0 cell keeps its place.
index_fill $block $fill_cells
foreach inst $new_cells {
  place_in_gap $inst
}
filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
check_placement -verbose
estimate_parasitics -placement
report_corner_timing edit {slow fast slow_shift fast_shift}

set touched [touched_nets]
puts "eco: [llength $new_cells] cells added, [llength $removed_fill] fill cells removed, [llength $touched] nets touched"
write_list $::env(RESULTS)/touched_nets.txt [lmap net $touched {$net getName}]
write_list $::env(RESULTS)/removed_fill.txt $removed_fill
write_list $::env(RESULTS)/new_cells.txt [lmap inst $new_cells {$inst getName}]
write_scan_record $::env(START_RECORD) $::env(RESULTS)/scan_chains.csv [list $bgr $frame]

save_stage edit

# Routes of the touched nets
# Their old wires are removed whole, so that every touched net is routed
# again from its new pins.
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_iterations $congestion_iterations
set reports $::env(RESULTS)/reports
file mkdir $reports
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $reports/eco_drc.rpt -verbose 1

set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
if {$antennas > 0} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $reports/eco_drc.rpt -verbose 1
  check_antennas -report_file $reports/eco_antenna.rpt
}

global_connect
check_placement -verbose
save_stage eco
