024: every level built again from an empty build folder
========================================================

The build folder of run 023 was lost with its machine, so every level was built again from the checkout
with ``make signoff`` in an empty ``build/``. Two changes came first. Each level's thread count is now
pinned in its ``config.mk`` (lane 8, packer 4, top 8, the counts of the recorded runs), because the
Makefile had run both partitions on four threads and a run repeats exactly only at the same count
(commit e1b4864). And ``make signoff`` now judges the partitions as soon as their views are built, beside
the top's build, which takes their 25 minutes off the critical path (commit e78adeb). ``make signoff`` ran
on commit e78adeb and stopped in the top's post-route repair, which was fixed (commit e96abf3) and
continued stage by stage from the top's detailed route.

Lane
----

The lane reproduced run 023 exactly: the same four threshold-voltage swaps on the same slacks, no net
routed again, and the same sign-off figures. Detailed routing took 70.5 minutes and 23.9 GB, against 54
minutes in run 022, with the packer's build and sign-off beside it::

   [INFO FLW-0713] place8700: BUFx5_ASAP7_75t_R to BUFx5_ASAP7_75t_L on a path of -25.5 ps slack
   [INFO FLW-0714] 4 threshold-voltage swaps
   [INFO FLW-0712] No net changed, so the detailed route stands as it was
   SIGNOFF OPEN lfa_lane (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Packer
------

The packer of run 021 was built before the scripts of runs 022 and 023 (the slew margin and the post-route
repair), so its rebuild on four threads gave a new database. Setup at SS is 7.1 ps lower than run 021's and
still passes::

   SIGNOFF PASS lfa_packer: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``runs/signoff.csv`` takes the new figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Packer, run 021
     - Packer, run 024
   * - setup at SS
     - +40.3 ps
     - +33.2 ps
   * - hold at FF
     - +6.4 ps
     - +6.6 ps
   * - design area after routing
     - 2,359 um2
     - 2,353 um2
   * - power (workload, TT)
     - 6.16 mW
     - 6.15 mW
   * - static IR drop
     - 0.17%
     - 0.18%

Top
---

The top was built on the new packer's views, so it is a new build too (the clock tree's database hash
differs from run 023's). Its post-route repair found three partitions late at SS, and for the first time
chose to take clock pads out::

   [INFO FLW-0721] u_lane1: +28.2 ps from the top's mean at SS and +9.6 ps at FF, -1 delay buffers
   [INFO FLW-0721] u_lane3: +15.4 ps from the top's mean at SS and +4.0 ps at FF, -1 delay buffers
   [INFO RSZ-0026] Removed 2 buffers.
   [INFO FLW-0721] u_packer: +30.8 ps from the top's mean at SS and +2.1 ps at FF, -1 delay buffers
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

``remove_buffers`` inside the incremental global route makes the router merge the routes of the two nets,
which failed at the packer's pad, and at ``u_lane3`` it reported two buffers taken out for one name. The
repair now edits the clock pads before the incremental global route starts, and takes each pad out by hand
(disconnect the pin, delete the pad, connect the pin to the pad's input net). ``make oxpecker_lfa-eco-again``
then ran on the kept detailed route::

   [INFO FLW-0722] clock_pad_route_25370 taken out in front of u_lane1/clk
   [INFO FLW-0722] clock_pad_route_45372 taken out in front of u_lane3/clk
   [INFO FLW-0722] clock_pad_route_55373 taken out in front of u_packer/clk
   [INFO FLW-0716] 60 delay cells in front of short hold endpoints, 4 left for their setup
   [INFO FLW-0703] 101 nets and 61 cells changed by the repair
   [INFO FLW-0707] 22858 signal nets routed again from their guides

Every signal net was routed again from its guides with no violation left. The repair's own reading was
setup -1.8 ps and hold -1.9 ps, with four ``eg_data`` hold endpoints left without a delay cell for their
setup. ``make views`` then wrote the top's views and GDS, and ``make signoff-oxpecker_lfa`` (``-j 8``) ran::

   FAIL  slack        27 of 30 items passed, 120 s
        fail setup/func/SS: -0.003353 ns (at least 0), eg_ready to eg_bytes[4]$_SDFFE_PN0P_/D; 6 of 13341 endpoints miss, by 0.01575 ns in all
        fail hold/func/FF: -0.004875 ns (at least 0), eg_ready to eg_data[201]$_DFFE_PP_/D; 2 of 13339 endpoints miss, by 0.008563 ns in all
        fail hold/shift/FF: -0.004875 ns (at least 0), eg_ready to eg_data[201]$_DFFE_PP_/D; 2 of 13339 endpoints miss, by 0.008563 ns in all
   SIGNOFF FAIL oxpecker_lfa (not signed off): 27 passed; failed: slack; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, run 023
     - Top, run 024
   * - setup at SS
     - +1.6 ps
     - -3.4 ps (6 endpoints)
   * - hold at FF
     - +3.1 ps
     - -4.9 ps (2 endpoints)
   * - static IR drop, VDD / VSS
     - 0.77% / 0.77%
     - 0.77% / 0.77%
   * - power (workload, TT)
     - 268.8 mW
     - 268.8 mW
   * - design area after routing
     - 156,660 um2
     - 156,658 um2
   * - delay cells of the hold repair
     - 106
     - 60
   * - mutants caught, all / control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

DRC ran on 396 sampled windows of 1980 and passed, as did LVS, IR drop, routing and the record check
(``runs/signoff.csv`` takes the new figures).

Every miss is on ``eg_ready`` into the output registers. The input delay counts from a reference register
that sign-off picks near the register mean, here in the egress FIFO. At SS that register is clocked at
509.4 ps with the late derate, and ``eg_bytes[4]`` at 436.4 ps with the early one, so 73 ps of the budget go
to the clock. The two branches share only the trunk down to ``clock_trunk_4``, and no reconvergence credit
applies between a reference pin and the capture clock, so the 5% derate falls on about 280 ps of branch in
both checks. At FF the order turns round (reference 262.7 ps, ``eg_data[201]`` 314.2 ps), and the 52 ps
path from the port is 4.9 ps short of hold. The delay cells of the hold repair on these paths cost setup at
SS 2.5 times what they give at FF. The same window gave +1.6 and +3.1 ps in run 023. It stands in
``signoff/pending`` with its cause.

A scratch session in OpenROAD, one corner at a time, on the final database with the flow's SPEF and the
project's constraints, read the same worst figures as sign-off and the other check of each endpoint:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup at SS
     - Hold at FF
   * - ``eg_data[201]``, ``eg_data[115]`` (behind a delay cell)
     - +12.0, +11.3 ps
     - -4.9, -3.7 ps
   * - ``eg_bytes[0]`` to ``eg_bytes[4]`` (behind a delay cell)
     - -3.4 to -2.7 ps
     - +12.5 to +13.1 ps

Every failing endpoint therefore still has a window of 7 to 10 ps. The repair chose its delay cells with
both corners loaded in one session, where it read these paths 1.6 to 3.0 ps better than sign-off, and it has
only two cells to choose from. A choice judged one corner at a time, with a finer step of delay, is the next
attempt.

Clock balance and flat timing
-----------------------------

The clock pads taken out at ``u_lane1``, ``u_lane3`` and ``u_packer`` and the one added at ``u_lane2`` bring
every partition within the plan's limits against the top's register mean, and ``make clock-skew`` passes
for the first time since run 022::

   partition u_packer: clock pin 204.9 ps, register latency 282.6 ps, registers at 487.5 ps, +14.4 ps from the top's mean, ok
   partition u_packer: clock pin 121.5 ps, register latency 167.6 ps, registers at 289.2 ps, -7.2 ps from the top's mean, ok

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 023
     - Run 024
   * - partitions from the top's mean at SS (limit 30)
     - -13.4 to +32.3 ps (``u_packer`` over)
     - -0.7 to +14.4 ps
   * - partitions from the top's mean at FF (limit 15)
     - -3.6 to +12.3 ps
     - -7.2 to +10.2 ps
   * - registers on one partition edge, flat, SS (limit 30)
     - up to 51.6 ps apart
     - up to 27.4 ps apart

``make flat-timing`` meets every path inside a level and across every partition edge, in both modes and at
both corners. It fails only on the same ``eg_ready`` window, timed there from the mean of all levels'
registers::

   flat_timing: func slow setup: WNS -14.9 ps, 22 endpoints
   flat_timing: func fast hold: WNS -3.5 ps, 2 endpoints
   flat_timing: shift fast hold: WNS -3.5 ps, 2 endpoints

The scan flush (166 chains, 318 shifts), the four-state check, utilization, SLVT share and the floorplan
check pass on the final databases (``make own-checks``).

Release and hand-off
--------------------

``signoff run --release`` on the partitions gave ``SIGNOFF PASS lfa_packer: 28 passed`` and ``SIGNOFF FAIL
lfa_lane (not signed off): 28 passed; failed: goals``, because a release admits no open item. It was not run
on the top, whose run already fails.

``make handoff`` wrote nine views for each level from the final databases and passed its checks (the
shipped SPEF equals the one each sign-off run read, and the resolved constraints read back on the hand-off
netlists). ``make handoff-scan-enable`` gives the window around a capture edge in which ``scan_en`` must stay
still: 459.3 ps before to 374.3 ps after at SS for ``clk``, 312.7 ps and 237.8 ps at FF.

What was not done
-----------------

``make signoff`` did not run through as one command: it stopped in the top's repair, and the rest ran as
``make oxpecker_lfa-eco-again``, ``make views``, ``make signoff-oxpecker_lfa``, ``make own-checks`` and
``make flat-timing`` on the same checkout. ``make flat-timing`` was run a second time by hand with the run
named in the read table's first line (``--run``), with the same figures. The 1.0 release was not made, because no level but the packer
passes and the top fails on the ``eg_ready`` window.

A trial of ``.ci/run`` in a clean clone with an empty HOME passed in 16 minutes on commit e96abf3.
