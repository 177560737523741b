001: setup repair after placement and scan port budgets
=======================================================

The placed top missed setup by 419 ps. Its worst paths were test paths: the scan inputs on
the south edge were held to 383.8 ps outside on their way to chain heads about 400 um away,
and ``scan_en`` had 192 ps outside on its way to 5,341 SE pins. The sequencer path that
followed (-228 ps) was a descriptor edge register driving the column with a 484 ps slew,
which the RTL has since fixed with a second register stage. The stock placement step also
ran ``repair_design`` only, so no level had seen setup repair before its figures were read.

We added ``flow/common/place_repair.tcl`` after detailed placement at every level
(``repair_timing -setup``, then legalization), and gave the top's scan ports a functional
budget that keeps them timed with nearly the whole cycle inside the chip. Shift mode keeps
its 5 ns. The top's own chain ports were also moved below the central column.

The partitions came through. The top stopped in detailed placement::

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  wire2918
   [ERROR DPL-0036] Detailed placement failed.

``wire2918`` is a BUFx16f that ``repair_design`` put at (38.9, 7.3) um on the net from
lane 0's ``scan_out[18]`` to its port on the south edge. That point lies inside u_lane1,
whose south edge is the die's, so no top row is within reach. Lane scan pins sat on the
lane's south edge, which at the top faces a channel or the die edge under a lane. Run 002
moves them.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS before (ps)
     - TNS before (ns)
     - WNS after (ps)
     - TNS after (ns)
   * - lfa_lane
     - +16.1
     - 0
     - +15.7
     - 0
   * - lfa_packer
     - +83.1
     - 0
     - +83.1
     - 0
   * - oxpecker_lfa
     - -419.1
     - -581.4
     - not placed
     - not placed

The figures before come from the databases of the previous ``make place``. Hold of the
lane in this run was not measured, because run 002 replaced its database.
