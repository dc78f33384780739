# Release 1.1: the 1.0 top with the blue-first pixel order added by a
# functional ECO on its routed database
include = "signoff/sre_top.limits.toml"
design = "designs/sre_top_bgr.json"
name = "sre_top_bgr"
# DRC of the whole top with the kit's extra rules runs for well over an hour
patience = 3

# The layout is proved against the synthesis of the patched RTL.
[files]
synth = "build/bgr/synth/sre_top.v"
def = "build/bgr/final.def"
gds = "build/bgr/final.gds"

[frozen]
start = "build/top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.ctrl_bgr*", "u_disp_out.frame_bgr*"]
reason = "The ECO adds logic, so the netlist and its logic differ from 1.0 by design, and new cells and wires go on the base layers. The clock tree keeps its cells and places and gains the two new registers as sinks, which are listed here."

# The change's size: 53 logic cells as designed (32 pixel multiplexers,
# 4 buffers for their select, 15 gates and 2 registers), and the repeaters
# that repair puts on its long nets (26 on 14 nets in the first run), with
# a tenth to spare. It touches 143 nets, and the router may move a
# neighbour where a new wire crosses, so at most twice that many are
# rerouted. Antenna diodes and fill are not counted as cells.
[[goal]]
figure = "cells_added"
max = 90

[[goal]]
figure = "nets_rerouted"
max = 290

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "sre_strip"
lef = "build/strip/views/sre_strip.lef"
gds = "build/strip/final.gds"
lib = { slow = "build/strip/views/sre_strip_slow.lib", typical = "build/strip/views/sre_strip_typ.lib", fast = "build/strip/views/sre_strip_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/sre_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sre_top.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# The locked budgets hold in shift mode too
[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["disp_*"]
modes = ["shift"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["ring_in_*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["ring_out_*"]
modes = ["shift"]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 10.0]
load_ff = 10

[[timing.port]]
name = ["clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "test_mode"]
driver = "sg13g2_buf_4"

# Register ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.access_req", "u_regs.access_ack"]
reason = "the four-phase request and acknowledge levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_wdata", "u_ring_node.held_addr", "u_ring_node.held_write"]
reason = "the access bundle is held stable from before the request rises until the acknowledge is seen, and the core samples it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_rdata", "u_regs.access_error"]
reason = "read data and status are held from before the acknowledge rises until the request falls, and the ring node captures them only on the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through two-flop synchronizers in the core and, for the ring node, in the ring domain. In this release the ring node's synchronizer output also falls asynchronously into the logic in front of its ring flops (integration notes, Clocks, resets and modes)"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "ring reset, asserted asynchronously and released through the ring node's own two-flop synchronizer"

[[allow]]
what = "unread_input"
names = ["axi_rid[1]", "axi_rlast", "axi_rresp[0]"]
reason = "the engine issues only IDs 0 and 1, counts each burst's beats itself, and takes RRESP 1 as OKAY, as the specification's AXI use says"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "axi_arsize[0]", "axi_arsize[1]", "axi_arsize[2]", "axi_arburst[0]", "axi_arburst[1]"]
reason = "every read is an INCR burst of at most 16 beats of 8 bytes at an 8-byte address, as the specification's AXI use says, so these AXI4 fields never change"
