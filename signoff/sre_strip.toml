include = "signoff/sre_strip.limits.toml"
design = "designs/sre_strip.json"

[files]
synth = "build/strip/synth/sre_strip.v"
def = "build/strip/final.def"
gds = "build/strip/final.gds"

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

[[mode]]
name = "shift"
sdc = ["constraints/sre_strip.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow"

# Port budgets from the bus plan: one register at each partition edge
[[timing.port]]
name = ["span_in_*", "stall_in", "ready_in", "drain_in_*", "strip_id*"]
input_ns = [0.0, 1.5]

[[timing.port]]
name = ["span_out_*", "stall_out", "ready_out", "drain_out_*"]
output_ns = [0.0, 6.35]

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
