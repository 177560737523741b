021: all levels rebuilt, egress skid register, repair margins
============================================================

The build folder of runs 017 to 020 was lost, so every level was built again from synthesis, with the
fixes below taken into the same pass. Each level ran on 8 threads (the packer on 4), from the checkout as
committed at the time each stage started.

Partitions
----------

The lane and the packer kept their RTL and floorplans. Their repair after the clock tree and after global
routing now aims below the limits: a 20% slew margin, and 15 ps (lane) and 12 ps (packer) of hold margin,
because sign-off read the lane's hold 14 ps below the flow's last figure in run 017, and flat timing reads
hold inside a block a few picoseconds worse again. Both were placed with the flow of commit ad99aba
(without the slew margin in placement) and built from the clock tree on with that of d0c966a.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, run 017
     - Lane, run 021
     - Packer, run 018
     - Packer, run 021
   * - setup at SS
     - +21.2 ps
     - +6.9 ps
     - +29.6 ps
     - +40.3 ps
   * - hold at FF
     - -8.4 ps (20 endpoints)
     - +3.9 ps
     - +2.1 ps
     - +6.4 ps
   * - slew at SS (limit 0.32 ns)
     - 0.383 ns on 9 pins
     - 0.336 ns on 44 pins
     - 0.336 ns on 3 pins
     - pass
   * - hold cells at the clock tree
     - 1,616
     - 981
     -
     -
   * - detailed routing
     - 68 min, 23.1 GB, 0 markers
     - 55 min, 23.1 GB, 0 markers
     -
     - 0 markers
   * - IR drop, power
     - 0.31%, 64.0 mW
     - 0.29%, 63.9 mW
     - 0.17%, 6.2 mW
     - 0.17%, 6.2 mW
   * - verdict
     - OPEN
     - OPEN (slew, aspect goal)
     - OPEN (slew)
     - PASS

The packer's first sign-off of this run failed only because its slew row in ``signoff/pending`` no longer
matched a miss. With the row removed, ``signoff run signoff/lfa_packer.toml -j 4 --record`` gave::

   SIGNOFF PASS lfa_packer: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The lane's 44 slew pins all hang on one net: ``net9775``, a BUFx3 (``place9776``) driving the A2 inputs of
76 AO22 cells at x 25 to 39 um, y 82 to 88 um::

   fail slew/func/SS: 44 pins over; worst _54574_/A2 0.3361 ns (at most 0.32)

Global routing's estimate left it inside the 20% margin, so it is a post-route miss of the kind the repair
stage is for.

Post-route repair on the lane
-----------------------------

The repair stage (``flow/common/eco.tcl``) now routes only the nets whose pins changed, with the detailed
route around them kept, and takes the wire of any net on which the router stops for a pin without access
point. It aims just inside the limits (5% slew margin, 3 ps of hold), so that it changes little. It was
tried on a copy of the lane's detailed route, on 4 threads. Before it, the flow's own reading of the
extracted route was setup +6.9 ps, hold +7.7 ps and 44 slew violations. The repair changed 190 nets and 96
cells, and the router started from the route with those 190 nets open::

   [INFO FLW-0708] 190 changed nets routed again
   [INFO DRT-0199]   Number of violations = 976.
   [INFO DRT-0199]   Number of violations = 660.

The router then stopped in its third iteration, on a net the repair had not touched::

   [ERROR DRT-1231] Pin u_front.u_row_assembly.g_row\[0\].g_byte\[3\].stored\[7\]$_DFF_P_/SI does not have access point

Each iteration took about 15 minutes on the whole lane, so after 50 minutes the stage was no cheaper than a
new detailed route, and it was stopped. The stage's retry on such a stop did not fire, because the error
carries only its number; it now reads the pin from the log line before it, which has not been run yet. The
lane's final database is its detailed route without the repair, and its slew row stays in
``signoff/pending``. Routing every net again from its guides (``ECO_REROUTE=all``), about an hour on the
lane, and a fanout bound in the flow's repair before routing are the next two attempts.

Top: egress ready path
----------------------

Run 019 missed setup from ``eg_ready`` by 19.4 ps into the egress read pointer. A scratch top placed on the
partitions' placed views showed why: synthesis had folded ``pop`` into the pointer's carry chain (five gates
after the input buffer), the single gate of the 256 output registers was clocked about 150 ps before them,
and the input buffer stood 40 um from its pin (42 ps on the port wire alone)::

   eg_ready (in)                        41.7   665.7
   input113/Y (BUFx2_ASAP7_75t_R)        54.1   719.8
   ...
   u_egress.read_pointer[3]$_SDFFE_PN0P_/D      915.2   slack -13.1

Three changes followed, each judged on the top's clock tree of this run:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Worst ``eg_ready`` setup at the clock tree
   * - 021a
     - skid register, so the FIFO pops only on registered state; one clock gate for each 16 bits of the
       skid and output registers; port buffers moved onto their pins; one balance aim for every group
     - -41.1 ps at the skid gates' enables, whose clock came 150 ps before their registers
   * - 021b
     - skid and output registers load through enable multiplexers on the free-running clock
     - -51.7 ps: the load enable fans out to 526 registers (three buffer levels and two mux levels after
       two gates), and the capture registers see the early clock with 5% OCV on a 520 ps tree
   * - 021c
     - the registers that capture ``eg_ready`` aimed 25 ps after the mean again, as in run 019
     - -8.8 ps (-12.6 ps at global route)

021c went on to detailed routing (26 min, 17.7 GB, no marker) and sign-off.

Top sign-off
------------

``signoff run signoff/oxpecker_lfa.toml -j 8 --record`` on 021c, with the pending rows of run 019. It ended
SIGNOFF FAIL, because the setup row no longer matched a miss, hold now missed at SS and TT as well, and the
levels check found both partition runs older than the egress RTL. The rows were brought up to date, the
packer's run was repeated, and the top's run was started again with them. That repeat left slack, electrical,
levels and goals open as listed, but ended SIGNOFF FAIL because its power and IR checks found no packer
report: the packer's repeat ran beside it and had emptied its folder. The first run's figures below stand,
and a clean repeat of the top's run is still to be made.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 019
     - Run 021
   * - setup at SS (registers and inputs)
     - -19.4 ps, 4 endpoints behind ``eg_ready``
     - pass
   * - output setup at SS
     - -10.7 ps at ``eg_last``
     - -3.6 ps at ``eg_data[206]``, 1 of 472
   * - hold at FF / TT / SS
     - -7.0 ps (5 endpoints) / pass / pass
     - -26.3 ps (111 endpoints) / -23.2 ps / -23.1 ps, all from ``eg_ready`` into the skid register
   * - slew at SS
     - 0.408 ns on 8 pins
     - 0.413 ns on 9 pins (the long-wire buffer ``wire5285`` and ``u_sequencer.edge_raw_size``)
   * - clock and port register skew, IR drop
     - pass, 0.77%
     - pass, 0.80% (268.3 mW)
   * - routing, LVS, DRC (sampled), equiv, rtl, crossings, gatesim, mutants
     - pass
     - pass

The hold misses come from the same trade as the setup fix. ``eg_ready`` has 0 ps of hold outside, and its
capture registers are clocked 25 ps after the mean, so its shortest path into the skid register must be
longer than about 26 ps more at FF, while its longest path meets setup only with that late clock. With 5% OCV
on a 520 ps tree there is no window left for both. The next attempt is a path from ``eg_ready`` of one
late-select multiplexer per register, with both candidates worked out ahead, so that no late clock is needed.
Synthesis folds such a structure back into an enable (``opt_dff``), so the candidates must reach the
registers through a wrapper that synthesis keeps.

Flat timing and own checks
--------------------------

``make flat-timing`` ends ``FLAT TIMING FAIL (12)``::

   func slow setup: WNS -17.3 ps, 1 endpoints
   func fast hold: WNS -42.1 ps, 736 endpoints
   edge u_packer / u_lane3: clock arrivals -31.2 ps apart at SS

The worst hold is the same ``eg_ready`` path. The lanes' edge registers now lie 8 to 31 ps before the
packer's and 8 to 24 ps before the top's at SS (41 to 85 ps in run 020). The views now carry each
partition's mean register latency (256.5 ps for the lane and 281.9 ps for the packer at SS), which the top's
balance aims at. Every macro reads in 7 cycles.

``make -k own-checks``: scan flush (166 chains, 317 shifts), four-state reset, utilization (53.20% and
52.05%), SLVT share (0% at every level) and the floorplan check pass. ``make clock-skew`` passes at SS
(partitions -16.1 to +2.1 ps from the top's mean) and fails at FF, where u_lane1 and u_lane3 are 17.1 and
24.0 ps early against 15 ps.
