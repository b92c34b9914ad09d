kind = "block"
kit = "ihp-sg13g2"
cells = 105000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 1.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.843

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 25.0

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.04, 0.235]

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["car*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["sf_pulse"]
modes = ["func"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_ingress_words_per_cycle"
min = 1.0

[[goal]]
figure = "bench_carrier_words_per_cycle"
min = 1.0

[[goal]]
figure = "bench_workload_drops"
max = 0

[[goal]]
figure = "die_area_um2"
max = 7572300
