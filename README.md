# Oxpecker-LFA

Oxpecker-LFA is an LZ4 frame assembler for a SmartNIC compression engine. It takes blocks of raw bytes and
LZ4 sequences from four matchers, encodes each block in one of four lane partitions, keeps the smaller of the
raw and encoded copies in SRAM, and packs the blocks in frame order into standard LZ4 frames on a 256-bit
egress port at 1.042 GHz. It is built in ASAP7 with OpenROAD-flow-scripts: four hardened `lfa_lane`
partitions with eight `fakeram7_64x256` SRAMs each, one `lfa_packer` partition and the top `oxpecker_lfa`.

![Routed top level, with the four lanes and the packer as their abstracts](doc/images/oxpecker_lfa.png)

Main is built by run 036: one `make signoff` in a fresh clone with an empty build folder, the partitions at
commit 3dfe823 and the top and every check at commit aa24cf2 (the partitions' scripts differ between the two
only where they select the same cells; `runs/036_clean_build_pad_flavours.rst`). In it the lane and the packer
give SIGNOFF PASS, the top gives SIGNOFF PASS, every own check passes and flat timing across all levels is clean
(setup +2.4 ps at SS, hold +3.0 ps at FF). `signoff run --release` has not been run on this build, so it is not
a release. Release 1.1 (commit 7bbea09, run 031) remains the last release; its flat timing missed `eg_ready`
setup by 5.7 ps. Since run 036 the testbench has one more case, `checksum_backlog` (run 037), and the RTL and
flow are unchanged, so run 036's sign-off ran the bench without that case.

Since release 1.1, main carries three RTL changes: the egress output data registers behind 16 clock gates
(run 032), a lane that no longer stalls a short block for the checksum of the block before it (commit
f0ad553), and status and configuration crossings that never answer a request twice across a core reset
(commits cfccca3 and 641378c). The steady-state rate of 4100-byte frames is checked by the testbench and
meets the specification (23.94 raw bytes a cycle). The layout since then moved the lane's scan chain ends
after the clock tree (commit e1d6952), judged the partition clock offsets against the top registers on each
edge (commits ce5f66e and 262f957), and now chooses the flavour of the delay buffers at the partition clock
pins as well as their number, so that the register mean of all levels, from which flat timing counts the
port budgets, stays near the top's own at both corners (commits 90fc7d7 and aa24cf2). That took flat
timing from -9.2 ps (run 035) to +2.4 ps at SS.

## Targets and results

Each row names its run, and every run below is on the RTL of this commit. Rows marked run 036 come from the
one `make signoff` of run 036 (`runs/036_clean_build_pad_flavours.rst`): `signoff run signoff/NAME.toml` on
each level, `make own-checks` and `make flat-timing`, all on the databases that it built. Its lane and packer
equal those of runs 034 and 033 byte for byte. Rows marked run 031 come from release 1.1
(`runs/031_release_1_1.rst`), and rows marked CI from `.ci/run` in a clean clone of commit d6c2807, whose RTL,
testbench and flow are those of this commit. SRAM paths rest on the SRAM's typical-only Liberty and are
estimates.

| target | specification | measured | run |
|---|---|---|---|
| raw bytes per cycle, sustained workload | at least 24 | 27.00 | bench `+test=workload`, figure `bench_raw_bytes_per_cycle`, CI |
| raw bytes per cycle, 4100-byte frames of 6-byte sequences in steady state | 24, less one cycle a block on each lane: 23.94 | 23.94 (23.937) | bench `+test=short_frames`, 112 frames, 10% to 90% of the raw bytes, fails below 23.93, CI |
| raw bytes per cycle, 600-byte and 800-byte frames | none given | 10.34 and 12.55 | the same run, floors 10.0 and 12.0, CI |
| status and configuration crossings under core resets | no request answered twice, no load while the other side reads | pass, 48,960 cases each | `make cdc-bench`, CI |
| line and branch coverage | 90% (from RTL freeze) | lane and packer 100% and 100%, top 99.6% and 99.6% | sign-off `coverage`, CI |
| testbench runs | all pass | all pass at every level | sign-off `bench`, CI |
| mutants caught (all, control), lane / packer / top | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 / 28 of 30, 20 of 20 / 27 of 30, 18 of 20 | sign-off `mutants`, CI |
| setup slack at SS, lane / packer / top (959.6 ps, OCV and uncertainty in) | at least 0 | +18.0 (SRAM write data, estimate) / +33.2 / +7.7 ps (`eg_ready` into `eg_bytes[1]`; flat timing +2.4 ps) | run 036 |
| hold slack at FF, lane / packer / top | at least 0 | +10.2 / +6.6 / +6.8 ps | run 036 |
| slew at SS, lane / packer / top | at most 320 ps | pass at every level | run 036 |
| flat timing, func at SS and FF, shift | clean | clean: setup +2.4 ps at SS (`eg_ready` into the top; timed from the register nearest the mean of all levels' registers, about 2.3 ps after the top's own), hold +3.0 ps at FF (`scan_in[153]` into a scan input of the top; the packer into the top +3.2 ps); every path inside a level and across a partition edge met | `make flat-timing`, run 036 |
| clock skew across partition edges (plan: 30 ps at SS, 15 ps at FF) | within | edge registers -1.9 to +19.1 ps apart (top and partitions) and -28.5 to -4.6 ps (packer and lanes) at SS (flat timing); partition means -12.5 to +12.3 ps at SS and -13.3 to -2.8 ps at FF from the top's mean (`make clock-skew` passes) | run 036 |
| bank read latency, all 32 macros | 7 cycles, equal | 7 cycles for every macro | run 036, `doc/read_table.rst` |
| static IR drop, lane / packer / top | 1.0% / 1.0% / 2.0% | 0.26% / 0.18% / 0.98% | run 036 |
| router DRC markers, lane / packer / top | 0 | 0 / 0 / 0 | run 036 |
| utilization at floorplan, lane / packer | 53% / 52% | 52.95% / 52.05% | `make reports`, run 036 |
| SLVT share per level | at most 25% | 0% / 0% / 0.06% (the top's 12 SLVT clock pads) | `make reports`, run 036 |
| outline (die area), lane / packer / top | goals 37,900 / 4,410 / 196,300 um2 | 37,873 / 4,363 / 196,234 um2 | run 036 |
| top aspect ratio | at most 1.3:1 | 1.01:1 (440.75 x 445.23 um), goal `top_aspect` passes | run 036 |
| lane aspect ratio | 0.5 to 2.0 | 0.81, goal `lane_aspect` passes | run 036 |
| sign-off verdict, lane / packer / top | SIGNOFF PASS | PASS / PASS / PASS | run 036 |
| `signoff run --release`, lane / packer / top | SIGNOFF PASS | PASS / PASS / PASS on release 1.1; not run on run 036 | run 031 |
| synthesized cells, lane / packer / top own | 21,000 / 23,000 / 10,000 (estimates) | 48,723 / 11,734 / 15,141 | sign-off `size` figures, run 036 |
| scan chains, flushed through every chain | at most 300 flops | 166 chains, pass (318 shifts) | `make scan-flush`, run 036 |
| no control output unknown after reset | required | pass, with both resets at once and with `pclk` 200 ns late | `make xcheck`, CI |

## Release 1.1

Release 1.1 is commit 7bbea09, tagged `v1.1`. This note and run 031's records came after it, in commits that
change no file the build reads. The egress output gates of run 032 were merged after them (see Status). The release contains the RTL and testbench, the constraints of both modes,
the flow of every level with its post-route repair, the sign-off configurations with the specification's
corrected aspect goals, the mutant proofs of `make formal`, the integration notes (`doc/integration.rst`)
and the bank read table (`doc/read_table.rst`). The hand-off views are built from it by `make handoff` and
are not committed.

Since release 1.0 (commit f45aa6c, run 027) the RTL is unchanged. The locked aspect goals now divide
`die_width_um` by `die_height_um` (run 028), so the three rows that the old formula left open are out of
`signoff/pending`. The top's threshold-voltage trim leaves output ports out of its list, which changed
nothing in this build. New are the `full_lane` case (lane mutant 99), `make formal`, `make egress-window`
and a `pclk` line in the clock skew report.

Run 031 ran `make signoff` once in a fresh clone of 7bbea09 with an empty build folder (4 hours 47 minutes),
then `signoff run --release` on each level, one at a time, in the same folder.

| level | `make signoff` | `signoff run --release` |
|---|---|---|
| `lfa_lane` | SIGNOFF PASS (29 passed) | SIGNOFF PASS (29 passed) |
| `lfa_packer` | SIGNOFF PASS (28 passed) | SIGNOFF PASS (28 passed) |
| `oxpecker_lfa` | SIGNOFF PASS (30 passed) | SIGNOFF PASS (30 passed) |
| own checks | scan flush, four-state, utilization, SLVT, floorplan and clock skew pass; flat timing fails (setup -5.7 ps at SS) | |

Open at release, the one row of `signoff/pending`:

| item | figure | cause |
|---|---|---|
| `flat_timing` | setup -5.7 ps at SS, 12 endpoints from `eg_ready`; hold +6.3 ps at FF | flat timing counts the port budget from the mean of every level's registers, about 8 ps later at SS than the top's own mean, and each egress output register sees `eg_ready` by a fast inverter leg and a buffered leg of 256 loads, whose hold at FF and setup at SS do not both fit |

Release 1.0 (commit f45aa6c, tag `v1.0`, run 027) had the same layout, with the lane and the top OPEN on
the old aspect formula.

## Status

Closed: the specification and interface specification, the reference model, the RTL of all three levels and
the testbench (all runs pass), and RTL freeze (commit 011c73f). Six RTL changes were made after freeze, each
with its reason from a run or a failing test: no reset on the lane's read-data registers (commit 1842d3f, run
014), the egress skid register (commits d0c966a and a31319e, runs 019 and 021), the egress load enables
(commit 12d7425, run 022), the egress output gates (commit 240a178, run 032), the lane's handover of a
finished block and early end record (commit f0ad553, run 033) and the crossings' answer after a core reset
(commits cfccca3 and 641378c, run 033). Each change after the first was reviewed again
(`doc/design_review.rst`, U1 to U6, E5 to E7, C1 and C2). Release 1.1 (run 031) gives SIGNOFF PASS at every
level, and `signoff run --release` passes at every level, on the RTL before the last three changes. On the
current RTL, run 036 (one `make signoff` from a clean checkout) gives SIGNOFF PASS for the lane and the packer
and SIGNOFF PASS for the top, passes every own check, and its flat timing is clean (setup +2.4 ps at SS, hold
+3.0 ps at FF, every partition edge within 30 ps at SS). The steady-state rate of 4100-byte frames is checked by
the bench and met (23.94 raw bytes a cycle), and the crossings never answer a request twice in 48,960 swept
core resets each (`make cdc-bench`). The `checksum_backlog` case fills the raw byte queue up to the row that a
chunk held in the encoder's fetch stage still reads, which no case did before (run 037). `signoff/pending` is
empty.
Every post-route repair and trim step in the tree ran in run 036 as part of `make signoff`; no ECO script
or metal patch is kept outside the build.

Open:

- Release 1.2: run 036 is the clean-checkout build of the current RTL, but `signoff run --release` has not
  run on any of its levels, and no commit is tagged for it.
- Flat timing passes with little to spare: `eg_ready` into the top by 2.4 ps at SS, `scan_in[153]` into the top
  by 3.0 ps hold at FF and the packer into the top by 3.2 ps, and the packer and lane 0 edge 1.5 ps inside its 30 ps window (run 036). The pad
  choice predicts the flat reference from the partitions' views; on run 035 flat timing put it 4 to 6 ps
  later at SS, and the choice aims that much early (run 036: predicted -1.3 ps, flat about +2.3 ps). The aim
  rests on run 035's offset and is not derived from the views.
- The flow's own reading after the top's global-route repair is -25.3 ps (run 036; run 035 -9.6 ps), on
  `scan_en` paths that it times and sign-off holds by case analysis; it was not looked into further.
- Mutants neither caught nor proved: lane 12 and top 4 (two mutations of one row-assembly mask comparison,
  which leave stale bytes after a block's last byte in its last encoded row, bytes that the packer's funnel
  overwrites with the checksum word), and top 22 (no reset on the core's request synchronizer of the status
  crossing, which only changes when the core arms after a reset while the request is low), and lane 98 (the
  encoder loads the first-cycle literal count of the sequence at the head of its queue in every cycle). The
  `full_lane` case was written for lane 98 and does not catch it on the current RTL; that was not analysed
  further. The sign-off's own mutant check still counts the proved ones as survivors. Its bars pass (CI on
  d6c2807).
- The top bench never withdraws a configuration copy, so the top's coverage misses three branches of
  `rtl/lfa_cfg_cdc.sv`, which `make cdc-bench` reaches.
- The four-state check runs with both resets from time zero and again with `pclk` starting 200 ns late,
  so that the core leaves reset before the APB side has seen its own; no control output is unknown in
  either. Icarus takes an unknown `if` condition as false, so an unknown request that could reach a control
  output only through such a condition is not shown: taking out the core-side request synchronizer's reset,
  its high reset value or its arming did not make the second case fail.
- 600-byte and 800-byte frames run at 10.3 and 12.5 raw bytes a cycle against 15 and 18 from the plan's
  throughput model. The specification gives no rate below 4096-byte frames, and the cause has not been
  analysed.
- The largest current in one grid segment has not been measured.

## Using it

The tools are the machine's: OpenROAD-flow-scripts in `$FLOW_HOME` (`/opt/orfs/flow`) with its ASAP7 platform,
Yosys with `read_slang`, Verilator, Icarus Verilog 13, Python 3.11 and the `signoff` command, which is the
project's sign-off. Python packages are in `model/requirements.txt`.

| command | what it does |
|---|---|
| `make ci` | the test command (`.ci/run` installs the Python packages and calls it): model tests, mutant proofs, the egress proof, the crossing benches, lock, design, bench, coverage and mutants at every level, the lane through detailed placement with the floorplan and scan check, signoff's early checks on the placed partitions and the synthesized top, and the four-state reset check, side by side under `make -k -j8`; about 24 minutes on 15 cores (clean clone of d6c2807) |
| `make place` | all three levels through detailed placement, with the partitions' placed views for the top |
| `make views` | both partitions to GDS and views, then the top on those views to GDS and views (about 3.6 hours on 15 cores, run 027; in run 036 the partitions took 3.5 hours and the top 2.2, beside other work) |
| `make signoff` | `make views`, `signoff run` on each partition beside the top's build and on the top after it, the project's own checks and flat timing (about 5 hours on 15 cores, run 027; about 7.0 hours in run 036, beside other work) |
| `make LEVEL-route`, `LEVEL-gds`, `LEVEL-views` | one level up to that stage |
| `make LEVEL-eco`, `LEVEL-eco-again`, `LEVEL-trim-again` | the post-route repair on the detailed route, or again from the kept route, and the top's per-corner threshold-voltage trim after it; the levels in `ECO_LEVELS` (by default the lane, for threshold-voltage swaps that keep its route, and the top, where it also sets the partitions' clock offsets and mends short hold endpoints) include it in `LEVEL-route` and everything after it |
| `make handoff` | the hand-off views of every level into `build/handoff/` (see `doc/integration.rst`) |
| `make formal` | the mutant proofs in `tests/formal/` (see its README), about 10 minutes |
| `make own-checks` | scan flush, four-state reset check, utilization and SLVT share, floorplan check and clock skew |
| `make flat-timing` | flat timing across all levels and the bank read table in `doc/read_table.rst` |
| `make pin-sides` | the edge, layers and span of each port group in the top's abstract |
| `make egress-window` | delays from `eg_ready` to each register or gate it reaches and the worst output slack of the egress, at SS and FF, on `WINDOW_STAGE` (default `3_place`), and from the clock tree on the slack of those paths and each output gate's lead |
| `make egress-equivalence` | the egress proved equal at its ports to release 1.0's (`tests/cases/egress_frozen/`), about 2 minutes |
| `make cdc-bench` | unit testbenches of the status and configuration crossings, swept over core resets (`tests/cdc/`), about 2 minutes |
| `make images` | the layout pictures in `doc/images/` |
| `python3 model/gen_cases.py` | regenerates the test vectors in `tests/cases/` |

The `signoff` command is the project's sign-off and is needed for `make ci` and `make signoff`. `build/`
holds every result and can be deleted.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | `plan.rst` (the specification with floorplan, clocking and budgets), `interface.rst`, `design_review.rst` |
| `rtl/` | SystemVerilog, one module per file, and the behavioural SRAM model in `rtl/models/` |
| `tb/` | the top-level testbench and the crossings' unit testbenches |
| `model/` | the Python reference model, sequence generator and case generator |
| `tests/` | generated test vectors, bad inputs for the project's own checks, the four-state check, the mutant proofs |
| `flow/` | synthesis, scan, constraints, floorplan, pins, power grid and the per-level ORFS settings |
| `designs/`, `signoff/` | the sign-off configuration of each level, with the specification's locked limits |
| `runs/` | the table of runs and a record of each run that decided something |
