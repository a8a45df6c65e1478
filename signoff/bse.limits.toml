kind = "block"
kit = "ihp-sg13g2"
cells = 216000

[timing]
max_slew_ns = 0.8

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 15.625
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

[[timing.port]]
name = "lane_*"
modes = ["func"]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "reply_*"
modes = ["func"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]
driver = "sg13g2_buf_4"
load_ff = 10

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "lane_throughput_ratio"
value = "bench_lane_bits_per_cycle / bench_lane_bits_peak"
min = 0.95

[[goal]]
figure = "bench_max_reply_to_lane_cycles"
max = 9

[[goal]]
figure = "die_area_um2"
max = 4511000
