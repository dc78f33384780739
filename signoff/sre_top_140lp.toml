# Release 1.4: the grade on new base layers, with clock gates for power,
# planned reset and scan enable trees and reachable spares. Function,
# ports, outline and ID are release 1.3's.
include = "signoff/sre_top_140.limits.toml"
design = "designs/sre_top_140lp.json"
name = "sre_top_140lp"
# DRC of the whole top with the kit's extra rules runs for well over an hour
patience = 3

[files]
synth = "build/top140lp/synth/sre_top.v"
def = "build/top140lp/final.def"
gds = "build/top140lp/final.gds"

[frozen]
start = "build/top140/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "Release 1.4 is a drop-in for release 1.3 in the chip, which keeps release 1.2's routed top: its ports, pin shapes, pin order and outline must be 1.2's. Everything inside the outline is laid out again on new base layers, so netlist, placement, clock tree and layers are not kept."

# The chip's supply grid and package were planned for the 125 MHz engine's
# peak, 157.7 mW on the workload, and the grade reads 174.5 mW. Power is
# judged on the workload run and at the corner of 1.3's sign-off (the
# defaults), with the partitions at their own sign-off figure.
[[goal]]
figure = "power_mw"
max = 157.0

# Power is not bought with area: at most release 1.3's cell area
[[goal]]
figure = "cell_area_um2"
max = 651132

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

# The 1.4 partition by its views of each corner, each written from
# that corner's scaled parasitics
[[macro]]
name = "sre_strip"
lef = "build/strip140lp/views/sre_strip.lef"
gds = "build/strip140lp/final.gds"
lib = { slow = "build/strip140lp/views/sre_strip_slow.lib", typical = "build/strip140lp/views/sre_strip_typ.lib", fast = "build/strip140lp/views/sre_strip_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/sre_top.sdc"]
vars = { SRE_PERIOD = "7.14" }

[[mode]]
name = "shift"
sdc = ["constraints/sre_top.sdc"]
vars = { SRE_PERIOD = "7.14" }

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
scheme = "synchroniser"
from = ["u_ring_node.u_core_sync.q"]
reason = "the ring node's copy of the core reset, a level that stays low for at least two ring cycles and then high, into the core through a two-flop synchronizer (u_regs.u_node_sync). After its own reset the core performs no access until it has seen this copy low, the request low and the copy high again"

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
reason = "core reset, asserted asynchronously and released through two-flop synchronizers in the core. In the ring domain it clears only the node's core reset synchronizer, whose output passes two more ring flops, which the core reset does not clear, before any logic, so there its fall is synchronized too"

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
