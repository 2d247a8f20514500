# Hurunui-IPE engine top: limits from the specification
kind = "block"
kit = "asap7"
cells = 22000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0667
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.port]]
name = ["chan*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.427]
output_ns = [0.0, 0.427]

[[timing.port]]
name = ["res_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.533]
output_ns = [0.0, 0.533]
load_ff = 10.0

[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_entry_rate"
min = 0.98

[[goal]]
figure = "bench_result_rate"
min = 0.98

[[goal]]
figure = "bench_latency_cycles"
max = 22

[[goal]]
figure = "bench_lane_rate"
min = 0.98

# Outline: the 2:1 top outline that holds the decoder and the four banks at their utilization with channels of at most 12 um (423.36 x 211.68 um), with one percent for the placement grid.
[[goal]]
figure = "die_area_um2"
max = 90500
