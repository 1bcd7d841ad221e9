# Filter lane limits
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# Lane latency, input port to output port
[[goal]]
figure = "bench_lane_latency_cycles"
max = 10

# Outline at RTL freeze: 938.88 x 1,372.14 um (1,288,275 um2), within 1%
[[goal]]
figure = "die_area_um2"
min = 1275000
max = 1301000
