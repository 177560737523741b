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
