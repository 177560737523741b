# Top level: sign-off configuration
include = "signoff/oxpecker_lfa.limits.toml"
design = "designs/oxpecker_lfa.json"
patience = 3

# Another database is checked with -D stage=3_place, or with -D results=DIR for a copy elsewhere.
[vars]
results = "build/oxpecker_lfa/results/asap7/oxpecker_lfa/base"
stage = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/$stage.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/oxpecker_lfa_func.sdc"]
vars = { HOLD_SCAN_EN = "1" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/oxpecker_lfa_shift.sdc"]

# macros
# Each partition is judged first by make signoff, in its own folder under build/signoff_runs.
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "lfa_lane"
lef = "build/lfa_lane/results/asap7/lfa_lane/base/lfa_lane.lef"
gds = "build/lfa_lane/results/asap7/lfa_lane/base/6_final.gds"
lib = { slow = "build/lfa_lane/results/asap7/lfa_lane/base/lfa_lane_slow.lib", typical = "build/lfa_lane/results/asap7/lfa_lane/base/lfa_lane_typical.lib", fast = "build/lfa_lane/results/asap7/lfa_lane/base/lfa_lane_fast.lib" }
report = "build/signoff_runs/lfa_lane/report.json"

[[macro]]
name = "lfa_packer"
lef = "build/lfa_packer/results/asap7/lfa_packer/base/lfa_packer.lef"
gds = "build/lfa_packer/results/asap7/lfa_packer/base/6_final.gds"
lib = { slow = "build/lfa_packer/results/asap7/lfa_packer/base/lfa_packer_slow.lib", typical = "build/lfa_packer/results/asap7/lfa_packer/base/lfa_packer_typical.lib", fast = "build/lfa_packer/results/asap7/lfa_packer/base/lfa_packer_fast.lib" }
report = "build/signoff_runs/lfa_packer/report.json"

# supply bumps
# Each rail has a bump every 50 um in both directions, on its own M9 straps (VDD at
# x 7.54 + 50i, VSS at x 30.54 + 50i), the two rails staggered by 25 um in y.
[power]
sources.VDD = [
  ["M9", 7.54, 25.0], ["M9", 57.54, 25.0], ["M9", 107.54, 25.0], ["M9", 157.54, 25.0], ["M9", 207.54, 25.0], ["M9", 257.54, 25.0], ["M9", 307.54, 25.0], ["M9", 357.54, 25.0], ["M9", 407.54, 25.0],
  ["M9", 7.54, 75.0], ["M9", 57.54, 75.0], ["M9", 107.54, 75.0], ["M9", 157.54, 75.0], ["M9", 207.54, 75.0], ["M9", 257.54, 75.0], ["M9", 307.54, 75.0], ["M9", 357.54, 75.0], ["M9", 407.54, 75.0],
  ["M9", 7.54, 125.0], ["M9", 57.54, 125.0], ["M9", 107.54, 125.0], ["M9", 157.54, 125.0], ["M9", 207.54, 125.0], ["M9", 257.54, 125.0], ["M9", 307.54, 125.0], ["M9", 357.54, 125.0], ["M9", 407.54, 125.0],
  ["M9", 7.54, 175.0], ["M9", 57.54, 175.0], ["M9", 107.54, 175.0], ["M9", 157.54, 175.0], ["M9", 207.54, 175.0], ["M9", 257.54, 175.0], ["M9", 307.54, 175.0], ["M9", 357.54, 175.0], ["M9", 407.54, 175.0],
  ["M9", 7.54, 225.0], ["M9", 57.54, 225.0], ["M9", 107.54, 225.0], ["M9", 157.54, 225.0], ["M9", 207.54, 225.0], ["M9", 257.54, 225.0], ["M9", 307.54, 225.0], ["M9", 357.54, 225.0], ["M9", 407.54, 225.0],
  ["M9", 7.54, 275.0], ["M9", 57.54, 275.0], ["M9", 107.54, 275.0], ["M9", 157.54, 275.0], ["M9", 207.54, 275.0], ["M9", 257.54, 275.0], ["M9", 307.54, 275.0], ["M9", 357.54, 275.0], ["M9", 407.54, 275.0],
  ["M9", 7.54, 325.0], ["M9", 57.54, 325.0], ["M9", 107.54, 325.0], ["M9", 157.54, 325.0], ["M9", 207.54, 325.0], ["M9", 257.54, 325.0], ["M9", 307.54, 325.0], ["M9", 357.54, 325.0], ["M9", 407.54, 325.0],
  ["M9", 7.54, 375.0], ["M9", 57.54, 375.0], ["M9", 107.54, 375.0], ["M9", 157.54, 375.0], ["M9", 207.54, 375.0], ["M9", 257.54, 375.0], ["M9", 307.54, 375.0], ["M9", 357.54, 375.0], ["M9", 407.54, 375.0],
  ["M9", 7.54, 425.0], ["M9", 57.54, 425.0], ["M9", 107.54, 425.0], ["M9", 157.54, 425.0], ["M9", 207.54, 425.0], ["M9", 257.54, 425.0], ["M9", 307.54, 425.0], ["M9", 357.54, 425.0], ["M9", 407.54, 425.0],
]
sources.VSS = [
  ["M9", 30.54, 50.0], ["M9", 80.54, 50.0], ["M9", 130.54, 50.0], ["M9", 180.54, 50.0], ["M9", 230.54, 50.0], ["M9", 280.54, 50.0], ["M9", 330.54, 50.0], ["M9", 380.54, 50.0], ["M9", 430.54, 50.0],
  ["M9", 30.54, 100.0], ["M9", 80.54, 100.0], ["M9", 130.54, 100.0], ["M9", 180.54, 100.0], ["M9", 230.54, 100.0], ["M9", 280.54, 100.0], ["M9", 330.54, 100.0], ["M9", 380.54, 100.0], ["M9", 430.54, 100.0],
  ["M9", 30.54, 150.0], ["M9", 80.54, 150.0], ["M9", 130.54, 150.0], ["M9", 180.54, 150.0], ["M9", 230.54, 150.0], ["M9", 280.54, 150.0], ["M9", 330.54, 150.0], ["M9", 380.54, 150.0], ["M9", 430.54, 150.0],
  ["M9", 30.54, 200.0], ["M9", 80.54, 200.0], ["M9", 130.54, 200.0], ["M9", 180.54, 200.0], ["M9", 230.54, 200.0], ["M9", 280.54, 200.0], ["M9", 330.54, 200.0], ["M9", 380.54, 200.0], ["M9", 430.54, 200.0],
  ["M9", 30.54, 250.0], ["M9", 80.54, 250.0], ["M9", 130.54, 250.0], ["M9", 180.54, 250.0], ["M9", 230.54, 250.0], ["M9", 280.54, 250.0], ["M9", 330.54, 250.0], ["M9", 380.54, 250.0], ["M9", 430.54, 250.0],
  ["M9", 30.54, 300.0], ["M9", 80.54, 300.0], ["M9", 130.54, 300.0], ["M9", 180.54, 300.0], ["M9", 230.54, 300.0], ["M9", 280.54, 300.0], ["M9", 330.54, 300.0], ["M9", 380.54, 300.0], ["M9", 430.54, 300.0],
  ["M9", 30.54, 350.0], ["M9", 80.54, 350.0], ["M9", 130.54, 350.0], ["M9", 180.54, 350.0], ["M9", 230.54, 350.0], ["M9", 280.54, 350.0], ["M9", 330.54, 350.0], ["M9", 380.54, 350.0], ["M9", 430.54, 350.0],
  ["M9", 30.54, 400.0], ["M9", 80.54, 400.0], ["M9", 130.54, 400.0], ["M9", 180.54, 400.0], ["M9", 230.54, 400.0], ["M9", 280.54, 400.0], ["M9", 330.54, 400.0], ["M9", 380.54, 400.0], ["M9", 430.54, 400.0],
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after floorplan and the chains are stitched after global placement"

# Scan chain ports carry data in shift mode only. In functional mode they keep a bound with nearly the
# whole cycle inside the chip.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.096]
output_ns = [0.0, 0.096]

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "each reset pin reaches only its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.request", "u_cfg_cdc.acknowledge", "u_cfg_cdc.need", "u_status_cdc.request", "u_status_cdc.acknowledge"]
gated_by = ["core_reset_n", "apb_reset_n"]
reason = "four-phase handshakes of the configuration copy and the status snapshot, each through an lfa_sync, whose stages take the synchronous reset of their own domain"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.hold_config"]
reason = "the held configuration is loaded only when the synchronized request is high, and stays still until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["snapshot_errors", "snapshot_frames"]
reason = "the APB side reads the snapshot only in the cycle its synchronized acknowledge rises, and the core leaves it alone until the next request"

# coverage
[[coverage.exclude]]
module = "lfa_encoder"
text = ["plan_tail <= current_main_done ? current_tail_bytes : 5'd0;"]
reason = "a head chunk is sent only for 3840 literals or more, so the main chunk after it never finishes the sequence"
