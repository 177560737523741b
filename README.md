# Oxpecker-LFA

Oxpecker-LFA is an LZ4 frame assembler for a SmartNIC compression engine. It takes blocks of raw bytes and
LZ4 sequences from four matchers, encodes each block in one of four lane partitions, keeps the smaller of the
raw and encoded copies in SRAM, and packs the blocks in frame order into standard LZ4 frames on a 256-bit
egress port at 1.042 GHz. It is built in ASAP7 with OpenROAD-flow-scripts: four hardened `lfa_lane`
partitions with eight `fakeram7_64x256` SRAMs each, one `lfa_packer` partition and the top `oxpecker_lfa`.

![Routed top level, with the four lanes and the packer as their abstracts](doc/images/oxpecker_lfa.png)

The design is **not signed off**. Release 1.0 is commit f45aa6c, built in run 027 by one `make signoff` from
a clean checkout in an empty build folder. With the specification's corrected aspect goals, the sign-off of
its databases gives SIGNOFF PASS at every level (run 028: lane and top again with the new limits, packer from
run 027). Flat timing across all levels, one of the project's own checks, misses setup by 5.7 ps at SS on
`eg_ready` into the egress output registers, and that is the one open item in `signoff/pending`. A new
egress output stage aimed at that cause was built in runs 029 and 030 and did worse, so the design keeps
release 1.0's egress (see Status). The figures below are those of commit f45aa6c's databases. Since then
the build has changed only in the threshold-voltage trim, which now leaves output ports out of its list
(run 027's trim had one register endpoint and no port); no clean build has run since to show the same
figures.

## Targets and results

Figures come from run 027 (`runs/027_clean_signoff.rst`): every level built from commit f45aa6c in an empty
build folder by one `make signoff`, the sign-off runs `signoff run signoff/NAME.toml` in it, and
`make own-checks` and `make flat-timing` on the same databases. SRAM paths rest on the SRAM's typical-only
Liberty and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| raw bytes per cycle, sustained workload | at least 24 | 26.97 | bench `+test=workload`, figure `bench_raw_bytes_per_cycle`, run 027 |
| raw bytes per cycle, 4100-byte frames of 6-byte sequences | 24 | 24.22 | bench `+test=short_frames` (printed, not checked: its window is about 600 cycles) |
| line and branch coverage | 90% (from RTL freeze) | 100% and 100% at every level | sign-off `coverage`, run 027 |
| testbench runs | all pass | all pass at every level | sign-off `bench`, run 027 |
| mutants caught (all, control), lane / packer / top | 26 of 30, 14 of 20 | 93.3%, 90% / 93.3%, 100% / 28 of 30, 18 of 20 | sign-off `mutants`, run 027 |
| setup slack at SS, lane / packer / top (959.6 ps, OCV and uncertainty in) | at least 0 | +11.5 (SRAM write data, estimate) / +33.2 / +2.5 ps (`eg_ready` into `eg_data[117]`) | run 027 |
| hold slack at FF, lane / packer / top | at least 0 | +10.6 / +6.6 / +8.4 ps (`eg_ready` into `eg_data[199]`) | run 027 |
| slew at SS, lane / packer / top | at most 320 ps | pass at every level | run 027 |
| flat timing, func at SS and FF, shift | clean | fails on `eg_ready` alone: setup -5.7 ps at SS on 12 endpoints (timed from the mean of all levels' registers); hold met (+6.3 ps at FF); every path inside a level and across a partition edge met; registers on each partition edge within 27.9 ps at SS | `make flat-timing`, run 027 |
| clock skew across partition edges (plan: 30 ps at SS, 15 ps at FF) | within | SS -1.3 to +14.3 ps, FF -7.4 to +10.1 ps from the top's mean | `make clock-skew`, run 027 |
| bank read latency, all 32 macros | 7 cycles, equal | 7 cycles for every macro | run 027, `doc/read_table.rst` |
| static IR drop, lane / packer / top | 1.0% / 1.0% / 2.0% | 0.34% / 0.18% / 0.77% | run 027 |
| router DRC markers, lane / packer / top | 0 | 0 / 0 / 0 | run 027 |
| utilization at floorplan, lane / packer | 53% / 52% | 53.2% / 52.05% | `make reports`, run 027 |
| SLVT share per level | at most 25% | 0% at every level | `make reports`, run 027 |
| outline (die area), lane / packer / top | goals 37,900 / 4,410 / 196,300 um2 | 37,116 / 4,363 / 192,426 um2 | run 027 |
| top aspect ratio | at most 1.3:1 | 1.01:1 (440.75 x 436.59 um), goal `top_aspect` passes | run 027, run 028 |
| lane aspect ratio | 0.5 to 2.0 | 0.83, goal `lane_aspect` passes | run 028 |
| sign-off verdict, lane / packer / top | SIGNOFF PASS | PASS / PASS / PASS | runs 028 / 027 / 028 |
| synthesized cells, lane / packer / top own | 21,000 / 23,000 / 10,000 (estimates) | 46,287 / 11,734 / 16,379 | sign-off `size` figures, run 027 |
| scan chains, flushed through every chain | at most 300 flops | 166 chains, pass (318 shifts) | `make scan-flush`, run 027 |
| no control output unknown after reset | required | pass | `make xcheck`, run 027 |

## Release 1.0

Release 1.0 is commit f45aa6c, tagged `v1.0`. This note and run 027's records came after it, in commits
that change no file the build reads (the clock skew report gained a `pclk` line, read on the same
databases). The release contains the
RTL and testbench, the constraints of both modes, the flow of every level with its post-route repair, the
sign-off configurations, the integration notes (`doc/integration.rst`) and the bank read table
(`doc/read_table.rst`). The hand-off views are built from it by `make handoff` and are not committed.

Run 027 ran `make signoff` once in a fresh clone of f45aa6c with an empty build folder, then
`signoff run --release` on each level in the same folder.

| level | `make signoff` | `signoff run --release` |
|---|---|---|
| `lfa_lane` | SIGNOFF OPEN (goals: `lane_aspect`) | SIGNOFF FAIL (the same open goal; with `--release` an open item fails) |
| `lfa_packer` | SIGNOFF PASS | SIGNOFF PASS |
| `oxpecker_lfa` | SIGNOFF OPEN (levels, goals: `top_aspect`); every other check passes | SIGNOFF FAIL (the same two open items) |
| own checks | scan flush, four-state, utilization, SLVT, floorplan and clock skew pass; flat timing fails (setup -5.7 ps at SS) | |

Open at release, each a row of `signoff/pending`:

| item | figure | cause |
|---|---|---|
| `lfa_lane:goals:lane_aspect` | 0.83 measured against 0.5 to 2.0 | the locked goal divides `width_um` by `height_um`, which no run measures |
| `oxpecker_lfa:goals:top_aspect` | 1.01 measured against 1/1.3 to 1.3 | the same formula |
| `oxpecker_lfa:levels:*` | lane OPEN | follows from the lane's goal |
| `flat_timing` | setup -5.7 ps at SS, 12 endpoints from `eg_ready` | flat timing counts the port budget from the mean of every level's registers, about 8 ps later at SS than the top's own mean |

## Status

Closed: the specification and interface specification, the reference model, the RTL of all three levels and
the testbench (all runs pass, coverage 100%), and RTL freeze (commit 011c73f). Three RTL changes were made
after freeze, each with its reason from a run: no reset on the lane's read-data registers (commit 1842d3f,
run 014), the egress skid register (commits d0c966a and a31319e, runs 019 and 021), and the egress load
enables, which keep `eg_ready` off the skid word (commit 12d7425, run 022). The last two were reviewed again
(`doc/design_review.rst`, U1 to U6, the last change proved equivalent at the module's outputs by
k-induction). The bench, coverage, mutants and four-state check were run again on each. Every level is
placed, clocked, routed with no marker and streamed to GDS, with its LEF, one Liberty view and one register
latency per corner. One `make signoff` from a clean checkout has run through (run 027), and it rebuilt the
lane and the packer bit for bit as run 024 had. Closed in runs 023 to 027: the lane's SRAM write-data setup
(+11.5 ps), the clock balance between the partitions and the top, flat timing of every path inside a level
and across a partition edge, the top's own setup and hold (the `eg_ready` window, closed in the top's
sign-off by the repair of run 026), and the scan flush, four-state, utilization, SLVT and floorplan checks
on the final layouts. The packer passes sign-off.

Closed since release 1.0: the locked aspect goals, which now divide `die_width_um` by `die_height_um`,
pass at the lane (0.83) and the top (1.01), and the lane and the top give SIGNOFF PASS on run 027's
databases (run 028). Lane mutant 99 is caught by the new `full_lane` case, and `make formal` proves seven
more survivors harmless at the outputs of the logic they sit in (`tests/formal/README.rst`).

Open:

- The `eg_ready` window in flat timing (`signoff/pending`): setup -5.7 ps at SS on 12 egress output
  registers (run 027). The top's own sign-off meets these paths, because it counts the budget from the mean
  of the top's registers, while flat timing counts it from the mean of every level's registers, about 8 ps
  later at SS. Runs 022, 024 and 026 tried the load enables, hold mends at the gate input, delay cells on
  the egress clock branch and pads ahead of it. Runs 029 and 030 replaced the skid and output registers by
  two output banks, so that `eg_ready` reached 12 registers instead of 266 (`runs/029_egress_banks.rst`,
  reviewed as E1 to E4 in `doc/design_review.rst`). The banks' select then missed output setup at the
  top's own sign-off (-16.2 ps, and -29.0 ps after a second repair), and the new top's clocks moved the
  flat reference 35 ps later at SS, so flat timing read -10.4 ps. Both changes were taken out again.
  The next attempt needs a planned buffer tree for the select and an egress clock that follows the flat
  reference (`runs/030_egress_output_repair.rst`).
- Mutants lane 12 and top 4 (two mutations of one row-assembly mask comparison) are neither caught nor proved. They
  leave stale bytes after a block's last byte in its last encoded row, which reach the lane's `rd_data` and
  which the packer's funnel overwrites with the checksum word. The sign-off's own mutant check still counts
  the proved ones as survivors; its bars pass (lane 28 of 30 and 19 of 20, packer 28 of 30 and 20 of 20,
  top 28 of 30 and 18 of 20, in runs of the check on commit a82942d).
- Release 1.1 has not been made: no clean-checkout `make signoff` has run since release 1.0. On run 027's
  databases with the corrected limits, `signoff run --release` passes at every level (lane and top in
  run 028, packer in run 027).

## Using it

The tools are the machine's: OpenROAD-flow-scripts in `$FLOW_HOME` (`/opt/orfs/flow`) with its ASAP7 platform,
Yosys with `read_slang`, Verilator, Icarus Verilog 13, Python 3.11 and the `signoff` command, which is the
project's sign-off. Python packages are in `model/requirements.txt`.

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` installs the Python packages and calls it): model tests, mutant proofs, lock, design, bench, coverage and mutants at every level, the lane through detailed placement with the floorplan and scan check, signoff's early checks on the placed partitions and the synthesized top, and the four-state reset check, side by side under `make -k -j8`; about 17 to 24 minutes on 15 cores |
| `make place` | all three levels through detailed placement, with the partitions' placed views for the top |
| `make views` | both partitions to GDS and views, then the top on those views to GDS and views (about 3.6 hours on 15 cores, run 027) |
| `make signoff` | `make views`, `signoff run` on each partition beside the top's build and on the top after it, the project's own checks and flat timing (about 5 hours on 15 cores, run 027) |
| `make LEVEL-route`, `LEVEL-gds`, `LEVEL-views` | one level up to that stage |
| `make LEVEL-eco`, `LEVEL-eco-again`, `LEVEL-trim-again` | the post-route repair on the detailed route, or again from the kept route, and the top's per-corner threshold-voltage trim after it; the levels in `ECO_LEVELS` (by default the lane, for threshold-voltage swaps that keep its route, and the top, where it also sets the partitions' clock offsets and mends short hold endpoints) include it in `LEVEL-route` and everything after it |
| `make handoff` | the hand-off views of every level into `build/handoff/` (see `doc/integration.rst`) |
| `make formal` | the mutant proofs in `tests/formal/` (see its README), about 10 minutes |
| `make own-checks` | scan flush, four-state reset check, utilization and SLVT share, floorplan check and clock skew |
| `make flat-timing` | flat timing across all levels and the bank read table in `doc/read_table.rst` |
| `make pin-sides` | the edge, layers and span of each port group in the top's abstract |
| `make egress-window` | delays from `eg_ready` to each register it reaches and the worst output slack of the egress, at SS and FF, on `WINDOW_STAGE` (default `3_place`) |
| `make images` | the layout pictures in `doc/images/` |
| `python3 model/gen_cases.py` | regenerates the test vectors in `tests/cases/` |

The `signoff` command is the project's sign-off and is needed for `make ci` and `make signoff`. `build/`
holds every result and can be deleted.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | `plan.rst` (the specification with floorplan, clocking and budgets), `interface.rst`, `design_review.rst` |
| `rtl/` | SystemVerilog, one module per file, and the behavioural SRAM model in `rtl/models/` |
| `tb/` | the top-level testbench |
| `model/` | the Python reference model, sequence generator and case generator |
| `tests/` | generated test vectors, bad inputs for the project's own checks, the four-state check, the mutant proofs |
| `flow/` | synthesis, scan, constraints, floorplan, pins, power grid and the per-level ORFS settings |
| `designs/`, `signoff/` | the sign-off configuration of each level, with the specification's locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
