008: lane global route at the spine feet
========================================

The lane's clock-tree database was taken to global routing with ``make lfa_lane-grt NUM_CORES=8`` three
times after the spine read mux was kept in RTL order in synthesis (commit 943881e). None of the three
produced a ``5_1_grt.odb``, so the lane is still at its clock tree and has no detailed route, GDS or views.
Each global route took about 10 minutes on 8 threads.

With the stock adjustment of 0.25 on M2 to M5, overflow came down to 132 gcells after 30 extra iterations,
almost all vertical, at the feet of the two spines (x 30 to 55 um and 120 to 140 um, y 110 to 135 um), where the
write bus goes up and the merged read data comes down past the lower macro pair::

   M3              835444        333283           39.89%             0 /  2 / 55
   M5              607513         93389           15.37%             0 /  2 / 66
   Total          2739695        794806           29.01%             2 /  4 / 132

That run allowed congestion, but the stock step's own incremental route after power recovery does not, and
stopped with GRT-0116. Passing the flag to the incremental routes as well stopped the step later with
EST-0005 (no routes left for parasitic estimation), so routing on with known overflow was dropped.

The vertical layers then got an adjustment of 0.10, set in the pre-route hook so that placement keeps the
stock figures (``flow/common/grt_prepare.tcl``, ``GRT_LAYER_ADJUSTMENTS``). The spine feet cleared, and 25
gcells of overflow were left, every one of them at the lower left pin corner of ``u_bank.g_macro[3]`` (the
raw R0 macro of the lower row, at x 54.42 um, y 118.08 um), where a dozen read-data pins
(``rdata[20]``, ``rdata[24]``, ``rdata[67]``, ``rdata[82]`` and others) sit in gcells that the router counts
as blocked (capacity 0)::

   M2              646568        215088           33.27%             5 /  0 /  6
   M3              984477        345408           35.09%             0 /  3 /  5
   M4              650170        129242           19.88%             7 /  0 / 12
   M5              690224         75210           10.90%             0 /  1 /  2
   Total          2971439        764948           25.74%            12 /  4 / 25

A third run moved the routing grid's origin by (0.35, 0.09) um, so that the R0 macros' pin edge would fall in
a gcell lying mostly outside the macro. The router printed the new origin (GRT-0023) but gave the same
congestion, gcell for gcell, so the change was not kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Adjustment M3, M5
     - Overflow (gcells)
     - Where
     - Outcome
   * - 008a
     - 0.25
     - 132
     - both spine feet
     - stopped at the stock incremental route (GRT-0116, then EST-0005)
   * - 008b
     - 0.10
     - 25
     - pin corner of ``g_macro[3]``
     - stopped (GRT-0116)
   * - 008c
     - 0.10, grid origin moved
     - 25
     - same gcells
     - stopped (GRT-0116), change dropped

Not done: the cause at the macro corner has not been removed. Its candidates are the placement of the spine's
read-mux gates and foot registers just below that corner, and the order of the macro's read-data pins along
its edge. Detailed routing, the lane's GDS and views, and with them the top's route and the flat timing run,
wait on it.
