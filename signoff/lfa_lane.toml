# Lane partition: sign-off configuration
include = "signoff/lfa_lane.limits.toml"
design = "designs/lfa_lane.json"

# Another database is checked with -D stage=3_place, or with -D results=DIR for a copy elsewhere.
[vars]
results = "build/lfa_lane/results/asap7/lfa_lane/base"
stage = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/$stage.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/lfa_lane_func.sdc"]
vars = { HOLD_SCAN_EN = "1" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/lfa_lane_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after floorplan and the chains are stitched after global placement"

# port budgets
# Matcher ports see the specification's 432 ps plus about 70 ps for the top's port buffer and wire. Every
# other port faces a partition edge, whose first-cut split leaves 60% of the period outside.
[[timing.port]]
name = "raw_*"
modes = ["func"]
input_ns = [0.0, 0.502]
output_ns = [0.0, 0.502]

[[timing.port]]
name = "seq_*"
modes = ["func"]
input_ns = [0.0, 0.502]
output_ns = [0.0, 0.502]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5758]
output_ns = [0.0, 0.5758]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# coverage
[[coverage.exclude]]
module = "lfa_encoder"
text = ["plan_tail <= current_main_done ? current_tail_bytes : 5'd0;"]
reason = "a head chunk is sent only for 3840 literals or more, so the main chunk after it never finishes the sequence"
