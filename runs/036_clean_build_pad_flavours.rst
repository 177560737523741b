036: partition clock pads chosen for both corners, main built from a clean checkout
===================================================================================

Run 035's flat timing missed ``eg_ready`` setup by 9.2 ps at SS on 24 endpoints, where the top's own
sign-off met the same paths with +9.6 ps. Flat timing counts every port budget from the register nearest
the mean clock arrival of all levels' registers, and 32,012 of the chip's 40,928 registers on ``clk`` are
the lanes'. The post-route repair had added LVT delay buffers (``BUFx4f_ASAP7_75t_L``) at the partition
clock pins until every partition lay within the plan's 15 ps of the top's mean at FF. Each such pad adds
15.5 ps at SS and 10.0 ps at FF, so at SS the partitions ended 8.5 to 27.7 ps after the top's mean and the
flat reference about 19 ps after it. The offset choice weighed the partition edges and the plan's budget,
but not where that reference lands.

The mend (commits 90fc7d7 and aa24cf2)
--------------------------------------

``flow/oxpecker_lfa/clock_latency.tcl`` now chooses, for each partition clock pin, how many pads it has
and whether they are all LVT or all SLVT (``BUFx4f_ASAP7_75t_SL``: 12.6 ps at SS and 9.1 ps at FF, from
run 035's probe, so a swap moves a partition -2.9 ps at SS and -0.9 ps at FF). The global-route balance
(``grt_balance.tcl``, two rounds) and the post-route repair (``eco_clock.tcl``) search every combination for
the five partitions together. The key, compared in this order:

1. what flat timing fails: an SS offset over 30 ps between a partition and the top registers on its edges
   or between a lane and the packer, and the predicted flat reference outside its budget;
2. an offset from the top's mean over 30 ps at SS or 15 ps at FF (the plan's edge budget, which
   ``make clock-skew`` checks);
3. the largest share of any of those budgets;
4. the number of pads added, taken out or swapped.

The flat reference is predicted as the register-count-weighted mean of each partition's latency against
the top's mean: the lanes' and the packer's counts come from their final netlists (8,003 and 3,395 in this
build), the top's from its own registers on ``clk`` (5,521). On run 035, flat timing put the partitions 4.0
to 6.3 ps later at SS and about 2 ps later at FF than the prediction from their views' latencies, so the
choice aims the prediction at -5.0 ps at SS and -2.0 ps at FF from the top's mean, and holds it within 4 ps
and 5 ps of that aim. Those two budgets keep the reference within a few ps of where the top's own sign-off
counts from, which leaves ``eg_ready`` (+9.6 ps in the top's sign-off of run 035) and the ports' hold at FF
(repaired to 9 ps, ``ECO_HOLD_MARGIN``) their margin.

On run 035's final database, read again with the new scripts (a probe, nothing written), the choice was
7 SLVT pads at the packer, 6 SLVT pads at lanes 1 and 3 and none at lanes 0 and 2, with the predicted
reference moving from +11.6 ps to -1.7 ps at SS and from -1.1 to -6.8 ps at FF; swapping the existing pads
in place alone read as the prediction said (lane 1 +11.7 to -5.7 ps at SS, lane 3 +13.9 to -3.7 ps, the
packer +27.7 to +10.8 ps).

The top now reads the SLVT buffer LEF, its Liberty at SS, FF and TT, and its GDS. Synthesis reads none of
them, and ``DONT_USE_CELLS`` (which the level's ``config.mk`` now sets over the platform's) bars every SLVT
cell from the flow's repairs. Pads are inserted as LVT cells and take their flavour by ``swapMaster``.

A trial of the top to global route (on runs 033 and 034's partitions, 4 threads, ``build/top_try``) found
two leaks, both mended before the build below (commit aa24cf2):

* the stock detailed-placement step reads no list of barred cells, so the setup repair in its hook put
  six placement buffers in SLVT; the top's hook now bars the SLVT cells itself;
* the hold repairs freed every ``HB*xp67`` delay cell, SLVT ones included, and one port buffer became an
  SLVT delay cell; they now free the LVT and RVT ones only.

The post-route repair's threshold-voltage swap on the worst setup paths (``common/eco.tcl``) now takes a
faster flavour only where the session has its Liberty, since the top has the SLVT LEF of every cell but
the Liberty of the buffers only. For the lane and the packer, which load no SLVT cell, each of these
changes selects the same cells as before. After them the trial had SLVT cells at its 18 partition clock
pads only, and read +5.4 ps setup and +1.4 ps hold in functional mode after global route, as run 035 did.

The build
---------

Run 036 is one ``make signoff`` in a fresh clone with an empty build folder. The clone was made of
commit 3dfe823 at 13:50, where ``make partition-views`` built the lane and the packer; it was then brought
to commit aa24cf2 (the mend), where ORFS found no stage of either partition out of date, and ``make
signoff`` ran from 17:18 (``make signoff SIGNOFF_JOBS=8 FLAT_RUN=...``). Between the two commits the
partitions' scripts changed only in the three places above, which select the same cells for a level that
loads no SLVT cell. The partitions came out equal to runs 033 (packer) and 034 (lane): the same placed,
routed and final databases, final netlists and views, byte for byte (only the GDS and SPEF files differ, by
the dates written into them). The top started from synthesis on those views, on 8 threads.

At global route the balance found the partitions as run 035 had, and chose SLVT pads for the packer and
lane 3 (two rounds)::

   [INFO FLW-0611] u_lane0 before: -19.9 ps from its 19 edge registers at SS and -2.1 ps at FF, -20.2 and -11.8 ps from the top's mean
   [INFO FLW-0611] u_lane1 before: -18.6 ps from its 19 edge registers at SS and -5.1 ps at FF, -0.6 and -13.5 ps from the top's mean
   [INFO FLW-0611] u_lane2 before: -14.1 ps from its 19 edge registers at SS and +2.6 ps at FF, -15.7 and -7.7 ps from the top's mean
   [INFO FLW-0611] u_lane3 before: -27.4 ps from its 19 edge registers at SS and -8.0 ps at FF, -11.1 and -17.7 ps from the top's mean
   [INFO FLW-0611] u_packer before: -10.5 ps from its 317 edge registers at SS and -13.5 ps at FF, -1.7 and -18.5 ps from the top's mean
   [INFO FLW-0615] before: register mean of all levels -9.4 ps from the top's mean at SS and -11.5 ps at FF, ...
   [INFO FLW-0614] round 1: pads and flavour at the partition clock pins u_packer {5 SL} u_lane0 {0 L} u_lane1 {6 L} u_lane2 {0 L} u_lane3 {6 SL} ...
   [INFO FLW-0614] round 2: pads and flavour at the partition clock pins u_packer {5 SL} u_lane0 {0 L} u_lane1 {7 SL} u_lane2 {0 L} u_lane3 {6 SL} ...
   [INFO FLW-0612] u_lane0 after: -19.9 ps from its 19 edge registers at SS and -2.1 ps at FF, -20.2 and -11.8 ps from the top's mean
   [INFO FLW-0612] u_lane1 after: -4.9 ps from its 19 edge registers at SS and +8.2 ps at FF, +13.0 and -0.2 ps from the top's mean
   [INFO FLW-0612] u_lane2 after: -14.1 ps from its 19 edge registers at SS and +2.6 ps at FF, -15.7 and -7.7 ps from the top's mean
   [INFO FLW-0612] u_lane3 after: -13.1 ps from its 19 edge registers at SS and +4.6 ps at FF, +3.2 and -5.1 ps from the top's mean
   [INFO FLW-0612] u_packer after: -8.2 ps from its 317 edge registers at SS and -8.3 ps at FF, +0.6 and -13.3 ps from the top's mean
   [INFO FLW-0616] after: register mean of all levels -3.8 ps from the top's mean at SS and -6.0 ps at FF, ...

118 partition edge endpoints under 15 ps of hold slack got a delay cell (run 035: 74, with the partitions
later at FF). The flow's own reading after the global route's repair, with ``scan_en`` timed, was
-25.3 ps (two ``scan_en`` endpoints; run 035: -9.6 ps) and +1.3 ps hold.

The detailed route took 47 minutes (run 035: 33.7, here beside the partitions' sign-off runs) and ended
with no marker. On the extracted routes the post-route repair found the packer 19.4 ps early at FF
against the top's mean (budget 15 ps) and chose::

   [INFO FLW-0721] u_lane0 before: -7.4 ps from its 19 edge registers at SS and +6.3 ps at FF, -12.4 and -6.8 ps from the top's mean
   [INFO FLW-0721] u_lane1 before: +8.3 ps from its 19 edge registers at SS and +16.5 ps at FF, +10.1 and -4.8 ps from the top's mean
   [INFO FLW-0721] u_lane2 before: -3.1 ps from its 19 edge registers at SS and +10.1 ps at FF, -8.5 and -2.8 ps from the top's mean
   [INFO FLW-0721] u_lane3 before: -3.6 ps from its 19 edge registers at SS and +10.1 ps at FF, -4.4 and -13.3 ps from the top's mean
   [INFO FLW-0721] u_packer before: -8.7 ps from its 317 edge registers at SS and -11.8 ps at FF, -3.9 and -19.4 ps from the top's mean
   [INFO FLW-0724] before: register mean of all levels -3.3 ps from the top's mean at SS and -7.0 ps at FF, ...
   [INFO FLW-0723] pads and flavour at the partition clock pins u_packer {6 SL} u_lane0 {0 L} u_lane1 {6 L} u_lane2 {0 L} u_lane3 {6 SL} ... reference predicted -1.3 ps at SS, -7.0 at FF
   [INFO FLW-0722] clock_pad_route_45682 taken out in front of u_lane1/clk
   [INFO FLW-0725] 7 pads swapped to another flavour in place

So the block ends with 18 pads: 6 LVT at lane 1, 6 SLVT at lane 3 and 6 SLVT at the packer, none at
lanes 0 and 2. The repair then added 5 hold delay cells and routed every net again from its guides.

The repair's own reading afterwards was +1.9 ps setup and +8.0 ps hold (``scan_en`` timed), with no slew
or capacitance violation, and the per-corner trim found nothing to swap.

Flat timing
-----------

``flow/flat/flat_timing.py`` on this build's final netlists and parasitics (first run beside the top's
sign-off into ``build/flat036_early``, then by ``make signoff`` itself, with the same report) passed every check::

   Mode   Corner  Setup WNS  Setup TNS  Setup misses  Hold WNS  Hold TNS  Hold misses
   func   slow    +2.4       0.0        0             +29.0     0.0       0
   func   fast    +150.5     0.0        0             +3.0      0.0       0
   shift  slow    +362.4     0.0        0             +29.0     0.0       0
   shift  fast    +644.1     0.0        0             +3.0      0.0       0

   Verdict
     every check passed

The worst setup path is still ``eg_ready`` into the top (ports to top +2.4 ps at SS; run 035: -9.2 ps on
24 endpoints). The worst hold path at FF is ``scan_in[153]`` into an egress entry register's scan input
(+3.0 ps), then the packer into the top (+3.2 ps; run 035 +3.4 ps). The mean
register arrivals at SS were top 506.8 ps, packer 520.8 ps and lanes 498.0, 525.4, 502.3 and 507.4 ps, so
the register mean of all levels lay about +2.3 ps after the top's at SS (run 035: about +16.5 ps), against
the -1.3 ps that the repair predicted; at FF it lay about -5.6 ps from the top's (predicted -7.0 ps).

.. list-table::
   :header-rows: 1

   * - Edge (clock arrival of its registers at SS, B - A)
     - run 035
     - run 036
   * - ``top / u_lane0``
     - +20.7 ps
     - -1.9 ps
   * - ``top / u_lane1``
     - +16.9 ps
     - +19.1 ps
   * - ``top / u_lane2``
     - +26.6 ps
     - +2.8 ps
   * - ``top / u_lane3``
     - +22.3 ps
     - +3.4 ps
   * - ``top / u_packer``
     - +23.5 ps
     - +5.5 ps
   * - ``u_packer / u_lane0`` to ``u_lane3``
     - -23.7 to -19.1 ps
     - -28.5 to -4.6 ps

Every edge lies within the 30 ps window; the packer and lane 0 are 1.5 ps inside it. The bank read latency
is 7 cycles for all 32 macros (``doc/read_table.rst``).

Sign-off
--------

``make signoff`` ran ``signoff run`` on each partition beside the top's build and on the top after it.
Every level gives SIGNOFF PASS: the lane (28 passed) and the packer (27 passed) with the same figures as
runs 034 and 033, and the top::

   PASS  drc          3 of 3 items passed, 3538 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS oxpecker_lfa: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` is not applicable in the fresh clone because no locked copy lies beside it; it passes in the
project's checkout and in ``.ci/run``.

.. list-table::
   :header-rows: 1

   * - Top sign-off
     - run 035
     - run 036
   * - verdict
     - PASS
     - PASS
   * - worst setup at SS
     - +3.7 ps (``scan_out[105]``, functional mode); ``eg_ready`` +9.6 ps
     - +7.7 ps (``eg_ready`` into ``eg_bytes[1]``); outputs +25.2 ps (``scan_out[41]``)
   * - worst hold at FF
     - +8.6 ps
     - +6.8 ps (``scan_in[153]`` into an egress entry register's scan input)
   * - port skew (worst corner)
     - 23.8 ps
     - 24.0 ps
   * - static IR drop, worst rail
     - 0.98%
     - 0.98%
   * - die area, wire length
     - 196,234 um2, 247,681 um
     - 196,234 um2, 247,758 um
   * - SLVT cells
     - none
     - 12 (the SLVT clock pads)

Own checks
----------

``make own-checks`` passed: the scan flush (166 chains, 318 shifts), the four-state check (both cases),
utilization (lane 52.95%, packer 52.05%), SLVT share (lane and packer 0%, top 0.06%: its 12 SLVT pads of
19,833 cells), the floorplan check and clock skew. The clock skew report places the partitions against the
top's mean, within the plan's 30 ps at SS and 15 ps at FF:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
     - ``u_packer``
   * - SS
     - -12.5 ps
     - +12.3 ps
     - -8.5 ps
     - -4.4 ps
     - +10.5 ps
   * - FF
     - -6.9 ps
     - -9.2 ps
     - -2.8 ps
     - -13.3 ps
     - -10.6 ps

The top's registers see ``clk`` at 506.8 ps at SS (36.6 ps between the earliest and the latest) and 322.8 ps
at FF (46.8 ps).

``make signoff`` took from 13:50 (the partitions) to 20:51, 7.0 hours, beside the other work of
the session (a trial of the top to global route, probes and a CI run on the same machine).
