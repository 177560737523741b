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
# Each rail has a 16 um square bump pad every 50 um in both directions, VDD centred at
# (20 + 50i, 45 + 50j) um and VSS at (45 + 50i, 20 + 50j) um. A pad is given as three
# feed points on each M9 strap of its own rail whose centre line passes under it, one on
# the pad's centre line and one 0.8 um inside each of its north and south edges. One line
# holds one pad, in rows from the south.
[power]
sources.VDD = [
  ["M9", 15.540, 37.8], ["M9", 15.540, 45.0], ["M9", 15.540, 52.2], ["M9", 20.740, 37.8], ["M9", 20.740, 45.0], ["M9", 20.740, 52.2], ["M9", 25.940, 37.8], ["M9", 25.940, 45.0], ["M9", 25.940, 52.2],
  ["M9", 62.340, 37.8], ["M9", 62.340, 45.0], ["M9", 62.340, 52.2], ["M9", 67.540, 37.8], ["M9", 67.540, 45.0], ["M9", 67.540, 52.2], ["M9", 72.740, 37.8], ["M9", 72.740, 45.0], ["M9", 72.740, 52.2], ["M9", 77.940, 37.8], ["M9", 77.940, 45.0], ["M9", 77.940, 52.2],
  ["M9", 114.340, 37.8], ["M9", 114.340, 45.0], ["M9", 114.340, 52.2], ["M9", 119.540, 37.8], ["M9", 119.540, 45.0], ["M9", 119.540, 52.2], ["M9", 124.740, 37.8], ["M9", 124.740, 45.0], ["M9", 124.740, 52.2],
  ["M9", 166.340, 37.8], ["M9", 166.340, 45.0], ["M9", 166.340, 52.2], ["M9", 171.540, 37.8], ["M9", 171.540, 45.0], ["M9", 171.540, 52.2], ["M9", 176.740, 37.8], ["M9", 176.740, 45.0], ["M9", 176.740, 52.2],
  ["M9", 213.140, 37.8], ["M9", 213.140, 45.0], ["M9", 213.140, 52.2], ["M9", 218.340, 37.8], ["M9", 218.340, 45.0], ["M9", 218.340, 52.2], ["M9", 223.540, 37.8], ["M9", 223.540, 45.0], ["M9", 223.540, 52.2],
  ["M9", 265.140, 37.8], ["M9", 265.140, 45.0], ["M9", 265.140, 52.2], ["M9", 270.340, 37.8], ["M9", 270.340, 45.0], ["M9", 270.340, 52.2], ["M9", 275.540, 37.8], ["M9", 275.540, 45.0], ["M9", 275.540, 52.2],
  ["M9", 317.140, 37.8], ["M9", 317.140, 45.0], ["M9", 317.140, 52.2], ["M9", 322.340, 37.8], ["M9", 322.340, 45.0], ["M9", 322.340, 52.2], ["M9", 327.540, 37.8], ["M9", 327.540, 45.0], ["M9", 327.540, 52.2],
  ["M9", 363.940, 37.8], ["M9", 363.940, 45.0], ["M9", 363.940, 52.2], ["M9", 369.140, 37.8], ["M9", 369.140, 45.0], ["M9", 369.140, 52.2], ["M9", 374.340, 37.8], ["M9", 374.340, 45.0], ["M9", 374.340, 52.2],
  ["M9", 415.940, 37.8], ["M9", 415.940, 45.0], ["M9", 415.940, 52.2], ["M9", 421.140, 37.8], ["M9", 421.140, 45.0], ["M9", 421.140, 52.2], ["M9", 426.340, 37.8], ["M9", 426.340, 45.0], ["M9", 426.340, 52.2],
  ["M9", 15.540, 87.8], ["M9", 15.540, 95.0], ["M9", 15.540, 102.2], ["M9", 20.740, 87.8], ["M9", 20.740, 95.0], ["M9", 20.740, 102.2], ["M9", 25.940, 87.8], ["M9", 25.940, 95.0], ["M9", 25.940, 102.2],
  ["M9", 62.340, 87.8], ["M9", 62.340, 95.0], ["M9", 62.340, 102.2], ["M9", 67.540, 87.8], ["M9", 67.540, 95.0], ["M9", 67.540, 102.2], ["M9", 72.740, 87.8], ["M9", 72.740, 95.0], ["M9", 72.740, 102.2], ["M9", 77.940, 87.8], ["M9", 77.940, 95.0], ["M9", 77.940, 102.2],
  ["M9", 114.340, 87.8], ["M9", 114.340, 95.0], ["M9", 114.340, 102.2], ["M9", 119.540, 87.8], ["M9", 119.540, 95.0], ["M9", 119.540, 102.2], ["M9", 124.740, 87.8], ["M9", 124.740, 95.0], ["M9", 124.740, 102.2],
  ["M9", 166.340, 87.8], ["M9", 166.340, 95.0], ["M9", 166.340, 102.2], ["M9", 171.540, 87.8], ["M9", 171.540, 95.0], ["M9", 171.540, 102.2], ["M9", 176.740, 87.8], ["M9", 176.740, 95.0], ["M9", 176.740, 102.2],
  ["M9", 213.140, 87.8], ["M9", 213.140, 95.0], ["M9", 213.140, 102.2], ["M9", 218.340, 87.8], ["M9", 218.340, 95.0], ["M9", 218.340, 102.2], ["M9", 223.540, 87.8], ["M9", 223.540, 95.0], ["M9", 223.540, 102.2],
  ["M9", 265.140, 87.8], ["M9", 265.140, 95.0], ["M9", 265.140, 102.2], ["M9", 270.340, 87.8], ["M9", 270.340, 95.0], ["M9", 270.340, 102.2], ["M9", 275.540, 87.8], ["M9", 275.540, 95.0], ["M9", 275.540, 102.2],
  ["M9", 317.140, 87.8], ["M9", 317.140, 95.0], ["M9", 317.140, 102.2], ["M9", 322.340, 87.8], ["M9", 322.340, 95.0], ["M9", 322.340, 102.2], ["M9", 327.540, 87.8], ["M9", 327.540, 95.0], ["M9", 327.540, 102.2],
  ["M9", 363.940, 87.8], ["M9", 363.940, 95.0], ["M9", 363.940, 102.2], ["M9", 369.140, 87.8], ["M9", 369.140, 95.0], ["M9", 369.140, 102.2], ["M9", 374.340, 87.8], ["M9", 374.340, 95.0], ["M9", 374.340, 102.2],
  ["M9", 415.940, 87.8], ["M9", 415.940, 95.0], ["M9", 415.940, 102.2], ["M9", 421.140, 87.8], ["M9", 421.140, 95.0], ["M9", 421.140, 102.2], ["M9", 426.340, 87.8], ["M9", 426.340, 95.0], ["M9", 426.340, 102.2],
  ["M9", 15.540, 137.8], ["M9", 15.540, 145.0], ["M9", 15.540, 152.2], ["M9", 20.740, 137.8], ["M9", 20.740, 145.0], ["M9", 20.740, 152.2], ["M9", 25.940, 137.8], ["M9", 25.940, 145.0], ["M9", 25.940, 152.2],
  ["M9", 62.340, 137.8], ["M9", 62.340, 145.0], ["M9", 62.340, 152.2], ["M9", 67.540, 137.8], ["M9", 67.540, 145.0], ["M9", 67.540, 152.2], ["M9", 72.740, 137.8], ["M9", 72.740, 145.0], ["M9", 72.740, 152.2], ["M9", 77.940, 137.8], ["M9", 77.940, 145.0], ["M9", 77.940, 152.2],
  ["M9", 114.340, 137.8], ["M9", 114.340, 145.0], ["M9", 114.340, 152.2], ["M9", 119.540, 137.8], ["M9", 119.540, 145.0], ["M9", 119.540, 152.2], ["M9", 124.740, 137.8], ["M9", 124.740, 145.0], ["M9", 124.740, 152.2],
  ["M9", 166.340, 137.8], ["M9", 166.340, 145.0], ["M9", 166.340, 152.2], ["M9", 171.540, 137.8], ["M9", 171.540, 145.0], ["M9", 171.540, 152.2], ["M9", 176.740, 137.8], ["M9", 176.740, 145.0], ["M9", 176.740, 152.2],
  ["M9", 213.140, 137.8], ["M9", 213.140, 145.0], ["M9", 213.140, 152.2], ["M9", 218.340, 137.8], ["M9", 218.340, 145.0], ["M9", 218.340, 152.2], ["M9", 223.540, 137.8], ["M9", 223.540, 145.0], ["M9", 223.540, 152.2],
  ["M9", 265.140, 137.8], ["M9", 265.140, 145.0], ["M9", 265.140, 152.2], ["M9", 270.340, 137.8], ["M9", 270.340, 145.0], ["M9", 270.340, 152.2], ["M9", 275.540, 137.8], ["M9", 275.540, 145.0], ["M9", 275.540, 152.2],
  ["M9", 317.140, 137.8], ["M9", 317.140, 145.0], ["M9", 317.140, 152.2], ["M9", 322.340, 137.8], ["M9", 322.340, 145.0], ["M9", 322.340, 152.2], ["M9", 327.540, 137.8], ["M9", 327.540, 145.0], ["M9", 327.540, 152.2],
  ["M9", 363.940, 137.8], ["M9", 363.940, 145.0], ["M9", 363.940, 152.2], ["M9", 369.140, 137.8], ["M9", 369.140, 145.0], ["M9", 369.140, 152.2], ["M9", 374.340, 137.8], ["M9", 374.340, 145.0], ["M9", 374.340, 152.2],
  ["M9", 415.940, 137.8], ["M9", 415.940, 145.0], ["M9", 415.940, 152.2], ["M9", 421.140, 137.8], ["M9", 421.140, 145.0], ["M9", 421.140, 152.2], ["M9", 426.340, 137.8], ["M9", 426.340, 145.0], ["M9", 426.340, 152.2],
  ["M9", 15.540, 187.8], ["M9", 15.540, 195.0], ["M9", 15.540, 202.2], ["M9", 20.740, 187.8], ["M9", 20.740, 195.0], ["M9", 20.740, 202.2], ["M9", 25.940, 187.8], ["M9", 25.940, 195.0], ["M9", 25.940, 202.2],
  ["M9", 62.340, 187.8], ["M9", 62.340, 195.0], ["M9", 62.340, 202.2], ["M9", 67.540, 187.8], ["M9", 67.540, 195.0], ["M9", 67.540, 202.2], ["M9", 72.740, 187.8], ["M9", 72.740, 195.0], ["M9", 72.740, 202.2], ["M9", 77.940, 187.8], ["M9", 77.940, 195.0], ["M9", 77.940, 202.2],
  ["M9", 114.340, 187.8], ["M9", 114.340, 195.0], ["M9", 114.340, 202.2], ["M9", 119.540, 187.8], ["M9", 119.540, 195.0], ["M9", 119.540, 202.2], ["M9", 124.740, 187.8], ["M9", 124.740, 195.0], ["M9", 124.740, 202.2],
  ["M9", 166.340, 187.8], ["M9", 166.340, 195.0], ["M9", 166.340, 202.2], ["M9", 171.540, 187.8], ["M9", 171.540, 195.0], ["M9", 171.540, 202.2], ["M9", 176.740, 187.8], ["M9", 176.740, 195.0], ["M9", 176.740, 202.2],
  ["M9", 213.140, 187.8], ["M9", 213.140, 195.0], ["M9", 213.140, 202.2], ["M9", 218.340, 187.8], ["M9", 218.340, 195.0], ["M9", 218.340, 202.2], ["M9", 223.540, 187.8], ["M9", 223.540, 195.0], ["M9", 223.540, 202.2],
  ["M9", 265.140, 187.8], ["M9", 265.140, 195.0], ["M9", 265.140, 202.2], ["M9", 270.340, 187.8], ["M9", 270.340, 195.0], ["M9", 270.340, 202.2], ["M9", 275.540, 187.8], ["M9", 275.540, 195.0], ["M9", 275.540, 202.2],
  ["M9", 317.140, 187.8], ["M9", 317.140, 195.0], ["M9", 317.140, 202.2], ["M9", 322.340, 187.8], ["M9", 322.340, 195.0], ["M9", 322.340, 202.2], ["M9", 327.540, 187.8], ["M9", 327.540, 195.0], ["M9", 327.540, 202.2],
  ["M9", 363.940, 187.8], ["M9", 363.940, 195.0], ["M9", 363.940, 202.2], ["M9", 369.140, 187.8], ["M9", 369.140, 195.0], ["M9", 369.140, 202.2], ["M9", 374.340, 187.8], ["M9", 374.340, 195.0], ["M9", 374.340, 202.2],
  ["M9", 415.940, 187.8], ["M9", 415.940, 195.0], ["M9", 415.940, 202.2], ["M9", 421.140, 187.8], ["M9", 421.140, 195.0], ["M9", 421.140, 202.2], ["M9", 426.340, 187.8], ["M9", 426.340, 195.0], ["M9", 426.340, 202.2],
  ["M9", 15.540, 237.8], ["M9", 15.540, 245.0], ["M9", 15.540, 252.2], ["M9", 20.740, 237.8], ["M9", 20.740, 245.0], ["M9", 20.740, 252.2], ["M9", 25.940, 237.8], ["M9", 25.940, 245.0], ["M9", 25.940, 252.2],
  ["M9", 62.340, 237.8], ["M9", 62.340, 245.0], ["M9", 62.340, 252.2], ["M9", 67.540, 237.8], ["M9", 67.540, 245.0], ["M9", 67.540, 252.2], ["M9", 72.740, 237.8], ["M9", 72.740, 245.0], ["M9", 72.740, 252.2], ["M9", 77.940, 237.8], ["M9", 77.940, 245.0], ["M9", 77.940, 252.2],
  ["M9", 114.340, 237.8], ["M9", 114.340, 245.0], ["M9", 114.340, 252.2], ["M9", 119.540, 237.8], ["M9", 119.540, 245.0], ["M9", 119.540, 252.2], ["M9", 124.740, 237.8], ["M9", 124.740, 245.0], ["M9", 124.740, 252.2],
  ["M9", 166.340, 237.8], ["M9", 166.340, 245.0], ["M9", 166.340, 252.2], ["M9", 171.540, 237.8], ["M9", 171.540, 245.0], ["M9", 171.540, 252.2], ["M9", 176.740, 237.8], ["M9", 176.740, 245.0], ["M9", 176.740, 252.2],
  ["M9", 213.140, 237.8], ["M9", 213.140, 245.0], ["M9", 213.140, 252.2], ["M9", 218.340, 237.8], ["M9", 218.340, 245.0], ["M9", 218.340, 252.2], ["M9", 223.540, 237.8], ["M9", 223.540, 245.0], ["M9", 223.540, 252.2],
  ["M9", 265.140, 237.8], ["M9", 265.140, 245.0], ["M9", 265.140, 252.2], ["M9", 270.340, 237.8], ["M9", 270.340, 245.0], ["M9", 270.340, 252.2], ["M9", 275.540, 237.8], ["M9", 275.540, 245.0], ["M9", 275.540, 252.2],
  ["M9", 317.140, 237.8], ["M9", 317.140, 245.0], ["M9", 317.140, 252.2], ["M9", 322.340, 237.8], ["M9", 322.340, 245.0], ["M9", 322.340, 252.2], ["M9", 327.540, 237.8], ["M9", 327.540, 245.0], ["M9", 327.540, 252.2],
  ["M9", 363.940, 237.8], ["M9", 363.940, 245.0], ["M9", 363.940, 252.2], ["M9", 369.140, 237.8], ["M9", 369.140, 245.0], ["M9", 369.140, 252.2], ["M9", 374.340, 237.8], ["M9", 374.340, 245.0], ["M9", 374.340, 252.2],
  ["M9", 415.940, 237.8], ["M9", 415.940, 245.0], ["M9", 415.940, 252.2], ["M9", 421.140, 237.8], ["M9", 421.140, 245.0], ["M9", 421.140, 252.2], ["M9", 426.340, 237.8], ["M9", 426.340, 245.0], ["M9", 426.340, 252.2],
  ["M9", 15.540, 287.8], ["M9", 15.540, 295.0], ["M9", 15.540, 302.2], ["M9", 20.740, 287.8], ["M9", 20.740, 295.0], ["M9", 20.740, 302.2], ["M9", 25.940, 287.8], ["M9", 25.940, 295.0], ["M9", 25.940, 302.2],
  ["M9", 62.340, 287.8], ["M9", 62.340, 295.0], ["M9", 62.340, 302.2], ["M9", 67.540, 287.8], ["M9", 67.540, 295.0], ["M9", 67.540, 302.2], ["M9", 72.740, 287.8], ["M9", 72.740, 295.0], ["M9", 72.740, 302.2], ["M9", 77.940, 287.8], ["M9", 77.940, 295.0], ["M9", 77.940, 302.2],
  ["M9", 114.340, 287.8], ["M9", 114.340, 295.0], ["M9", 114.340, 302.2], ["M9", 119.540, 287.8], ["M9", 119.540, 295.0], ["M9", 119.540, 302.2], ["M9", 124.740, 287.8], ["M9", 124.740, 295.0], ["M9", 124.740, 302.2],
  ["M9", 166.340, 287.8], ["M9", 166.340, 295.0], ["M9", 166.340, 302.2], ["M9", 171.540, 287.8], ["M9", 171.540, 295.0], ["M9", 171.540, 302.2], ["M9", 176.740, 287.8], ["M9", 176.740, 295.0], ["M9", 176.740, 302.2],
  ["M9", 213.140, 287.8], ["M9", 213.140, 295.0], ["M9", 213.140, 302.2], ["M9", 218.340, 287.8], ["M9", 218.340, 295.0], ["M9", 218.340, 302.2], ["M9", 223.540, 287.8], ["M9", 223.540, 295.0], ["M9", 223.540, 302.2],
  ["M9", 265.140, 287.8], ["M9", 265.140, 295.0], ["M9", 265.140, 302.2], ["M9", 270.340, 287.8], ["M9", 270.340, 295.0], ["M9", 270.340, 302.2], ["M9", 275.540, 287.8], ["M9", 275.540, 295.0], ["M9", 275.540, 302.2],
  ["M9", 317.140, 287.8], ["M9", 317.140, 295.0], ["M9", 317.140, 302.2], ["M9", 322.340, 287.8], ["M9", 322.340, 295.0], ["M9", 322.340, 302.2], ["M9", 327.540, 287.8], ["M9", 327.540, 295.0], ["M9", 327.540, 302.2],
  ["M9", 363.940, 287.8], ["M9", 363.940, 295.0], ["M9", 363.940, 302.2], ["M9", 369.140, 287.8], ["M9", 369.140, 295.0], ["M9", 369.140, 302.2], ["M9", 374.340, 287.8], ["M9", 374.340, 295.0], ["M9", 374.340, 302.2],
  ["M9", 415.940, 287.8], ["M9", 415.940, 295.0], ["M9", 415.940, 302.2], ["M9", 421.140, 287.8], ["M9", 421.140, 295.0], ["M9", 421.140, 302.2], ["M9", 426.340, 287.8], ["M9", 426.340, 295.0], ["M9", 426.340, 302.2],
  ["M9", 15.540, 337.8], ["M9", 15.540, 345.0], ["M9", 15.540, 352.2], ["M9", 20.740, 337.8], ["M9", 20.740, 345.0], ["M9", 20.740, 352.2], ["M9", 25.940, 337.8], ["M9", 25.940, 345.0], ["M9", 25.940, 352.2],
  ["M9", 62.340, 337.8], ["M9", 62.340, 345.0], ["M9", 62.340, 352.2], ["M9", 67.540, 337.8], ["M9", 67.540, 345.0], ["M9", 67.540, 352.2], ["M9", 72.740, 337.8], ["M9", 72.740, 345.0], ["M9", 72.740, 352.2], ["M9", 77.940, 337.8], ["M9", 77.940, 345.0], ["M9", 77.940, 352.2],
  ["M9", 114.340, 337.8], ["M9", 114.340, 345.0], ["M9", 114.340, 352.2], ["M9", 119.540, 337.8], ["M9", 119.540, 345.0], ["M9", 119.540, 352.2], ["M9", 124.740, 337.8], ["M9", 124.740, 345.0], ["M9", 124.740, 352.2],
  ["M9", 166.340, 337.8], ["M9", 166.340, 345.0], ["M9", 166.340, 352.2], ["M9", 171.540, 337.8], ["M9", 171.540, 345.0], ["M9", 171.540, 352.2], ["M9", 176.740, 337.8], ["M9", 176.740, 345.0], ["M9", 176.740, 352.2],
  ["M9", 213.140, 337.8], ["M9", 213.140, 345.0], ["M9", 213.140, 352.2], ["M9", 218.340, 337.8], ["M9", 218.340, 345.0], ["M9", 218.340, 352.2], ["M9", 223.540, 337.8], ["M9", 223.540, 345.0], ["M9", 223.540, 352.2],
  ["M9", 265.140, 337.8], ["M9", 265.140, 345.0], ["M9", 265.140, 352.2], ["M9", 270.340, 337.8], ["M9", 270.340, 345.0], ["M9", 270.340, 352.2], ["M9", 275.540, 337.8], ["M9", 275.540, 345.0], ["M9", 275.540, 352.2],
  ["M9", 317.140, 337.8], ["M9", 317.140, 345.0], ["M9", 317.140, 352.2], ["M9", 322.340, 337.8], ["M9", 322.340, 345.0], ["M9", 322.340, 352.2], ["M9", 327.540, 337.8], ["M9", 327.540, 345.0], ["M9", 327.540, 352.2],
  ["M9", 363.940, 337.8], ["M9", 363.940, 345.0], ["M9", 363.940, 352.2], ["M9", 369.140, 337.8], ["M9", 369.140, 345.0], ["M9", 369.140, 352.2], ["M9", 374.340, 337.8], ["M9", 374.340, 345.0], ["M9", 374.340, 352.2],
  ["M9", 415.940, 337.8], ["M9", 415.940, 345.0], ["M9", 415.940, 352.2], ["M9", 421.140, 337.8], ["M9", 421.140, 345.0], ["M9", 421.140, 352.2], ["M9", 426.340, 337.8], ["M9", 426.340, 345.0], ["M9", 426.340, 352.2],
  ["M9", 15.540, 387.8], ["M9", 15.540, 395.0], ["M9", 15.540, 402.2], ["M9", 20.740, 387.8], ["M9", 20.740, 395.0], ["M9", 20.740, 402.2], ["M9", 25.940, 387.8], ["M9", 25.940, 395.0], ["M9", 25.940, 402.2],
  ["M9", 62.340, 387.8], ["M9", 62.340, 395.0], ["M9", 62.340, 402.2], ["M9", 67.540, 387.8], ["M9", 67.540, 395.0], ["M9", 67.540, 402.2], ["M9", 72.740, 387.8], ["M9", 72.740, 395.0], ["M9", 72.740, 402.2], ["M9", 77.940, 387.8], ["M9", 77.940, 395.0], ["M9", 77.940, 402.2],
  ["M9", 114.340, 387.8], ["M9", 114.340, 395.0], ["M9", 114.340, 402.2], ["M9", 119.540, 387.8], ["M9", 119.540, 395.0], ["M9", 119.540, 402.2], ["M9", 124.740, 387.8], ["M9", 124.740, 395.0], ["M9", 124.740, 402.2],
  ["M9", 166.340, 387.8], ["M9", 166.340, 395.0], ["M9", 166.340, 402.2], ["M9", 171.540, 387.8], ["M9", 171.540, 395.0], ["M9", 171.540, 402.2], ["M9", 176.740, 387.8], ["M9", 176.740, 395.0], ["M9", 176.740, 402.2],
  ["M9", 213.140, 387.8], ["M9", 213.140, 395.0], ["M9", 213.140, 402.2], ["M9", 218.340, 387.8], ["M9", 218.340, 395.0], ["M9", 218.340, 402.2], ["M9", 223.540, 387.8], ["M9", 223.540, 395.0], ["M9", 223.540, 402.2],
  ["M9", 265.140, 387.8], ["M9", 265.140, 395.0], ["M9", 265.140, 402.2], ["M9", 270.340, 387.8], ["M9", 270.340, 395.0], ["M9", 270.340, 402.2], ["M9", 275.540, 387.8], ["M9", 275.540, 395.0], ["M9", 275.540, 402.2],
  ["M9", 317.140, 387.8], ["M9", 317.140, 395.0], ["M9", 317.140, 402.2], ["M9", 322.340, 387.8], ["M9", 322.340, 395.0], ["M9", 322.340, 402.2], ["M9", 327.540, 387.8], ["M9", 327.540, 395.0], ["M9", 327.540, 402.2],
  ["M9", 363.940, 387.8], ["M9", 363.940, 395.0], ["M9", 363.940, 402.2], ["M9", 369.140, 387.8], ["M9", 369.140, 395.0], ["M9", 369.140, 402.2], ["M9", 374.340, 387.8], ["M9", 374.340, 395.0], ["M9", 374.340, 402.2],
  ["M9", 415.940, 387.8], ["M9", 415.940, 395.0], ["M9", 415.940, 402.2], ["M9", 421.140, 387.8], ["M9", 421.140, 395.0], ["M9", 421.140, 402.2], ["M9", 426.340, 387.8], ["M9", 426.340, 395.0], ["M9", 426.340, 402.2],
]
sources.VSS = [
  ["M9", 38.940, 12.8], ["M9", 38.940, 20.0], ["M9", 38.940, 27.2], ["M9", 44.140, 12.8], ["M9", 44.140, 20.0], ["M9", 44.140, 27.2], ["M9", 49.340, 12.8], ["M9", 49.340, 20.0], ["M9", 49.340, 27.2],
  ["M9", 90.940, 12.8], ["M9", 90.940, 20.0], ["M9", 90.940, 27.2], ["M9", 96.140, 12.8], ["M9", 96.140, 20.0], ["M9", 96.140, 27.2], ["M9", 101.340, 12.8], ["M9", 101.340, 20.0], ["M9", 101.340, 27.2],
  ["M9", 137.740, 12.8], ["M9", 137.740, 20.0], ["M9", 137.740, 27.2], ["M9", 142.940, 12.8], ["M9", 142.940, 20.0], ["M9", 142.940, 27.2], ["M9", 148.140, 12.8], ["M9", 148.140, 20.0], ["M9", 148.140, 27.2],
  ["M9", 189.740, 12.8], ["M9", 189.740, 20.0], ["M9", 189.740, 27.2], ["M9", 194.940, 12.8], ["M9", 194.940, 20.0], ["M9", 194.940, 27.2], ["M9", 200.140, 12.8], ["M9", 200.140, 20.0], ["M9", 200.140, 27.2],
  ["M9", 241.740, 12.8], ["M9", 241.740, 20.0], ["M9", 241.740, 27.2], ["M9", 246.940, 12.8], ["M9", 246.940, 20.0], ["M9", 246.940, 27.2], ["M9", 252.140, 12.8], ["M9", 252.140, 20.0], ["M9", 252.140, 27.2],
  ["M9", 288.540, 12.8], ["M9", 288.540, 20.0], ["M9", 288.540, 27.2], ["M9", 293.740, 12.8], ["M9", 293.740, 20.0], ["M9", 293.740, 27.2], ["M9", 298.940, 12.8], ["M9", 298.940, 20.0], ["M9", 298.940, 27.2],
  ["M9", 340.540, 12.8], ["M9", 340.540, 20.0], ["M9", 340.540, 27.2], ["M9", 345.740, 12.8], ["M9", 345.740, 20.0], ["M9", 345.740, 27.2], ["M9", 350.940, 12.8], ["M9", 350.940, 20.0], ["M9", 350.940, 27.2],
  ["M9", 387.340, 12.8], ["M9", 387.340, 20.0], ["M9", 387.340, 27.2], ["M9", 392.540, 12.8], ["M9", 392.540, 20.0], ["M9", 392.540, 27.2], ["M9", 397.740, 12.8], ["M9", 397.740, 20.0], ["M9", 397.740, 27.2], ["M9", 402.940, 12.8], ["M9", 402.940, 20.0], ["M9", 402.940, 27.2],
  ["M9", 38.940, 62.8], ["M9", 38.940, 70.0], ["M9", 38.940, 77.2], ["M9", 44.140, 62.8], ["M9", 44.140, 70.0], ["M9", 44.140, 77.2], ["M9", 49.340, 62.8], ["M9", 49.340, 70.0], ["M9", 49.340, 77.2],
  ["M9", 90.940, 62.8], ["M9", 90.940, 70.0], ["M9", 90.940, 77.2], ["M9", 96.140, 62.8], ["M9", 96.140, 70.0], ["M9", 96.140, 77.2], ["M9", 101.340, 62.8], ["M9", 101.340, 70.0], ["M9", 101.340, 77.2],
  ["M9", 137.740, 62.8], ["M9", 137.740, 70.0], ["M9", 137.740, 77.2], ["M9", 142.940, 62.8], ["M9", 142.940, 70.0], ["M9", 142.940, 77.2], ["M9", 148.140, 62.8], ["M9", 148.140, 70.0], ["M9", 148.140, 77.2],
  ["M9", 189.740, 62.8], ["M9", 189.740, 70.0], ["M9", 189.740, 77.2], ["M9", 194.940, 62.8], ["M9", 194.940, 70.0], ["M9", 194.940, 77.2], ["M9", 200.140, 62.8], ["M9", 200.140, 70.0], ["M9", 200.140, 77.2],
  ["M9", 241.740, 62.8], ["M9", 241.740, 70.0], ["M9", 241.740, 77.2], ["M9", 246.940, 62.8], ["M9", 246.940, 70.0], ["M9", 246.940, 77.2], ["M9", 252.140, 62.8], ["M9", 252.140, 70.0], ["M9", 252.140, 77.2],
  ["M9", 288.540, 62.8], ["M9", 288.540, 70.0], ["M9", 288.540, 77.2], ["M9", 293.740, 62.8], ["M9", 293.740, 70.0], ["M9", 293.740, 77.2], ["M9", 298.940, 62.8], ["M9", 298.940, 70.0], ["M9", 298.940, 77.2],
  ["M9", 340.540, 62.8], ["M9", 340.540, 70.0], ["M9", 340.540, 77.2], ["M9", 345.740, 62.8], ["M9", 345.740, 70.0], ["M9", 345.740, 77.2], ["M9", 350.940, 62.8], ["M9", 350.940, 70.0], ["M9", 350.940, 77.2],
  ["M9", 387.340, 62.8], ["M9", 387.340, 70.0], ["M9", 387.340, 77.2], ["M9", 392.540, 62.8], ["M9", 392.540, 70.0], ["M9", 392.540, 77.2], ["M9", 397.740, 62.8], ["M9", 397.740, 70.0], ["M9", 397.740, 77.2], ["M9", 402.940, 62.8], ["M9", 402.940, 70.0], ["M9", 402.940, 77.2],
  ["M9", 38.940, 112.8], ["M9", 38.940, 120.0], ["M9", 38.940, 127.2], ["M9", 44.140, 112.8], ["M9", 44.140, 120.0], ["M9", 44.140, 127.2], ["M9", 49.340, 112.8], ["M9", 49.340, 120.0], ["M9", 49.340, 127.2],
  ["M9", 90.940, 112.8], ["M9", 90.940, 120.0], ["M9", 90.940, 127.2], ["M9", 96.140, 112.8], ["M9", 96.140, 120.0], ["M9", 96.140, 127.2], ["M9", 101.340, 112.8], ["M9", 101.340, 120.0], ["M9", 101.340, 127.2],
  ["M9", 137.740, 112.8], ["M9", 137.740, 120.0], ["M9", 137.740, 127.2], ["M9", 142.940, 112.8], ["M9", 142.940, 120.0], ["M9", 142.940, 127.2], ["M9", 148.140, 112.8], ["M9", 148.140, 120.0], ["M9", 148.140, 127.2],
  ["M9", 189.740, 112.8], ["M9", 189.740, 120.0], ["M9", 189.740, 127.2], ["M9", 194.940, 112.8], ["M9", 194.940, 120.0], ["M9", 194.940, 127.2], ["M9", 200.140, 112.8], ["M9", 200.140, 120.0], ["M9", 200.140, 127.2],
  ["M9", 241.740, 112.8], ["M9", 241.740, 120.0], ["M9", 241.740, 127.2], ["M9", 246.940, 112.8], ["M9", 246.940, 120.0], ["M9", 246.940, 127.2], ["M9", 252.140, 112.8], ["M9", 252.140, 120.0], ["M9", 252.140, 127.2],
  ["M9", 288.540, 112.8], ["M9", 288.540, 120.0], ["M9", 288.540, 127.2], ["M9", 293.740, 112.8], ["M9", 293.740, 120.0], ["M9", 293.740, 127.2], ["M9", 298.940, 112.8], ["M9", 298.940, 120.0], ["M9", 298.940, 127.2],
  ["M9", 340.540, 112.8], ["M9", 340.540, 120.0], ["M9", 340.540, 127.2], ["M9", 345.740, 112.8], ["M9", 345.740, 120.0], ["M9", 345.740, 127.2], ["M9", 350.940, 112.8], ["M9", 350.940, 120.0], ["M9", 350.940, 127.2],
  ["M9", 387.340, 112.8], ["M9", 387.340, 120.0], ["M9", 387.340, 127.2], ["M9", 392.540, 112.8], ["M9", 392.540, 120.0], ["M9", 392.540, 127.2], ["M9", 397.740, 112.8], ["M9", 397.740, 120.0], ["M9", 397.740, 127.2], ["M9", 402.940, 112.8], ["M9", 402.940, 120.0], ["M9", 402.940, 127.2],
  ["M9", 38.940, 162.8], ["M9", 38.940, 170.0], ["M9", 38.940, 177.2], ["M9", 44.140, 162.8], ["M9", 44.140, 170.0], ["M9", 44.140, 177.2], ["M9", 49.340, 162.8], ["M9", 49.340, 170.0], ["M9", 49.340, 177.2],
  ["M9", 90.940, 162.8], ["M9", 90.940, 170.0], ["M9", 90.940, 177.2], ["M9", 96.140, 162.8], ["M9", 96.140, 170.0], ["M9", 96.140, 177.2], ["M9", 101.340, 162.8], ["M9", 101.340, 170.0], ["M9", 101.340, 177.2],
  ["M9", 137.740, 162.8], ["M9", 137.740, 170.0], ["M9", 137.740, 177.2], ["M9", 142.940, 162.8], ["M9", 142.940, 170.0], ["M9", 142.940, 177.2], ["M9", 148.140, 162.8], ["M9", 148.140, 170.0], ["M9", 148.140, 177.2],
  ["M9", 189.740, 162.8], ["M9", 189.740, 170.0], ["M9", 189.740, 177.2], ["M9", 194.940, 162.8], ["M9", 194.940, 170.0], ["M9", 194.940, 177.2], ["M9", 200.140, 162.8], ["M9", 200.140, 170.0], ["M9", 200.140, 177.2],
  ["M9", 241.740, 162.8], ["M9", 241.740, 170.0], ["M9", 241.740, 177.2], ["M9", 246.940, 162.8], ["M9", 246.940, 170.0], ["M9", 246.940, 177.2], ["M9", 252.140, 162.8], ["M9", 252.140, 170.0], ["M9", 252.140, 177.2],
  ["M9", 288.540, 162.8], ["M9", 288.540, 170.0], ["M9", 288.540, 177.2], ["M9", 293.740, 162.8], ["M9", 293.740, 170.0], ["M9", 293.740, 177.2], ["M9", 298.940, 162.8], ["M9", 298.940, 170.0], ["M9", 298.940, 177.2],
  ["M9", 340.540, 162.8], ["M9", 340.540, 170.0], ["M9", 340.540, 177.2], ["M9", 345.740, 162.8], ["M9", 345.740, 170.0], ["M9", 345.740, 177.2], ["M9", 350.940, 162.8], ["M9", 350.940, 170.0], ["M9", 350.940, 177.2],
  ["M9", 387.340, 162.8], ["M9", 387.340, 170.0], ["M9", 387.340, 177.2], ["M9", 392.540, 162.8], ["M9", 392.540, 170.0], ["M9", 392.540, 177.2], ["M9", 397.740, 162.8], ["M9", 397.740, 170.0], ["M9", 397.740, 177.2], ["M9", 402.940, 162.8], ["M9", 402.940, 170.0], ["M9", 402.940, 177.2],
  ["M9", 38.940, 212.8], ["M9", 38.940, 220.0], ["M9", 38.940, 227.2], ["M9", 44.140, 212.8], ["M9", 44.140, 220.0], ["M9", 44.140, 227.2], ["M9", 49.340, 212.8], ["M9", 49.340, 220.0], ["M9", 49.340, 227.2],
  ["M9", 90.940, 212.8], ["M9", 90.940, 220.0], ["M9", 90.940, 227.2], ["M9", 96.140, 212.8], ["M9", 96.140, 220.0], ["M9", 96.140, 227.2], ["M9", 101.340, 212.8], ["M9", 101.340, 220.0], ["M9", 101.340, 227.2],
  ["M9", 137.740, 212.8], ["M9", 137.740, 220.0], ["M9", 137.740, 227.2], ["M9", 142.940, 212.8], ["M9", 142.940, 220.0], ["M9", 142.940, 227.2], ["M9", 148.140, 212.8], ["M9", 148.140, 220.0], ["M9", 148.140, 227.2],
  ["M9", 189.740, 212.8], ["M9", 189.740, 220.0], ["M9", 189.740, 227.2], ["M9", 194.940, 212.8], ["M9", 194.940, 220.0], ["M9", 194.940, 227.2], ["M9", 200.140, 212.8], ["M9", 200.140, 220.0], ["M9", 200.140, 227.2],
  ["M9", 241.740, 212.8], ["M9", 241.740, 220.0], ["M9", 241.740, 227.2], ["M9", 246.940, 212.8], ["M9", 246.940, 220.0], ["M9", 246.940, 227.2], ["M9", 252.140, 212.8], ["M9", 252.140, 220.0], ["M9", 252.140, 227.2],
  ["M9", 288.540, 212.8], ["M9", 288.540, 220.0], ["M9", 288.540, 227.2], ["M9", 293.740, 212.8], ["M9", 293.740, 220.0], ["M9", 293.740, 227.2], ["M9", 298.940, 212.8], ["M9", 298.940, 220.0], ["M9", 298.940, 227.2],
  ["M9", 340.540, 212.8], ["M9", 340.540, 220.0], ["M9", 340.540, 227.2], ["M9", 345.740, 212.8], ["M9", 345.740, 220.0], ["M9", 345.740, 227.2], ["M9", 350.940, 212.8], ["M9", 350.940, 220.0], ["M9", 350.940, 227.2],
  ["M9", 387.340, 212.8], ["M9", 387.340, 220.0], ["M9", 387.340, 227.2], ["M9", 392.540, 212.8], ["M9", 392.540, 220.0], ["M9", 392.540, 227.2], ["M9", 397.740, 212.8], ["M9", 397.740, 220.0], ["M9", 397.740, 227.2], ["M9", 402.940, 212.8], ["M9", 402.940, 220.0], ["M9", 402.940, 227.2],
  ["M9", 38.940, 262.8], ["M9", 38.940, 270.0], ["M9", 38.940, 277.2], ["M9", 44.140, 262.8], ["M9", 44.140, 270.0], ["M9", 44.140, 277.2], ["M9", 49.340, 262.8], ["M9", 49.340, 270.0], ["M9", 49.340, 277.2],
  ["M9", 90.940, 262.8], ["M9", 90.940, 270.0], ["M9", 90.940, 277.2], ["M9", 96.140, 262.8], ["M9", 96.140, 270.0], ["M9", 96.140, 277.2], ["M9", 101.340, 262.8], ["M9", 101.340, 270.0], ["M9", 101.340, 277.2],
  ["M9", 137.740, 262.8], ["M9", 137.740, 270.0], ["M9", 137.740, 277.2], ["M9", 142.940, 262.8], ["M9", 142.940, 270.0], ["M9", 142.940, 277.2], ["M9", 148.140, 262.8], ["M9", 148.140, 270.0], ["M9", 148.140, 277.2],
  ["M9", 189.740, 262.8], ["M9", 189.740, 270.0], ["M9", 189.740, 277.2], ["M9", 194.940, 262.8], ["M9", 194.940, 270.0], ["M9", 194.940, 277.2], ["M9", 200.140, 262.8], ["M9", 200.140, 270.0], ["M9", 200.140, 277.2],
  ["M9", 241.740, 262.8], ["M9", 241.740, 270.0], ["M9", 241.740, 277.2], ["M9", 246.940, 262.8], ["M9", 246.940, 270.0], ["M9", 246.940, 277.2], ["M9", 252.140, 262.8], ["M9", 252.140, 270.0], ["M9", 252.140, 277.2],
  ["M9", 288.540, 262.8], ["M9", 288.540, 270.0], ["M9", 288.540, 277.2], ["M9", 293.740, 262.8], ["M9", 293.740, 270.0], ["M9", 293.740, 277.2], ["M9", 298.940, 262.8], ["M9", 298.940, 270.0], ["M9", 298.940, 277.2],
  ["M9", 340.540, 262.8], ["M9", 340.540, 270.0], ["M9", 340.540, 277.2], ["M9", 345.740, 262.8], ["M9", 345.740, 270.0], ["M9", 345.740, 277.2], ["M9", 350.940, 262.8], ["M9", 350.940, 270.0], ["M9", 350.940, 277.2],
  ["M9", 387.340, 262.8], ["M9", 387.340, 270.0], ["M9", 387.340, 277.2], ["M9", 392.540, 262.8], ["M9", 392.540, 270.0], ["M9", 392.540, 277.2], ["M9", 397.740, 262.8], ["M9", 397.740, 270.0], ["M9", 397.740, 277.2], ["M9", 402.940, 262.8], ["M9", 402.940, 270.0], ["M9", 402.940, 277.2],
  ["M9", 38.940, 312.8], ["M9", 38.940, 320.0], ["M9", 38.940, 327.2], ["M9", 44.140, 312.8], ["M9", 44.140, 320.0], ["M9", 44.140, 327.2], ["M9", 49.340, 312.8], ["M9", 49.340, 320.0], ["M9", 49.340, 327.2],
  ["M9", 90.940, 312.8], ["M9", 90.940, 320.0], ["M9", 90.940, 327.2], ["M9", 96.140, 312.8], ["M9", 96.140, 320.0], ["M9", 96.140, 327.2], ["M9", 101.340, 312.8], ["M9", 101.340, 320.0], ["M9", 101.340, 327.2],
  ["M9", 137.740, 312.8], ["M9", 137.740, 320.0], ["M9", 137.740, 327.2], ["M9", 142.940, 312.8], ["M9", 142.940, 320.0], ["M9", 142.940, 327.2], ["M9", 148.140, 312.8], ["M9", 148.140, 320.0], ["M9", 148.140, 327.2],
  ["M9", 189.740, 312.8], ["M9", 189.740, 320.0], ["M9", 189.740, 327.2], ["M9", 194.940, 312.8], ["M9", 194.940, 320.0], ["M9", 194.940, 327.2], ["M9", 200.140, 312.8], ["M9", 200.140, 320.0], ["M9", 200.140, 327.2],
  ["M9", 241.740, 312.8], ["M9", 241.740, 320.0], ["M9", 241.740, 327.2], ["M9", 246.940, 312.8], ["M9", 246.940, 320.0], ["M9", 246.940, 327.2], ["M9", 252.140, 312.8], ["M9", 252.140, 320.0], ["M9", 252.140, 327.2],
  ["M9", 288.540, 312.8], ["M9", 288.540, 320.0], ["M9", 288.540, 327.2], ["M9", 293.740, 312.8], ["M9", 293.740, 320.0], ["M9", 293.740, 327.2], ["M9", 298.940, 312.8], ["M9", 298.940, 320.0], ["M9", 298.940, 327.2],
  ["M9", 340.540, 312.8], ["M9", 340.540, 320.0], ["M9", 340.540, 327.2], ["M9", 345.740, 312.8], ["M9", 345.740, 320.0], ["M9", 345.740, 327.2], ["M9", 350.940, 312.8], ["M9", 350.940, 320.0], ["M9", 350.940, 327.2],
  ["M9", 387.340, 312.8], ["M9", 387.340, 320.0], ["M9", 387.340, 327.2], ["M9", 392.540, 312.8], ["M9", 392.540, 320.0], ["M9", 392.540, 327.2], ["M9", 397.740, 312.8], ["M9", 397.740, 320.0], ["M9", 397.740, 327.2], ["M9", 402.940, 312.8], ["M9", 402.940, 320.0], ["M9", 402.940, 327.2],
  ["M9", 38.940, 362.8], ["M9", 38.940, 370.0], ["M9", 38.940, 377.2], ["M9", 44.140, 362.8], ["M9", 44.140, 370.0], ["M9", 44.140, 377.2], ["M9", 49.340, 362.8], ["M9", 49.340, 370.0], ["M9", 49.340, 377.2],
  ["M9", 90.940, 362.8], ["M9", 90.940, 370.0], ["M9", 90.940, 377.2], ["M9", 96.140, 362.8], ["M9", 96.140, 370.0], ["M9", 96.140, 377.2], ["M9", 101.340, 362.8], ["M9", 101.340, 370.0], ["M9", 101.340, 377.2],
  ["M9", 137.740, 362.8], ["M9", 137.740, 370.0], ["M9", 137.740, 377.2], ["M9", 142.940, 362.8], ["M9", 142.940, 370.0], ["M9", 142.940, 377.2], ["M9", 148.140, 362.8], ["M9", 148.140, 370.0], ["M9", 148.140, 377.2],
  ["M9", 189.740, 362.8], ["M9", 189.740, 370.0], ["M9", 189.740, 377.2], ["M9", 194.940, 362.8], ["M9", 194.940, 370.0], ["M9", 194.940, 377.2], ["M9", 200.140, 362.8], ["M9", 200.140, 370.0], ["M9", 200.140, 377.2],
  ["M9", 241.740, 362.8], ["M9", 241.740, 370.0], ["M9", 241.740, 377.2], ["M9", 246.940, 362.8], ["M9", 246.940, 370.0], ["M9", 246.940, 377.2], ["M9", 252.140, 362.8], ["M9", 252.140, 370.0], ["M9", 252.140, 377.2],
  ["M9", 288.540, 362.8], ["M9", 288.540, 370.0], ["M9", 288.540, 377.2], ["M9", 293.740, 362.8], ["M9", 293.740, 370.0], ["M9", 293.740, 377.2], ["M9", 298.940, 362.8], ["M9", 298.940, 370.0], ["M9", 298.940, 377.2],
  ["M9", 340.540, 362.8], ["M9", 340.540, 370.0], ["M9", 340.540, 377.2], ["M9", 345.740, 362.8], ["M9", 345.740, 370.0], ["M9", 345.740, 377.2], ["M9", 350.940, 362.8], ["M9", 350.940, 370.0], ["M9", 350.940, 377.2],
  ["M9", 387.340, 362.8], ["M9", 387.340, 370.0], ["M9", 387.340, 377.2], ["M9", 392.540, 362.8], ["M9", 392.540, 370.0], ["M9", 392.540, 377.2], ["M9", 397.740, 362.8], ["M9", 397.740, 370.0], ["M9", 397.740, 377.2], ["M9", 402.940, 362.8], ["M9", 402.940, 370.0], ["M9", 402.940, 377.2],
  ["M9", 38.940, 412.8], ["M9", 38.940, 420.0], ["M9", 38.940, 427.2], ["M9", 44.140, 412.8], ["M9", 44.140, 420.0], ["M9", 44.140, 427.2], ["M9", 49.340, 412.8], ["M9", 49.340, 420.0], ["M9", 49.340, 427.2],
  ["M9", 90.940, 412.8], ["M9", 90.940, 420.0], ["M9", 90.940, 427.2], ["M9", 96.140, 412.8], ["M9", 96.140, 420.0], ["M9", 96.140, 427.2], ["M9", 101.340, 412.8], ["M9", 101.340, 420.0], ["M9", 101.340, 427.2],
  ["M9", 137.740, 412.8], ["M9", 137.740, 420.0], ["M9", 137.740, 427.2], ["M9", 142.940, 412.8], ["M9", 142.940, 420.0], ["M9", 142.940, 427.2], ["M9", 148.140, 412.8], ["M9", 148.140, 420.0], ["M9", 148.140, 427.2],
  ["M9", 189.740, 412.8], ["M9", 189.740, 420.0], ["M9", 189.740, 427.2], ["M9", 194.940, 412.8], ["M9", 194.940, 420.0], ["M9", 194.940, 427.2], ["M9", 200.140, 412.8], ["M9", 200.140, 420.0], ["M9", 200.140, 427.2],
  ["M9", 241.740, 412.8], ["M9", 241.740, 420.0], ["M9", 241.740, 427.2], ["M9", 246.940, 412.8], ["M9", 246.940, 420.0], ["M9", 246.940, 427.2], ["M9", 252.140, 412.8], ["M9", 252.140, 420.0], ["M9", 252.140, 427.2],
  ["M9", 288.540, 412.8], ["M9", 288.540, 420.0], ["M9", 288.540, 427.2], ["M9", 293.740, 412.8], ["M9", 293.740, 420.0], ["M9", 293.740, 427.2], ["M9", 298.940, 412.8], ["M9", 298.940, 420.0], ["M9", 298.940, 427.2],
  ["M9", 340.540, 412.8], ["M9", 340.540, 420.0], ["M9", 340.540, 427.2], ["M9", 345.740, 412.8], ["M9", 345.740, 420.0], ["M9", 345.740, 427.2], ["M9", 350.940, 412.8], ["M9", 350.940, 420.0], ["M9", 350.940, 427.2],
  ["M9", 387.340, 412.8], ["M9", 387.340, 420.0], ["M9", 387.340, 427.2], ["M9", 392.540, 412.8], ["M9", 392.540, 420.0], ["M9", 392.540, 427.2], ["M9", 397.740, 412.8], ["M9", 397.740, 420.0], ["M9", 397.740, 427.2], ["M9", 402.940, 412.8], ["M9", 402.940, 420.0], ["M9", 402.940, 427.2],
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
from = ["u_cfg_cdc.request", "u_cfg_cdc.acknowledge", "u_cfg_cdc.need", "u_cfg_cdc.armed", "u_status_cdc.request", "u_status_cdc.acknowledge", "u_status_cdc.armed"]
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
