# Speed grade 140 MHz (release 1.2): release 1.1's partition laid out
# again at 7.14 ns
include = "signoff/sre_strip_140.limits.toml"
design = "designs/sre_strip_140.json"
name = "sre_strip_140"

[files]
synth = "build/strip140/synth/sre_strip.v"
def = "build/strip140/final.def"
gds = "build/strip140/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The top's memories, for the testbench that tests the partition in place
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/sre_strip.sdc"]
vars = { SRE_PERIOD = "7.14" }

[[mode]]
name = "shift"
sdc = ["constraints/sre_strip.sdc"]
vars = { SRE_PERIOD = "7.14" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# Port budgets from the bus plan: one register at each partition edge
[[timing.port]]
name = ["span_in_*", "stall_in", "ready_in", "drain_in_*", "strip_id*"]
input_ns = [0.0, 1.5]

# At 7.14 ns the receiving copy keeps 7.14 - 0.25 - 1.4 = 5.49 ns.
[[timing.port]]
name = ["span_out_*", "stall_out", "ready_out", "drain_out_*"]
output_ns = [0.0, 5.49]

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 15.0]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 15.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the partition's core reset, asserted asynchronously and released through its own two-flop synchronizer"
