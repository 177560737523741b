035: top on run 034's lane, partition clocks set against their edge registers
===========================================================================

Run 033's flat timing put the registers on four top-partition edges 30.7 to 48.8 ps apart at SS (limit
30 ps) and missed setup on ``eg_ready`` by 6.0 ps. A probe of its routed top (run 033 record) showed the
top's own registers on each partition edge 14 to 18 ps ahead of the top's mean at SS and 20 to 37 ps
ahead at FF. The global-route balance and the post-route repair had set each partition's clock against
that mean, so the pads they added at lanes 1 and 3 and at the packer moved those partitions away from the
registers they exchange data with.

Grouping the top's registers by their clock branch on run 033's final database shows where the mean
comes from. The 16 egress entry gates (4,208 registers) set it. The trunk branch at the packer's foot
(338 registers, among them the edge registers of lanes 1 and 3 and 52 of the packer's) ran 16.8 ps early
at SS and 36.4 ps at FF, and the slice gate (263 of the packer's edge registers) 15.2 and 15.8 ps. At the
tree step the same branch was estimated 12.9 ps late at SS and 10.7 ps early at FF, so the routes moved
it by about 30 ps against the entry gates' long branches.

Fix (commits ce5f66e and 262f957): ``clock_latency.tcl`` traces each partition's edge registers in the top
(reached from its outputs and reaching its inputs through logic only: 19 for each lane and 317 for the
packer, as many as flat timing counts on those edges), and both the global-route balance and the
post-route repair now choose the pad counts of all five partitions together. The choice weighs, in this
order, an SS offset over 30 ps between a partition and its edge registers or between a lane and the
packer (which flat timing fails), an offset from the top's mean over 30 ps at SS or 15 ps at FF (the plan's
edge budget, which ``make clock-skew`` checks), the largest share of any budget, and the number of changes.
On run 033's final database this choice takes out one pad each at lanes 1 to 3 and the packer, which puts
every edge within 30 ps at SS in the repair's own measure, while lane 1 and the packer stay 18 and 25 ps
early at FF against the top's mean, because the top's own edge registers are that early.

The top was built again on run 034's lane (whose views changed with its scan chain ends) from synthesis,
on 8 threads.

At global route the balance found::

   [INFO FLW-0611] u_lane0 before: -19.9 ps from its 19 edge registers at SS and -2.1 ps at FF, -20.2 and -11.8 ps from the top's mean
   [INFO FLW-0611] u_lane1 before: -18.6 ps from its 19 edge registers at SS and -5.1 ps at FF, -0.6 and -13.5 ps from the top's mean
   [INFO FLW-0611] u_lane2 before: -14.1 ps from its 19 edge registers at SS and +2.6 ps at FF, -15.7 and -7.7 ps from the top's mean
   [INFO FLW-0611] u_lane3 before: -27.4 ps from its 19 edge registers at SS and -8.0 ps at FF, -11.1 and -17.7 ps from the top's mean
   [INFO FLW-0611] u_packer before: -10.5 ps from its 317 edge registers at SS and -13.5 ps at FF, -1.7 and -18.5 ps from the top's mean
   [INFO FLW-0614] round 1: delay buffers at the partition clock pins u_lane0 1 u_lane1 0 u_lane2 1 u_lane3 1 u_packer 1
   [INFO FLW-0614] round 2: delay buffers at the partition clock pins u_lane0 0 u_lane1 0 u_lane2 -1 u_lane3 0 u_packer 0
   [INFO FLW-0612] u_lane0 after: +1.7 ps from its 19 edge registers at SS and +9.5 ps at FF, +1.4 and -0.3 ps from the top's mean
   [INFO FLW-0612] u_lane1 after: -18.6 ps from its 19 edge registers at SS and -5.1 ps at FF, -0.6 and -13.5 ps from the top's mean
   [INFO FLW-0612] u_lane2 after: -11.9 ps from its 19 edge registers at SS and +4.3 ps at FF, -13.5 and -6.0 ps from the top's mean
   [INFO FLW-0612] u_lane3 after: -11.3 ps from its 19 edge registers at SS and +0.9 ps at FF, +5.0 and -8.8 ps from the top's mean
   [INFO FLW-0612] u_packer after: +6.2 ps from its 317 edge registers at SS and -3.9 ps at FF, +15.0 and -9.0 ps from the top's mean

The flow's own reading after the global route's repair was -9.6 ps setup and +1.3 ps hold (run 033: -32.5
and +1.7 ps; the flow times ``scan_en``, which sign-off holds by case analysis).

The global-route step ran with the first version of the choice (commit ce5f66e), which had no term for
the top's mean; the post-route repair ran with the second. On the detailed route (0 markers after
33.7 minutes) the repair read +5.4 ps setup and +1.8 ps hold and found::

   [INFO FLW-0721] u_lane0 before: +13.7 ps from its 19 edge registers at SS and +17.6 ps at FF, +8.2 and +4.3 ps from the top's mean
   [INFO FLW-0721] u_lane1 before: -4.6 ps from its 19 edge registers at SS and +4.0 ps at FF, -3.8 and -18.3 ps from the top's mean
   [INFO FLW-0721] u_lane2 before: -3.0 ps from its 19 edge registers at SS and +10.1 ps at FF, -8.6 and -2.8 ps from the top's mean
   [INFO FLW-0721] u_lane3 before: -1.5 ps from its 19 edge registers at SS and +6.7 ps at FF, -2.8 and -17.1 ps from the top's mean
   [INFO FLW-0721] u_packer before: +5.8 ps from its 317 edge registers at SS and -7.5 ps at FF, +10.1 and -15.5 ps from the top's mean
   [INFO FLW-0723] delay buffers at the partition clock pins u_lane0 0 u_lane1 1 u_lane2 1 u_lane3 1 u_packer 1

Every edge was then within 30 ps at SS, so the pads went to lanes 1 and 3 and the packer for the top's
mean at FF (lane 2's pad keeps it beside the packer).

The repair then added 5 hold delay cells and routed every net again from its guides (34 minutes, no marker).
Its own reading afterwards was +3.2 ps setup and +8.6 ps hold, with no slew violation.

Sign-off
--------

``signoff run signoff/oxpecker_lfa.toml`` on this database, with run 034's lane (SIGNOFF PASS) and run 033's
packer (SIGNOFF PASS), passed every check, its levels and its record against run 033's figures among
them::

   PASS  levels       2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS oxpecker_lfa: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Top sign-off
     - run 033
     - run 035
   * - verdict
     - FAIL (levels, record)
     - PASS
   * - worst setup at SS
     - +12.5 ps (``eg_ready`` into ``eg_bytes[2]``)
     - +3.7 ps (``scan_out[105]`` from ``u_lane3/scan_out[9]``, functional mode); ``eg_ready`` +9.6 ps
   * - worst hold at FF
     - +4.9 ps
     - +8.6 ps
   * - port skew (worst corner)
     - 37.1 ps at FF
     - 23.8 ps at FF
   * - static IR drop, worst rail
     - 0.98%
     - 0.98%
   * - die area, wire length
     - 196,234 um2, 248,667 um
     - 196,234 um2, 247,681 um

Own checks and flat timing
--------------------------

``make own-checks`` passed: the scan flush (166 chains, 318 shifts), the four-state check, utilization,
SLVT share, floorplan and clock skew. The clock skew report puts the partitions +8.5 to +27.7 ps from the
top's mean at SS and -9.4 to +9.0 ps at FF, all within the plan's 30 and 15 ps.

``make flat-timing`` failed on one item::

   flat_timing: func slow setup: WNS -9.2 ps, 24 endpoints
   FLAT TIMING FAIL (1)

Every partition edge now lies within the 30 ps window at SS, and every path across an edge meets setup
and hold at both corners:

.. list-table::
   :header-rows: 1

   * - Edge (clock arrival of its registers at SS, B - A)
     - run 033
     - run 035
   * - ``top / u_lane0``
     - +24.4 ps
     - +20.7 ps
   * - ``top / u_lane1``
     - +43.9 ps
     - +16.9 ps
   * - ``top / u_lane2``
     - +30.7 ps
     - +26.6 ps
   * - ``top / u_lane3``
     - +48.8 ps
     - +22.3 ps
   * - ``top / u_packer``
     - +33.3 ps
     - +23.5 ps
   * - ``u_packer / u_lane0`` to ``u_lane3``
     - -18.7 to -3.7 ps
     - -23.7 to -19.1 ps
   * - worst setup at SS / hold at FF across all levels
     - -6.0 / +3.8 ps
     - -9.2 / +3.4 ps

The 24 failing endpoints are ``eg_ready``'s: ``eg_bytes[0]`` to ``[5]``, ``eg_last``, ``eg_valid`` and
the enables of the 16 output clock gates. The top's own sign-off times the same paths from the top's
register mean and finds +9.6 ps. Flat timing counts the 624 ps from the register nearest the mean of all
levels' registers, here ``u_lane2/g_hash[1].u_xxhash.g_round[0].head_carry[17]`` (563.5 ps late arrival
at SS), and about 32,000 of the chip's 41,000 registers are the lanes'. At SS the lanes sit +8.5 to +13.9
ps after the top's mean and the packer +27.7 ps, so the reference moves about 19 ps after the top's own,
and the capture register ``eg_bytes[4]`` sits on the trunk branch that ended 6.3 ps early at SS.

The pads that the repair added for FF cost this. Without them lanes 1 and 3 and the packer would have
been 15.5 to 18.3 ps early at FF against the top's mean (budget 15 ps), and by the register counts the
flat reference would have sat about 10 ps earlier. Delay buffers of one flavour cannot serve both
corners here. A BUFx4f adds 15.5 ps at SS and 10.0 ps at FF, while the partitions end 4 to 33 ps later at
SS than at FF against the top's mean (lanes 0 and 2 about 4 ps, lanes 1 and 3 about 21 ps, the packer
33 ps). A pad of the SLVT flavour instead of the LVT one moves SS more than FF, which is the lever left.

A read-only probe on this run's final database, with the SLVT buffer's LEF and Liberty read in, swapped
every pad in front of each partition clock pin to ``BUFx4f_ASAP7_75t_SL`` and measured each partition
against the top's mean on the extracted routes:

.. list-table::
   :header-rows: 1

   * - Partition
     - pads
     - SS before / after
     - FF before / after
     - per pad, SS / FF
   * - ``u_lane0``
     - 1
     - +8.5 / +4.7 ps
     - +4.5 / +3.2 ps
     - -3.8 / -1.2 ps
   * - ``u_lane1``
     - 6
     - +11.7 / -5.7 ps
     - -9.4 / -14.6 ps
     - -2.9 / -0.9 ps
   * - ``u_lane2``
     - 1
     - +13.5 / +9.6 ps
     - +9.0 / +7.8 ps
     - -3.9 / -1.2 ps
   * - ``u_lane3``
     - 6
     - +13.9 / -3.7 ps
     - -7.4 / -12.7 ps
     - -2.9 / -0.9 ps
   * - ``u_packer``
     - 6
     - +27.7 / +10.8 ps
     - -5.3 / -10.3 ps
     - -2.8 / -0.8 ps

Weighted by register counts, that moves the mean of all registers at SS from about 11.6 ps to about 1.8
ps after the top's mean, about half of the 19 ps that ``eg_ready`` loses in flat timing, with every
partition still within 15 ps at FF. The same swap was then timed flat: a copy of the top's final netlist with those 20 pads changed to
the SLVT cell, with the same parasitics (the cells share their pins), through ``flow/flat/flat_timing.py
--results oxpecker_lfa=COPY``::

   Mode   Corner  Setup WNS  Setup TNS  Setup misses  Hold WNS  Hold TNS  Hold misses
   func   slow    +0.9       0.0        0             +29.1     0.0       0
   func   fast    +145.8     0.0        0             -1.3      -9.1      13

``eg_ready`` meets setup by 0.9 ps, every edge stays within 30 ps at SS (-24.4 to +22.1 ps), and 13
packer-to-top paths into the egress slice register miss hold at FF by up to 1.3 ps, which the top's own
post-route repair sees and would mend with delay cells. The top loads no SLVT cell today, so using this
needs the buffer in the top's cell lists and GDS, the choice of flavour in the offset step, and a top built
again; it has not been tried in a build, and 0.9 ps leaves no margin for the differences a build brings.

Not run in this record: ``signoff run --release`` on any level, and a top built in one go from commit
262f957, whose global-route step would choose other pads (all five partitions +1 in round 1, from the
same logged figures, recomputed outside the flow).
