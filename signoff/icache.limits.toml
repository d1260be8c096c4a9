# Sign-off limits of the instruction cache, taken from its specification.
kind = "block"
kit = "ihp-sg13g2"
cells = 190000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["fetch*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["axi_*", "snoop_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["clk", "pclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "die_area_um2"
max = 5123503

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 6

[[goal]]
figure = "bench_max_snoop_stale_cycles"
max = 4

[[goal]]
figure = "solo_throughput_ratio"
value = "bench_solo_groups_per_kcycle / (1000 * min(1, bench_fetch_queue_depth / 6))"
min = 0.99

[[goal]]
figure = "shared_throughput_ratio"
value = "bench_shared_groups_per_kcycle / 2000"
min = 0.99
