010: clock tree of the top
==========================

This run built the top's clock tree on a trial copy of the top. The lane had no routed views
yet, so the top was synthesized and placed again from a clean work folder against timing views
and an abstract written from the lane's clock tree database (``4_cts.odb``, parasitics estimated
from placement) and from the packer's final database of that time, each corner in a session of its
own. Those views put the lane's register mean at 275.1 ps (SS) and 166.2 ps (FF) from its clock
pin, and the packer's at 279.2 ps and 165.6 ps. The top came out at 440.7 x 440.9 um and placed with
+0.6 ps of setup slack at SS on ideal clocks. Every figure below rests on those provisional views and
on parasitics estimated from placement, and is an estimate.

The stock tree
--------------

With the partition clock pins taken off the net, the tree builder treated the 18 egress clock gates as
macros, balanced their tree against the plain registers and added 32 delay buffers::

   [INFO CTS-0011]  Clock net "clk" for macros has 18 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 527 sinks.
   [INFO CTS-0036]  inserted 32 delay buffers

The registers' mean latency was 729 ps at SS, with late arrivals up to 908 ps. Without the insertion
delay estimate the clock gates, 320 um north of the clock pin, were reached only at 607 ps. Settings for
buffer distance, clustering, root buffer and level balancing all gave a mean between 715 and 784 ps.

The top's own trunk
-------------------

The flow now builds the trunk itself before the tree builder runs (``flow/oxpecker_lfa/cts_prepare.tcl``).
A chain of BUFx16f buffers runs up the central column to the foot of the packer and splits there into
a branch that crosses the packer and climbs to the egress and one that runs back down towards the
clock pin. Local groups of registers, the clock gates and each partition clock pin hang on branch
buffers off the split and the two branches, and the tree builder builds only the local trees
(``-clk_nets``). It finds no net whose name holds brackets (CTS-0056), so the gated nets are renamed.
The wrapper's ICGx1 drove its 263 registers with a 165 ps edge, so the gates are swapped for ICGx4.
After the tree, ``flow/oxpecker_lfa/cts_balance.tcl`` delays every group at its root until it reaches
the slowest group. A partition counts with its pin arrival plus the midpoint of the clock tree paths
in its Liberty view. The groups that capture ``eg_ready`` are aimed 20 ps later.

.. list-table::
   :header-rows: 1

   * - Tree
     - Slowest group before delay (ps)
     - Groups after delay at SS (ps from aim)
     - Partitions at FF (ps from mean)
     - Delay buffers
     - Hold buffers
     - WNS at SS (ps)
     - TNS (ps)
     - Hold at FF (ps)
   * - stock
     - 
     - 729 mean, up to 908 late
     - not measured
     - 32
     - not run
     - not run
     - not run
     - not run
   * - one trunk, taps at the nearest stage, ICGx1
     - 593.7
     - -5.9 to +66.2
     - not measured
     - 177
     - 4,626
     - -43.7
     - -156.2
     - +5.0
   * - the same, ICGx4 and BUFx16f
     - 509.9
     - -7.7 to +46.6
     - not measured
     - 159
     - 234 (repair stopped, RSZ-0064)
     - -49.4
     - -1,138
     - -52.2
   * - split trunk, 30 um leaf clusters
     - 506.7
     - -5.9 to +25.4
     - -36.8 to -20.0
     - 155
     - 4,522
     - -36.3
     - -118.0
     - +3.1

With a single trunk, the registers beside the clock pin started 400 ps early and needed 25 delay
buffers. Those balance at SS only, and at FF the scan link from ``u_egress.read_pointer[2]`` to an
entry register saw 92 ps of skew (-50.4 ps of hold). Splitting the trunk at the packer brought the
groups within 225 ps of each other before delay. The last tree has the registers at a mean of 519.6 ps
at SS, and the partitions within -5.9 to +18.1 ps of their aim there, but 20 to 37 ps early at FF,
because the partitions' own trees shrink more from SS to FF than the top's wire-heavy branches.

The latency is set by the partitions. The lane 0 and lane 2 clock pins lie above the packer, 286 um from
the clock pin, and their registers were reached at 502 and 507 ps before any delay. Port budgets count
from the mean arrival, and the worst paths after the tree are ``eg_ready`` into the egress output
registers and the output clock gate, which lose the early and late derate on the whole tree (about
50 ps at 500 ps of latency)::

   Endpoint: u_egress.u_output_gate.u_icg (rising clock gating-check end-point clocked by clk)
   -43.7   slack (VIOLATED)

The hold buffers sit mostly on scan links between groups, where the derate on several hundred
picoseconds of unshared tree exceeds the clock-to-output of one flop.

What was not run
----------------

The lane's routed views did not exist during this work, so the top was not routed, no GDS or views of
the top were written, and sign-off was not run on it. ``flow/reports/clock_skew.tcl`` and the
``clock-skew``, ``signoff`` and ``top-inputs`` targets have not been run, and the skew script has not
yet been seen to fail on a database without a tree. The static IR drop with bump sources was not
judged. The balance at FF and the 30 ps window between the partitions and the top's registers remain
open.
