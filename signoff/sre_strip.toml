include = "signoff/sre_strip.limits.toml"
design = "designs/sre_strip.json"

[files]
synth = "build/strip/synth/sre_strip.v"
def = "build/strip/final.def"
gds = "build/strip/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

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
