007: first clock tree of the lane
=================================

The lane's placed database (run 004) was taken through ORFS's clock tree stage with the hooks in
``flow/common/``, by ``make -C $FLOW_HOME DESIGN_CONFIG=flow/lfa_lane/config.mk WORK_HOME=build/lfa_lane cts``
(the project's own ``make cts`` target is not written yet). Before the tree the eight SRAM clock pins are
detached, so that the tree builder does not give the macros a tree of their own. The tree is built on M5 wire
figures with BUFx12f buffers, the SRAM pins are joined back to the register tree at a point about 60 ps before
the registers' mean arrival, and the post-tree hook reads the functional constraints again with propagated
clocks and repairs setup and hold (hold margin 6 ps)::

   [INFO FLW-0401] 8 SRAM clock pins detached from the tree
   [INFO FLW-0411] clock insertion 291.1 ps with 0 pad buffers, target 300 ps
   [INFO FLW-0413] u_bank.g_macro[0].u_sram.u_macro/clk clock at 256.0 ps, registers at 318.4 ps on average
   [INFO FLW-0413] u_bank.g_macro[7].u_sram.u_macro/clk clock at 248.1 ps, registers at 318.4 ps on average
   [INFO RSZ-0046] Found 1734 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1616 hold buffers.
   worst slack max -0.1
   worst slack min 6.0

.. list-table::
   :header-rows: 1

   * - Figure
     - After placement (run 004)
     - After the clock tree
   * - setup WNS at SS (ps)
     - +0.4, ideal clocks
     - -0.1, propagated clocks
   * - hold WNS at FF (ps)
     - -14.0
     - +6.0
   * - register insertion delay (ps)
     - 
     - 318.4 mean, tree target 300
   * - SRAM clock pins (ps)
     - 
     - 248.1 to 256.0, 62 to 70 ps before the registers

The 238 ps "setup skew" that the stage reports is the clock gates' enable check: a gate sits at the root of its
branch, 150 ps into the tree, against a register at 359 ps. The stage took 7 min 21 s on 4 threads. The SRAM
figures rest on their typical-only Liberty and are estimates. Global routing of this database had not converged
when this record was written (extra iterations to remove overflow); the lane's routing is open.
