# Delphinus-MOD top-level limits
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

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

# Register port clock
[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "shift", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# Through bus
[[timing.port]]
name = ["thru_in_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.1]

[[timing.port]]
name = ["thru_out_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 3.0]

# Samples
[[timing.port]]
name = ["dac_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 3.4]

# Trigger
[[timing.port]]
name = ["trig_in"]
modes = ["func", "mbist"]
input_ns = [0.0, 2.7]

# Register port
[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*"]
modes = ["func", "mbist"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["func", "mbist"]
output_ns = [0.0, 18.0]

# Throughput and through-bus latency
[[goal]]
figure = "bench_sample_rate_msps"
min = 532

[[goal]]
figure = "bench_symbol_rate_mbd"
min = 266

[[goal]]
figure = "bench_thru_latency_cycles"
min = 2
max = 2

# Outline at RTL freeze: 3,905.28 x 1,954.26 um (7,631,932 um2), within 1%
[[goal]]
figure = "die_area_um2"
min = 7555000
max = 7708000
