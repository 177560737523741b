# Oxpecker-LFA

Oxpecker-LFA is an LZ4 frame assembler for a SmartNIC compression engine. It takes blocks of raw bytes and
LZ4 sequences from four matchers, encodes each block in one of four lane partitions, keeps the smaller of the
raw and encoded copies in SRAM, and packs the blocks in frame order into standard LZ4 frames on a 256-bit
egress port at 1.042 GHz. It is built in ASAP7 with OpenROAD-flow-scripts: four hardened `lfa_lane`
partitions with eight `fakeram7_64x256` SRAMs each, one `lfa_packer` partition and the top `oxpecker_lfa`.

![Placed top level](doc/images/oxpecker_lfa_place.png)

The design is **not signed off**. Every level is placed at full size on its designed floorplan; clock tree,
routing, GDS and the sign-off run are open (see Status).

## Targets and results

Function figures come from `make ci` at commit dbc3ce3, placement figures from run 004 in `runs/` (`make place` on the flow of commit 4adafcc, whose RTL is the same). SRAM paths rest on the SRAM's typical-only Liberty and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| raw bytes per cycle, sustained workload | at least 24 | 26.97 | bench `+test=workload`, figure `bench_raw_bytes_per_cycle` |
| raw bytes per cycle, 4100-byte frames of 6-byte sequences | 24 | 24.22 | bench `+test=short_frames` (printed, not checked: its window is about 600 cycles) |
| line and branch coverage | 90% (from RTL freeze) | 100% and 100% at every level | `signoff run signoff/NAME.toml --only coverage` at commit 9cb881e |
| testbench runs | all pass | 12 of 12 at every level | `make ci` |
| mutants caught (all, control), top / lane / packer | 26 of 30, 14 of 20 | 28, 19 / 27, 18 / 28, 20 | `make ci` |
| placed setup slack at SS (959.6 ps, OCV and uncertainty in), lane / packer / top | within 5% of the period (-48 ps) | +0.4 / +83.1 / +4.3 ps | `make place`, run 004 in `runs/` |
| placed hold slack at FF before hold repair, lane / packer / top | repaired at the clock tree | -14.0 / +1.6 / +0.3 ps | run 004 |
| utilization at floorplan, lane / packer | 53% / 52% | 53.25% / 52.05% | `flow/reports/utilization.py` |
| SLVT share per level | at most 25% | 0% at every level | `flow/reports/slvt_share.py` |
| top aspect ratio | at most 1.3:1 | 1.01:1 (440.75 x 436.59 um) | `make place` |
| synthesized cells, lane / packer / top own | 21,000 / 23,000 / 10,000 (estimates) | 46,605 / 11,732 / 12,655 | ORFS synthesis |
| scan chains | at most 300 flops | lane 32 chains, packer 14, top 24 | `flow/scan/scan_stitch.tcl` |
| no control output unknown after reset | required | pass | `tests/xcheck/run.sh` |

## Status

Closed: the specification and interface specification, the reference model, the RTL of all three levels and
the testbench (all runs pass, mutants caught, coverage 100%), and placement of every level within 5% of the
period with constraints for both modes, synthesis, scan insertion and floorplans. The power grids are built at
every level but not yet judged (grid and IR-drop checks need the routed layouts). The lane's clock tree has
been built once by ORFS's stage with the project's hooks (run 007: setup -0.1 ps, hold +6.0 ps, SRAM clocks
62 to 70 ps early). Its global route does not finish yet (run 008, commit 21f5807): more vertical tracks for the spines took the overflow from 132 gcells to 25, all at one pin corner of the lower raw macro, and the detailed route waits on that corner. Open: clock trees, routing, GDS, partition views from routed layouts, the whole sign-off run,
flat timing and the per-SRAM read table, and RTL freeze. No whole sign-off run has been made yet, so
`signoff/pending` does not exist; `make ci` runs the checks that need no layout (lock, design, bench, mutants)
and signoff's early checks. The logic checks (size, structure, equivalence, crossings, gate-level simulation)
pass on the placed databases, as `runs/logic_preview.rst` records, and must run again on the final layouts.

## Using it

The tools are the machine's: OpenROAD-flow-scripts in `$FLOW_HOME` (`/opt/orfs/flow`) with its ASAP7 platform,
Yosys with `read_slang`, Verilator, Icarus Verilog 13, Python 3.11 and the `signoff` command, which is the
project's sign-off. Python packages are in `model/requirements.txt`.

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` installs the Python packages and calls it): model tests, lock, design, bench and mutants at every level, the lane through detailed placement with the floorplan and scan check, signoff's early checks on the placed partitions and the synthesized top, and the four-state reset check; about 30 minutes on 15 cores |
| `make place` | all three levels through detailed placement, with the partitions' placed views for the top |
| `make check-floorplan` | floorplan and scan targets on the placed databases |
| `make own-checks` | the whole-top scan flush, the four-state reset check, utilization and SLVT share, and the floorplan check |
| `make pictures` | the layout pictures in `doc/images/` |
| `python3 model/gen_cases.py` | regenerates the test vectors in `tests/cases/` |
| `tests/xcheck/run.sh` | four-state reset check in Icarus |

`build/` holds every result and can be deleted. `make cts`, `route`, `gds`, `views` and `signoff` are not written yet and stop with a message.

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
