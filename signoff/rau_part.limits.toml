# Portrush-RAU partition (rau_part): limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.5333

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 50.0

# Outline at RTL freeze: routed standard-cell area at 56% of the core less the four window macros
[[goal]]
figure = "die_area_um2"
max = 1470000
