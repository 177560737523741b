# Oxpecker-LFA

Oxpecker-LFA is an LZ4 frame assembler for a SmartNIC compression engine. It takes blocks of raw bytes and
LZ4 sequences from four matchers, encodes each block in one of four lane partitions, keeps the smaller of the
raw and encoded copies in SRAM, and packs the blocks in frame order into standard LZ4 frames on a 256-bit
egress port at 1.042 GHz. It is built in ASAP7 with OpenROAD-flow-scripts: four hardened `lfa_lane`
partitions with eight `fakeram7_64x256` SRAMs each, one `lfa_packer` partition and the top `oxpecker_lfa`.

![Routed top level, with the four lanes and the packer as their abstracts](doc/images/oxpecker_lfa.png)

The design is **not signed off**. Every level is routed to GDS and has had a whole sign-off run. The packer
signs off (SIGNOFF PASS); the lane and the top do not, and each of their misses stands in `signoff/pending`
with its figure and cause (see Status).

## Targets and results

Layout figures come from the sign-off runs of runs 009 (packer), 014 (lane) and 015 (top), made with
`signoff run signoff/NAME.toml` on the databases built by the flow of commit 74770b4 (the packer's by the
same commands at commit 1a3576a), and flat figures from run 016 (`make flat-timing` on those databases).
Function figures come from `make ci`. SRAM paths rest on the SRAM's typical-only Liberty and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| raw bytes per cycle, sustained workload | at least 24 | 26.97 | bench `+test=workload`, figure `bench_raw_bytes_per_cycle` |
| raw bytes per cycle, 4100-byte frames of 6-byte sequences | 24 | 24.22 | bench `+test=short_frames` (printed, not checked: its window is about 600 cycles) |
| line and branch coverage | 90% (from RTL freeze) | 100% and 100% at every level | `make ci` (coverage check), run 012 |
| testbench runs | all pass | 12 of 12 at every level | `make ci` |
| mutants caught (all, control), top / lane / packer | 26 of 30, 14 of 20 | 28, 19 / 28, 18 / 28, 20 | run 012 |
| setup slack at SS, lane / packer / top (959.6 ps, OCV and uncertainty in) | at least 0 | -30.6 / +42.5 / +1.6 ps | runs 014, 009, 015 |
| hold slack at FF, lane / packer / top | at least 0 | -1.3 / +1.3 / -31.3 ps | runs 014, 009, 015 |
| flat timing, func at SS and FF, shift | clean | fails: setup -30.6 ps, hold -48.7 ps, shift setup on one crossing | run 016 |
| bank read latency, all 32 macros | 7 cycles, equal | 7 cycles for every macro | run 016, `doc/read_table.rst` |
| partition clock offset from the top's registers | within 30 ps | -9.5 to +7.5 ps at SS; up to -38.8 ps at FF | `make clock-skew`, run 016 |
| static IR drop, lane / packer / top | 1.0% / 1.0% / 2.0% | 0.29% / 0.17% / 6.78% | runs 014, 009, 015 |
| router DRC markers, lane / packer / top | 0 | 4 / 0 / 0 | runs 014, 009, 015 |
| utilization at floorplan, lane / packer | 53% / 52% | 52.82% / 52.05% | `make reports`, run 016 |
| SLVT share per level | at most 25% | 0% at every level | `make reports`, run 016 |
| top aspect ratio | at most 1.3:1 | 1.00:1 (440.75 x 440.91 um) | run 015 |
| synthesized cells, lane / packer / top own | 21,000 / 23,000 / 10,000 (estimates) | 47,566 / 11,734 / 14,258 | sign-off `size` figures |
| scan chains, flushed through every chain | at most 300 flops | 166 chains of 151 to 243 flops, pass | `make scan-flush`, run 016 |
| no control output unknown after reset | required | pass | `make xcheck` |

## Status

Closed: the specification and interface specification, the reference model, the RTL of all three levels and
the testbench (all runs pass, mutants caught, coverage 100%), and RTL freeze, declared in the plan as of
commit 011c73f (the last RTL change). Every level is placed, clocked, routed and streamed to GDS, with its
LEF and one Liberty view per corner, each written in a session of its own. The packer passes the whole
sign-off run. The scan flush, utilization, SLVT and four-state checks pass on the final layouts.

Open, each listed in `signoff/pending`:

- Lane (run 014): setup -30.6 ps at SS from the registered reset into the spine registers, hold -1.3 ps on
  one scan link, three slew pins and one capacitance pin, four M4 spacing markers where each upper SRAM's
  lowest pin sits 48 nm above the lower SRAM it abuts, the RTL comparison (registers that synthesis merged
  have no partner), and the record of its figures. A post-route repair stage and a small gap between the
  SRAM rows are the next work.
- Top (run 015): hold at FF (-31.3 ps), slew on long-wire buffers, port register skew (48.8 ps against
  48.0), clock slew behind the egress clock gates, and static IR drop of 6.78% against 2.0%.
- Own checks (run 016): the partitions see the clock up to 38.8 ps before the top's registers at FF, and
  flat timing fails (the lane's setup, hold at FF across the partition edges, and a shift-mode crossing that
  the flat session reads differently from sign-off).

The partition budgets were revised once from run 016, and both versions are in the plan. The partitions'
sign-off configurations still hold the first version.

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
