# Lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_64x256 = 3.0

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

# outline at RTL freeze, from the starting utilization, with one rounding step
[[goal]]
figure = "die_area_um2"
max = 37900

[[goal]]
figure = "lane_aspect"
value = "die_width_um / die_height_um"
min = 0.5
max = 2.0
