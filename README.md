# Oxpecker-LFA

Oxpecker-LFA is an LZ4 frame assembler for a SmartNIC compression engine. It takes blocks of raw bytes and
LZ4 sequences from four matchers, encodes each block in one of four lane partitions, keeps the smaller of the
raw and encoded copies in SRAM, and packs the blocks in frame order into standard LZ4 frames on a 256-bit
egress port at 1.042 GHz. It is built in ASAP7 with OpenROAD-flow-scripts: four hardened `lfa_lane`
partitions with eight `fakeram7_64x256` SRAMs each, one `lfa_packer` partition and the top `oxpecker_lfa`.

![Routed top level, with the four lanes and the packer as their abstracts](doc/images/oxpecker_lfa.png)

The design is **not signed off**. Every level was built again in run 021, routed to GDS with no router
marker and judged by a whole sign-off run. The packer gives SIGNOFF PASS. The lane ends SIGNOFF OPEN on the
slew of one high-fanout net and on its locked aspect goal, which names a figure that the sign-off command does
not measure. The top's first run ended SIGNOFF FAIL on a stale pending row, with hold from `eg_ready`, 3.6 ps of
output setup, slew on nets across the packer and its levels check as its real misses. Its repeat, with the
rows brought up to date, left only those open, but its power and IR checks ended in error because the
packer's run was being repeated beside it and its report was missing at that moment; the first run passed
both (0.80%, 268.3 mW). A clean repeat of the top's run is still to be made. Flat timing and the clock skew check at FF fail. Each miss stands in
`signoff/pending` with its figure and cause (see Status).

## Targets and results

Figures come from run 021 (`runs/021_rebuild_egress_skid.rst`): the sign-off runs `signoff run
signoff/NAME.toml --record` on the databases built from commits d0c966a (partitions) to 92e4cbe (top),
`make flat-timing` and `make own-checks` on the same databases. How each build deviated from one plain `make`
is in the record. Function figures come from the same sign-off runs. SRAM paths rest on the SRAM's
typical-only Liberty and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| raw bytes per cycle, sustained workload | at least 24 | 26.97 | bench `+test=workload`, figure `bench_raw_bytes_per_cycle`, run 021 |
| raw bytes per cycle, 4100-byte frames of 6-byte sequences | 24 | 24.22 | bench `+test=short_frames` (printed, not checked: its window is about 600 cycles) |
| line and branch coverage | 90% (from RTL freeze) | 100% and 100% at every level | sign-off `coverage`, run 021 |
| testbench runs | all pass | all pass at every level | sign-off `bench`, run 021 |
| mutants caught (all, control), lane / packer / top | 26 of 30, 14 of 20 | 93.3%, 90% / 93.3%, 100% / 28 of 30, 18 of 20 | sign-off `mutants`, run 021 |
| setup slack at SS, lane / packer / top (959.6 ps, OCV and uncertainty in) | at least 0 | +6.9 / +40.3 ps / met (the top's worst setup is at an output, next row) | run 021 |
| output setup at SS, top | at least 0 | -3.6 ps at `eg_data[206]` | run 021 |
| hold slack at FF, lane / packer / top | at least 0 | +3.9 / +6.4 / -26.3 ps (top also -23.2 at TT, -23.1 at SS) | run 021 |
| slew at SS, lane / packer / top | at most 320 ps | 336 / pass / 413 ps (44, 0 and 9 pins over) | run 021 |
| flat timing, func at SS and FF, shift | clean | fails: hold -42.1 ps at FF from `eg_ready`, setup -17.3 ps at one output, hold -14.3 ps at FF from the packer into the top; partition edges within -31.2 to +4.7 ps at SS | run 021 |
| clock skew across partition edges (plan: 30 ps at SS, 15 ps at FF) | within | SS -16.1 to +2.1 ps; FF u_lane1 -17.1, u_lane3 -24.0 ps | `make clock-skew`, run 021 |
| bank read latency, all 32 macros | 7 cycles, equal | 7 cycles for every macro | run 021, `doc/read_table.rst` |
| static IR drop, lane / packer / top | 1.0% / 1.0% / 2.0% | 0.29% / 0.17% / 0.80% | run 021 |
| router DRC markers, lane / packer / top | 0 | 0 / 0 / 0 | run 021 |
| utilization at floorplan, lane / packer | 53% / 52% | 53.2% / 52.05% | `make reports`, run 021 |
| SLVT share per level | at most 25% | 0% at every level | `make reports`, run 021 |
| outline (die area), lane / packer / top | goals 37,900 / 4,410 / 196,300 um2 | 37,116 / 4,363 / 192,426 um2 | run 021 |
| top aspect ratio | at most 1.3:1 | 1.01:1 (440.75 x 436.59 um) | run 021 |
| synthesized cells, lane / packer / top own | 21,000 / 23,000 / 10,000 (estimates) | 46,287 / 11,734 / 15,764 | sign-off `size` figures, run 021 |
| scan chains, flushed through every chain | at most 300 flops | 166 chains, pass (317 shifts) | `make scan-flush`, run 021 |
| no control output unknown after reset | required | pass | `make xcheck`, run 021 |

## Status

Closed: the specification and interface specification, the reference model, the RTL of all three levels and
the testbench (all runs pass, coverage 100%), and RTL freeze (commit 011c73f). Two RTL changes were made
after freeze, each with its reason from a run: no reset on the lane's read-data registers (commit 1842d3f,
run 014), and the egress skid register (commits d0c966a and a31319e, runs 019 and 021), which was reviewed
again (`doc/design_review.rst`, U1 to U3). The bench, coverage, mutants and four-state check were run again
on each. Every level is placed, clocked, routed with no marker and streamed to GDS, with its LEF, one Liberty
view and one register latency per corner. Closed in run 021: the packer (SIGNOFF PASS), the lane's hold,
the top's setup at SS, its IR drop and its clock and port register skew, and the lanes' offsets across the
partition edges in flat timing (41 to 85 ps in run 020, 8 to 31 ps now). The scan flush, four-state,
utilization, SLVT and floorplan checks pass on the final layouts.

Open, each listed in `signoff/pending`:

- Lane: slew 0.336 ns on 44 pins, all on one net of 76 loads driven by a BUFx3 that global routing estimated
  inside the slew margin. The post-route repair buffered it on a copy of the route, but the router had 660
  markers left after 50 minutes and stopped on a pin without access point, so it was not applied.
- Top: hold -26.3 ps at FF (111 endpoints) and -23 ps at SS and TT from `eg_ready` into the skid register,
  and output setup -3.6 ps at `eg_data[206]`. The input has 624 ps outside for setup and 0 ps for hold, and
  with 5% OCV on the top's 520 ps tree the registers that capture it have no window left for both. The next
  step is a shorter path from `eg_ready` (one late-select multiplexer in front of each register) so that
  its capture registers need no late clock.
- Top: slew 0.413 ns on 9 pins on nets across the packer's 121 um, where no rows stand.
- The top's levels check, which needs the lane's own run to pass.
- The locked goals on the lane's and the top's aspect divide `width_um` by `height_um`, figures that the
  sign-off command does not measure, so both goals end in error. The measured ratios are within them.
- Flat timing fails on the same `eg_ready` hold, one output, one edge from the packer into the top, and
  u_lane3's edge registers 31.2 ps before the packer's (limit 30).
- `make clock-skew` fails at FF: u_lane1 and u_lane3 see the clock 17.1 and 24.0 ps before the top's
  mean (limit 15).
- `make signoff` was not run as one command from a clean checkout. Its parts were run one by one on one
  checkout, and the partitions were placed before their repair margins changed (see run 021).
- Four top-level mutants survive (4, 11, 91, 96). Each was shown equivalent at the top's ports by
  simulating it by hand with probes; no port-level test can reach them.
- The 1.0 release is not made, because the design does not sign off.

## Using it

The tools are the machine's: OpenROAD-flow-scripts in `$FLOW_HOME` (`/opt/orfs/flow`) with its ASAP7 platform,
Yosys with `read_slang`, Verilator, Icarus Verilog 13, Python 3.11 and the `signoff` command, which is the
project's sign-off. Python packages are in `model/requirements.txt`.

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` installs the Python packages and calls it): model tests, lock, design, bench, coverage and mutants at every level, the lane through detailed placement with the floorplan and scan check, signoff's early checks on the placed partitions and the synthesized top, and the four-state reset check, side by side under `make -k -j8`; about 17 to 24 minutes on 15 cores |
| `make place` | all three levels through detailed placement, with the partitions' placed views for the top |
| `make views` | both partitions to GDS and views, then the top on those views to GDS and views (about 2.5 hours) |
| `make signoff` | `make views`, then `signoff run` on every level, the project's own checks and flat timing |
| `make LEVEL-route`, `LEVEL-gds`, `LEVEL-views` | one level up to that stage |
| `make LEVEL-eco`, `LEVEL-eco-again` | the post-route repair on the detailed route, or again from the kept route; the levels in `ECO_LEVELS` (by default the top only, where it sets the partitions' clock offsets on the extracted routes) include it in `LEVEL-route` and everything after it |
| `make handoff` | the hand-off views of every level into `build/handoff/` (see `doc/integration.rst`) |
| `make own-checks` | scan flush, four-state reset check, utilization and SLVT share, floorplan check and clock skew |
| `make flat-timing` | flat timing across all levels and the bank read table in `doc/read_table.rst` |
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
