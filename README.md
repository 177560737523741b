# Oxpecker-LFA

Oxpecker-LFA is an LZ4 frame assembler for a SmartNIC compression engine. It takes blocks of raw bytes and
LZ4 sequences from four matchers, encodes each block in one of four lane partitions, keeps the smaller of the
raw and encoded copies in SRAM, and packs the blocks in frame order into standard LZ4 frames on a 256-bit
egress port at 1.042 GHz. It is built in ASAP7 with OpenROAD-flow-scripts: four hardened `lfa_lane`
partitions with eight `fakeram7_64x256` SRAMs each, one `lfa_packer` partition and the top `oxpecker_lfa`.

![Routed top level, with the four lanes and the packer as their abstracts](doc/images/oxpecker_lfa.png)

The design is **not signed off**. Run 024 built every level again from an empty build folder. The packer
gives SIGNOFF PASS. The lane gives SIGNOFF OPEN on its locked aspect goal alone, whose formula names a figure
that the sign-off command does not measure. The top gave SIGNOFF FAIL in run 024 on one class of path,
`eg_ready` into the egress output registers (setup -3.4 ps at SS, hold -4.9 ps at FF). Run 026 changed the
top's post-route repair (this commit): on run 024's route its sign-off `slack` check found no
failing endpoint, but that sign-off run gave no verdict, and flat timing and the own checks were not run
on it (`runs/026_eg_ready_repair.rst`). Each open item stands in `signoff/pending` with its figure and cause
(see Status).

## Targets and results

Figures come from run 024 (`runs/024_clean_build.rst`) unless a row names another run: every level built
from commit e78adeb in an empty build folder, the top's post-route repair run again with commit e96abf3,
the sign-off runs `signoff run signoff/NAME.toml`, and `make own-checks` and `make flat-timing` on the same
databases. SRAM paths rest on the SRAM's typical-only Liberty and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| raw bytes per cycle, sustained workload | at least 24 | 26.97 | bench `+test=workload`, figure `bench_raw_bytes_per_cycle`, run 024 |
| raw bytes per cycle, 4100-byte frames of 6-byte sequences | 24 | 24.22 | bench `+test=short_frames` (printed, not checked: its window is about 600 cycles) |
| line and branch coverage | 90% (from RTL freeze) | 100% and 100% at every level | sign-off `coverage`, run 024 |
| testbench runs | all pass | all pass at every level | sign-off `bench`, run 024 |
| mutants caught (all, control), lane / packer / top | 26 of 30, 14 of 20 | 93.3%, 90% / 93.3%, 100% / 28 of 30, 18 of 20 | sign-off `mutants`, run 024 |
| setup slack at SS, lane / packer / top (959.6 ps, OCV and uncertainty in) | at least 0 | +11.5 (SRAM write data, estimate) / +33.2 / -3.4 ps (6 endpoints from `eg_ready`) | run 024 |
| hold slack at FF, lane / packer / top | at least 0 | +10.6 / +6.6 / -4.9 ps (2 endpoints from `eg_ready`) | run 024 |
| slew at SS, lane / packer / top | at most 320 ps | pass at every level | run 024 |
| flat timing, func at SS and FF, shift | clean | fails on `eg_ready` alone: setup -14.9 ps at SS on 22 endpoints, hold -3.5 ps at FF on 2 (timed from the mean of all levels' registers); every path inside a level and across a partition edge met; registers on each partition edge within 27.4 ps at SS | `make flat-timing`, run 024 |
| clock skew across partition edges (plan: 30 ps at SS, 15 ps at FF) | within | SS -0.7 to +14.4 ps, FF -7.2 to +10.2 ps from the top's mean | `make clock-skew`, run 024 |
| bank read latency, all 32 macros | 7 cycles, equal | 7 cycles for every macro | run 024, `doc/read_table.rst` |
| static IR drop, lane / packer / top | 1.0% / 1.0% / 2.0% | 0.34% / 0.18% / 0.77% | run 024 |
| router DRC markers, lane / packer / top | 0 | 0 / 0 / 0 | run 024 |
| utilization at floorplan, lane / packer | 53% / 52% | 53.2% / 52.05% | `make reports`, run 024 |
| SLVT share per level | at most 25% | 0% at every level | `make reports`, run 024 |
| outline (die area), lane / packer / top | goals 37,900 / 4,410 / 196,300 um2 | 37,116 / 4,363 / 192,426 um2 | run 024 |
| top aspect ratio | at most 1.3:1 | 1.01:1 (440.75 x 436.59 um) | run 024 |
| synthesized cells, lane / packer / top own | 21,000 / 23,000 / 10,000 (estimates) | 46,287 / 11,734 / 16,379 | sign-off `size` figures, run 024 |
| scan chains, flushed through every chain | at most 300 flops | 166 chains, pass (318 shifts) | `make scan-flush`, run 024 |
| no control output unknown after reset | required | pass | `make xcheck`, run 024 |

## Status

Closed: the specification and interface specification, the reference model, the RTL of all three levels and
the testbench (all runs pass, coverage 100%), and RTL freeze (commit 011c73f). Three RTL changes were made
after freeze, each with its reason from a run: no reset on the lane's read-data registers (commit 1842d3f,
run 014), the egress skid register (commits d0c966a and a31319e, runs 019 and 021), and the egress load
enables, which keep `eg_ready` off the skid word (commit 12d7425, run 022). The last two were reviewed again
(`doc/design_review.rst`, U1 to U6, the last change proved equivalent at the module's outputs by
k-induction). The bench, coverage, mutants and four-state check were run again on each. Every level is
placed, clocked, routed with no marker and streamed to GDS, with its LEF, one Liberty view and one register
latency per corner. The lane's SRAM write-data setup closed in run 023 (+11.5 ps, four threshold-voltage
swaps that kept its route), and run 024 reproduced it exactly. Closed in run 024: the clock balance between
the partitions and the top (`make clock-skew` passes at SS and FF, and flat timing finds the registers on
every partition edge within 27.4 ps), flat timing of every path inside a level and across a partition edge,
and the scan flush, four-state, utilization, SLVT and floorplan checks on the final layouts. The packer
passes sign-off on its rebuilt database.

Open, each listed in `signoff/pending`:

- The `eg_ready` window (run 024: setup -3.4 ps at SS, hold -4.9 ps at FF at the top, and flat timing
  setup -14.9 ps, hold -3.5 ps). Run 026 found why the repair saw it met (it read its constraints before the
  parasitics and so timed the port from another reference register), and mends hold at the gate input that
  only the short path takes. Its best attempt (d) left the top's worst `eg_ready` setup at +2.5 ps at SS in
  a per-corner session and sign-off's `slack` check with nothing failing, but that sign-off run was killed
  before its verdict, and flat timing still shows run 024's figures. The next run is one `make signoff`
  from a clean checkout.
- The locked goals on the lane's and the top's aspect divide `width_um` by `height_um`, figures that the
  sign-off command does not measure, so both goals end in error. The measured ratios are within them. The
  lane's run is OPEN on this goal alone, and so the top's levels check stays open too.
- `make signoff` from an empty build folder stopped in the top's post-route repair (`GRT-0703`, the first
  run in which the repair took clock pads out). The repair was fixed (commit e96abf3) and the rest ran
  target by target on the same checkout, so no single `make signoff` has yet run through.
- Four top-level mutants survive (4, 11, 91, 96). Each was shown equivalent at the top's ports by
  simulating it by hand with probes; no port-level test can reach them.
- The 1.0 release is not made, because the top fails sign-off.

## Using it

The tools are the machine's: OpenROAD-flow-scripts in `$FLOW_HOME` (`/opt/orfs/flow`) with its ASAP7 platform,
Yosys with `read_slang`, Verilator, Icarus Verilog 13, Python 3.11 and the `signoff` command, which is the
project's sign-off. Python packages are in `model/requirements.txt`.

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` installs the Python packages and calls it): model tests, lock, design, bench, coverage and mutants at every level, the lane through detailed placement with the floorplan and scan check, signoff's early checks on the placed partitions and the synthesized top, and the four-state reset check, side by side under `make -k -j8`; about 17 to 24 minutes on 15 cores |
| `make place` | all three levels through detailed placement, with the partitions' placed views for the top |
| `make views` | both partitions to GDS and views, then the top on those views to GDS and views (about 3.5 hours on 15 cores, run 024) |
| `make signoff` | `make views`, `signoff run` on each partition beside the top's build and on the top after it, the project's own checks and flat timing (about 4.5 hours) |
| `make LEVEL-route`, `LEVEL-gds`, `LEVEL-views` | one level up to that stage |
| `make LEVEL-eco`, `LEVEL-eco-again`, `LEVEL-trim-again` | the post-route repair on the detailed route, or again from the kept route, and the top's per-corner threshold-voltage trim after it; the levels in `ECO_LEVELS` (by default the lane, for threshold-voltage swaps that keep its route, and the top, where it also sets the partitions' clock offsets and mends short hold endpoints) include it in `LEVEL-route` and everything after it |
| `make handoff` | the hand-off views of every level into `build/handoff/` (see `doc/integration.rst`) |
| `make own-checks` | scan flush, four-state reset check, utilization and SLVT share, floorplan check and clock skew |
| `make flat-timing` | flat timing across all levels and the bank read table in `doc/read_table.rst` |
| `make pin-sides` | the edge, layers and span of each port group in the top's abstract |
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
| `tests/` | generated test vectors, bad inputs for the project's own checks, the four-state check |
| `flow/` | synthesis, scan, constraints, floorplan, pins, power grid and the per-level ORFS settings |
| `designs/`, `signoff/` | the sign-off configuration of each level, with the specification's locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
