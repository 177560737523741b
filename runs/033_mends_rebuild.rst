033: short-block stall and crossing mends, all levels rebuilt
=============================================================

Two faults of the RTL were found by simulation after release 1.1. On 4100-byte frames of 6-byte sequences
(a 4096-byte block and a 4-byte block a turn) the engine ran at 22.05 raw bytes a cycle in steady state,
because a short block's last encoded row waited in the bank's row buffer until the hash had finished the
previous block's checksum, and the block's end record, the next block and then ingest waited behind it. The
old ``short_frames`` run could not show it: it printed a rate over about 600 cycles while the lanes were
still filling, with no floor. And at the status crossing a core reset just after a capture cleared the
core's acknowledge while the APB side still held its request, so the core answered the same request again,
up to 20 ps before the APB side's sampling edge, and the handshake stayed out of phase until an APB reset.

Lane
----

We first let the hash hand a finished block to an entry register, which also merges a long block's
accumulators, so the hash takes the next block's rows while the finalizer still works (``lfa_xxhash``). That
alone gave 23.71. A trace of lane 0 then showed the end record still waiting about seven cycles a turn for
the hash's last row, and the next block's last chunk waiting for the previous end record. The end record is
now taken as soon as the block's rows are in the bank, a block is READY once its rows are written (a sticky
flag per descriptor) and its checksums are final (``lfa_slots``, ``lfa_bank``), and a last chunk can be taken
in the cycle of the previous end record (``lfa_row_assembly``). Commit f0ad553.

The ``short_frames`` run now plays 112 frames of the case and takes the rate between 10% and 90% of the raw
bytes accepted at the four ports, with a floor of 23.93 (one cycle a sequence and one more a block gives
4 x 4100 / 685 = 23.94). Its figures, from the bench's own lines::

   a3b2e73 (before):  short_frames: steady rate 22.048 raw bytes per cycle ... BENCH FAIL
   hash entry alone:  short_frames: steady rate 23.708 raw bytes per cycle, below 23.93
   + early end record: short_frames: steady rate 23.865 raw bytes per cycle, below 23.93
   f0ad553:           short_frames: steady rate 23.937 raw bytes per cycle, 10% to 90% of 459200 bytes
                      in cycles 1904 to 17251 (15347 cycles)
                      15 windows of about 1023 cycles range from 23.90 to 23.98 raw bytes per cycle

The same run measures 600-byte and 800-byte frames first (10.34 and 12.55, floors 10.0 and 12.0, the same
within 0.04 before the change). The workload reads 27.00 (26.97 before) and the incompressible egress 30.28
(30.28 before). The plan's ``LIT_BYTES`` table was measured again on f468298 at 6, 7 and 8.

Crossings
---------

After a core reset the core now answers only once it has seen the request low (a register ``armed``, and a
request synchronizer that resets high), and the APB side withdraws a request that is in flight while its
synchronized ``armed`` is low (cfccca3). The review of the change found that a reset ending just after a
read let the APB side raise a request on a stale ``armed``, which the core answered and the APB side then
withdrew, so the late acknowledge was taken for the next request's (review C1). The APB side now raises
nothing for two ``pclk`` edges after a withdrawal and reads a late acknowledge as a snapshot (641378c). The
configuration crossing has the same mend. ``make cdc-bench`` sweeps the core reset's start over 0 to 71
cycles after a capture, its length over 8 to 24 cycles and the ``pclk`` phase over 40 steps (48,960 cases
a crossing):

.. list-table::
   :header-rows: 1

   * - Status crossing check
     - a3b2e73 (sweep 0 to 12)
     - cfccca3 (sweep 0 to 71)
     - 641378c (sweep 0 to 71)
   * - load while ``snapshot_valid`` is high
     - 26,224 loads in 2,384 cases
     - 28,050 loads in 2,550 cases
     - 0
   * - request answered more than once
     - 6,124 cases
     - 0
     - 0
   * - phase lost
     - 2,384 cases
     - 2,550 cases
     - 0
   * - frames lost beyond the reset allowance
     - 178 epochs
     - 2,610 epochs
     - 0

The configuration bench fails on a3b2e73 with 6,101 repeated loads and passes on cfccca3 and 641378c. The
top's bench (16 runs), coverage and mutants pass at every level on 515f090 (``.ci/run`` in a clean clone,
21 min 42 s). The top's coverage is 99.6% of lines and 99.6% of branches, because the top bench never
withdraws a configuration copy (``rtl/lfa_cfg_cdc.sv`` lines 89 to 97); ``make cdc-bench`` does. A new
top survivor, 22, removes the reset of the core's request synchronizer, whose reset value only delays
arming by two cycles when the request is low.

Layout
------

Every level is built again on the current RTL in an empty build folder, on a new machine, with the
threads pinned as before (lane 8, packer 4, top 8).

The packer's RTL is unchanged. Its build and ``signoff run signoff/lfa_packer.toml`` gave SIGNOFF PASS
(28 passed) with the cell area (2,321.1 um2), wire length (115,712 um), setup (+33.2 ps at SS) and hold
(+6.6 ps at FF) of run 031::

   SIGNOFF PASS lfa_packer: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The lane's scan netlist is larger (the hash entries and the descriptors' ``stored`` flags), so its outline
at 53% is 37,873 um2 against 37,116, under the goal of 37,900. Global route repaired 188 hold endpoints in
38 minutes and ended at -0.1 ps setup and +4.4 ps hold with no overflow. Detailed routing took 85 minutes
on 8 threads and ended with no marker.

The post-route repair read -3.9 ps of setup and 49 slew violations (up to 385.6 ps against 320 ps) on the
extracted routes, and mended them with two threshold-voltage swaps and two buffers (four nets). Routing
only those nets again made the router pass over the whole lane with about 700 markers a pass, 15 minutes
each. In the third pass it stopped on a scan input without access point::

   [ERROR DRT-1231] Pin u_front.u_row_assembly.g_row\[1\].g_byte\[18\].stored\[4\]$_DFF_P_/SI does not have access point

and the repair's route started again from the repaired database, as it is written to. After two hours it
was at 654 markers and the session ended. The lane's repair now routes every net again from its guides,
one whole detailed route, on 14 threads because nothing runs beside it in the full build (commit e0fe0fb).
That route took 45 minutes and ended with no marker (18,665, 3,362, 2,650, 176, 42 and 0 markers by pass),
and the repair's own reading after it was::

   repaired:
   worst slack max 19.8
   worst slack min 10.4
   [INFO FLW-0702] repaired: 0 slew and 0 capacitance violations

``signoff run signoff/lfa_lane.toml`` on the lane's final database passed 27 checks and failed two::

   FAIL  clocks       9 of 10 items passed
         fail port_skew/func/SS/clk: 0.052312 ns (at most 0.04798), u_bank.g_macro[0].u_sram.we$_SDFF_PN0_/CLK at 0.3283, mean 0.276; 2 of 643 port registers over
   SIGNOFF FAIL lfa_lane (not signed off): 27 passed; failed: clocks, record

``record`` failed because ``runs/signoff.csv`` still held run 031's lane, and its lane rows now hold this
run's figures (setup +19.8 ps at SS, hold +10.4 ps at FF, 48,723 cells, wire length 437,144 um).

The two late port registers are the last flops of scan chains 9 and 10, which drive ``scan_out`` and are
timed as ports in functional mode. Stitching ends a chain at the far end of its stripe before the clock
tree exists, and these two ended beside the SRAMs on the lane's latest leaves (``clknet_leaf_37`` and
``clknet_leaf_39``, 328.3 and 327.3 ps, fed over about 65 um from ``clkbuf_4_7_0``), while the port
registers average 276.0 ps. Release 1.1's lane had ended its chains elsewhere. The miss stands in
``signoff/pending``, and run 034 moves the chain ends after the tree.

The top was built from commit e0fe0fb on this lane and the packer, on 8 threads, in 1 hour 52 minutes to
its views. Its outline is 440.748 x 445.230 um (196,234 um2 against the goal of 196,300), because the lanes
are 4.3 um taller. Detailed routing took 36 minutes and ended with no marker. The post-route repair set
the partitions' clock offsets on the extracted routes and added 142 delay cells for short hold endpoints,
then routed every net again (36 minutes, no marker)::

   [INFO FLW-0721] u_lane0: +2.0 ps from the top's mean at SS and -2.7 ps at FF, +0 delay buffers
   [INFO FLW-0721] u_lane1: +3.6 ps from the top's mean at SS and -17.3 ps at FF, +1 delay buffers
   [INFO FLW-0721] u_lane2: -14.5 ps from the top's mean at SS and -9.8 ps at FF, +1 delay buffers
   [INFO FLW-0721] u_lane3: -9.6 ps from the top's mean at SS and -24.0 ps at FF, +2 delay buffers
   [INFO FLW-0721] u_packer: +1.1 ps from the top's mean at SS and -23.7 ps at FF, +1 delay buffers
   [INFO FLW-0716] 142 delay cells for short hold endpoints, 2 of them in front of a gate input, 0 endpoints short of setup

The threshold-voltage trim found nothing to swap. ``signoff run signoff/oxpecker_lfa.toml``::

   FAIL  levels       0 of 2 items passed
         fail lfa_packer: build/signoff_runs/lfa_packer/report.json says PASS, but changed since: rtl/lfa_cfg_cdc.sv, rtl/lfa_status_cdc.sv
         fail lfa_lane: build/signoff_runs/lfa_lane/report.json says OPEN [open: listed at the block's level]
   FAIL  record       19 of 21 items passed
         fail excepted_endpoints: 320, recorded as 312 (within 0.02)
         fail synth_cells: 15141, recorded as 16379 (within 328)
   SIGNOFF FAIL oxpecker_lfa (not signed off): 28 passed; failed: levels, record

Every check of the top's own layout passed: setup +12.5 ps at SS (``eg_ready`` into ``eg_bytes[2]``), hold
+4.9 ps at FF (inside the egress), port register skew 37.1 ps, IR drop 0.98%, DRC and LVS. The packer's
sign-off had run before the crossing mends reached the bench, which every level's sign-off runs, and its
second run passed (SIGNOFF PASS, 28 passed). The lane is OPEN, which ``signoff/pending`` now lists at the
top's level too. The top's own cells went from 16,379 to 15,141 with the output gates of run 032, and the
record now holds this run's top figures. The top's sign-off was not run a second time.

Own checks and flat timing
--------------------------

``make own-checks`` passed: the scan flush through all 166 chains (318 shifts), the four-state check,
utilization (52.95% and 52.05%), SLVT share (0% at every level), the floorplan check and clock skew.
``make flat-timing`` failed::

   flat_timing: func slow setup: WNS -6.0 ps, 6 endpoints
   flat_timing: edge top / u_lane1: clock arrivals +43.9 ps apart at SS
   flat_timing: edge top / u_lane2: clock arrivals +30.7 ps apart at SS
   flat_timing: edge top / u_lane3: clock arrivals +48.8 ps apart at SS
   flat_timing: edge top / u_packer: clock arrivals +33.3 ps apart at SS
   FLAT TIMING FAIL (5)

Hold is met everywhere (+3.8 ps at FF), every path inside a level and across a partition edge meets setup,
and every macro reads in 7 cycles. The six setup misses are ``eg_ready`` into the egress byte-count
registers, timed from the register nearest the mean of all levels' registers (``u_lane1/rd_data[162]``, at
580.9 ps in the launch path), which now sits about 57 ps after the top's mean (523.5 ps). The lanes'
registers average 530.8 to 551.6 ps at SS, because the repair's delay buffers at the lanes' clock pins were
chosen at FF, where the lanes were 17 to 24 ps early, and make lanes 1 and 3 late at SS. The same offsets
put the registers on four top-partition edges 30.7 to 48.8 ps apart at SS, while the top's own registers
on those edges sit about 15 ps before the top's mean. In release 1.1 the edges were within 27.9 ps. The
repair's choice of offsets has to weigh both corners; that is the next change to the top's flow.

A read-only probe on the top's final database (registers reached from each partition's pins through the
top's logic, with the extracted parasitics) shows where the repair's reference goes wrong. It compares each
partition with the top's mean, while the top's own registers on the partition edges run early, and more so
at FF:

.. list-table::
   :header-rows: 1

   * - Partition
     - top edge registers
     - their offset from the top's mean, SS / FF
     - partition after the edge registers, SS / FF
   * - ``u_lane0``
     - 19
     - -14.5 / -21.6 ps
     - +16.1 / +18.2 ps
   * - ``u_lane1``
     - 19
     - -16.0 / -35.5 ps
     - +35.9 / +27.2 ps
   * - ``u_lane2``
     - 19
     - -14.2 / -21.7 ps
     - +21.8 / +23.3 ps
   * - ``u_lane3``
     - 19
     - -18.0 / -36.8 ps
     - +40.7 / +30.8 ps
   * - ``u_packer``
     - 318
     - -15.9 / -19.5 ps
     - +33.4 / +4.6 ps

So the pads that the repair added at FF moved lanes 1 and 3 away from the registers they talk to at both
corners. Taking them out helps those edges, but the lanes also meet the packer (within 18.7 ps at SS now)
and the matcher ports (``ports -> u_lane1`` +27.4 ps at SS), which an earlier lane clock costs. The next
top build needs either the edge registers on the top's mean or a repair that judges every edge of a
partition at both corners; neither has been tried.

Not run in this record: a second sign-off of the top, ``signoff run --release`` on any level, and the
top on run 034's lane.
