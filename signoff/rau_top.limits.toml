# Portrush-RAU top level (rau_top): limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.5333

[[timing.clock]]
name = "hclk"
modes = ["func", "bist"]
period_ns = 10.0

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 10.0

[[timing.clock]]
name = "scan_clk*"
modes = ["shift", "capture"]
period_ns = 50.0

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "rx*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "eg_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

[[goal]]
figure = "bench_dead_cycles_max"
max = 4

[[goal]]
figure = "bench_completion_latency_max"
max = 8

# Outline at RTL freeze: the partition column at the partitions' 56% outline, with the top's strips
[[goal]]
figure = "die_area_um2"
max = 8000000
