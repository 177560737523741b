015: top routed on the partitions' routed views, first sign-off run
===================================================================

``make views NUM_CORES=8`` built the top from synthesis to GDS and views on the routed views of the lane
(run 014) and the packer (run 009), on the flow of commit 74770b4. It took 47 min 13 s: placement 2 min 19 s,
clock tree 2 min 41 s, global route with repair 6 min 35 s and detailed route 26 min 35 s on 8 threads, which
ended with no violation. Global routing had no overflow.

A trial copy of the top had been routed before on views written from the lane's clock-tree database
(in a scratch folder, not kept). It showed three faults, fixed before this build:

- The GDS merge left both partitions empty, because the top named no GDS for them. The top now streams in
  ``6_final.gds`` of each partition.
- Yosys refused the final netlist, because the trunk script names each clock buffer and its net alike
  (``clock_tap_gates_1``). The final report step renames 25 such nets (``flow/common/final_names.tcl``).
- The hold delays on the ``eg_ready`` paths were HB4 cells halfway along the nets, as in the packer of run 009.
  With the packer's hooks, moved to ``flow/common``, the worst ``eg_ready`` path into ``read_select[4]`` went
  from -59.4 ps to met by the global-route estimate, and the hold cells became mostly HB1 and HB2
  (3,756 and 1,301 of 5,435).

Clock tree
----------

::

   [INFO FLW-0501] clock trunk of 10 stages, 10 local branches, 5 partition branches
   [INFO FLW-0515] 140 delay buffers, register mean 509.0 ps, slowest group before delay 503.1 ps

With extracted parasitics the top's registers have a mean latency of 493.0 ps at SS and the partitions' registers
sit within -9.5 to +7.5 ps of it, but at FF they are 30.7 to 38.8 ps early (``make clock-skew``, run 016).

Sign-off
--------

``signoff run signoff/oxpecker_lfa.toml -j 8 --out build/signoff_runs/oxpecker_lfa``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure and cause
   * - slack
     - fail
     - setup met in every mode and corner (+1.6 ps at SS); hold -31.3 ps at FF (349 endpoints), -19.9 ps at TT, -13.1 ps at SS,
       mostly scan links and the packer-to-egress edge, where the FF clock offset above lands
   * - electrical
     - fail
     - slew up to 0.480 ns on 140 pins at SS (limit 0.32 ns), at the inputs of the long-wire buffers that
       the repair puts on nets across the die
   * - clocks
     - fail
     - port register skew 48.8 ps (limit 48.0) at ``eg_bytes[5]``; clock slew at TT up to 392.6 ps on 3,915
       of 5,405 register clock pins (limit 60 ps), worst in the egress behind its clock gates
   * - ir
     - fail
     - static drop 6.78% on VDD and 6.43% on VSS (limit 2.0%), worst inside lane 3 and lane 0, with every
       lane at its own run's 63.9 mW
   * - every other check that ran
     - pass
     - rtl, equiv, crossings, gatesim, routing, macros, grid, power, corners, sdc and the function checks

   * - drc, lvs
     - pass
     - the deck ran on 405 of the die's 2,025 windows in 44 minutes; LVS traced the top with the partitions
       as their LEF views
   * - levels
     - fail
     - the lane's own run fails (run 014); the packer's GDS had been merged again after its run, with a new
       date stamp in it, so no run had judged that GDS
   * - record
     - fail
     - no figures of the top recorded yet

The clock slew misses were traced in the final database. The leaf buffers of the egress trees sit at the
die's north edge, far from their registers::

   clknet_leaf_9_gated_clock_24: 12 sinks, driver 235.096 439.425 BUFx12f_ASAP7_75t_L, sinks x 231.2..234.8 y 285.8..287.7
   clknet_leaf_16_gated_clock_7: 12 sinks, driver 235.96 439.695 BUFx12f_ASAP7_75t_L, sinks x 230.0..236.5 y 324.7..353.0

The legalization steps do not explain it. Their logs give a largest move of 13.0 um in the clock-tree stage
and 60.3 um after global routing, so the buffers stood near the north edge when the tree was built. Why they
were put there has not been found. The same long leaf wires would explain part of the hold misses at FF.

The run ended::

   SIGNOFF FAIL oxpecker_lfa (not signed off): 24 passed; failed: ir, slack, clocks, electrical, levels, record

ORFS merges the GDS again whenever its ``finish`` target runs, and every merge writes a new date into the
file. ``make LEVEL-gds`` now calls ``finish`` only when the final database is newer than the GDS, and the
packer's sign-off was run again on its present GDS (run 009). The whole run took 46 min on 8 threads, most
of it in DRC. Power on the workload was 261.6 mW, with each lane at its own run's 63.9 mW.
