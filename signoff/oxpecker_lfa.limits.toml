# Top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9596
uncertainty_ns = [0.008, 0.029]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.029]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.029]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "m*"
modes = ["func"]
input_ns = [0.0, 0.432]
output_ns = [0.0, 0.432]

[[timing.port]]
name = "eg_*"
modes = ["func"]
input_ns = [0.0, 0.624]
output_ns = [0.0, 0.624]
load_ff = 10.0

[[timing.port]]
name = "apb_*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_raw_bytes_per_cycle"
min = 24.0

# outline at RTL freeze, from the starting utilization, with one rounding step
[[goal]]
figure = "die_area_um2"
max = 196300

[[goal]]
figure = "top_aspect"
value = "die_width_um / die_height_um"
min = 0.7692
max = 1.3
