# Speed grade 140 MHz (release 1.2): the limits of the 125 MHz design with the
# functional clock at 7.14 ns.
kind = "block"
kit = "ihp-sg13g2"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# Outline of releases 1.0 and 1.1: 1,669.92 x 699.30 um, from the 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 1168000
