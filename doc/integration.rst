Oxpecker-LFA integration notes
==============================

Oxpecker-LFA comes to the chip as one hard block, ``oxpecker_lfa``, built in ASAP7. It contains four
``lfa_lane`` partitions and one ``lfa_packer`` partition, already placed and routed inside it, and the top's
own logic in the channels and port strips around them. The chip connects signals at the block's edges and
power on its M9 straps, and routes nothing across it.

The layout described here is run 036, one ``make signoff`` from a clean checkout of main (commit aa24cf2,
the partitions built at commit 3dfe823 with the same result) in an empty build folder. Its lane and packer
equal those of runs 034 and 033. Every level passes its own sign-off in run 036 (SIGNOFF PASS), every
own check passes, and flat timing across all levels is clean: ``eg_ready`` into the top meets setup by
2.4 ps at SS and the worst hold path, ``scan_in[153]`` into the top, meets hold by 3.0 ps at FF. ``signoff run --release`` has not been
run on this build, so it is not a release; release 1.1 (run 031, commit 7bbea09) is the last one, and its
flat timing missed ``eg_ready`` setup by 5.7 ps.

Since release 1.1 a lane takes a short block without waiting for the previous block's checksum, the status
and configuration crossings never answer a request twice across a core reset, and the egress output data
registers sit behind 16 clock gates. The block's ports are the same. The lanes since run 033 are 216.00 um
tall, so the block is 440.748 x 445.23 um. Sections that give a run name the run that their figures come
from: those of run 036 were read on this build, and those of run 027 (release 1.0, equal to run 031) were
not measured again on it.

Outline and pins
----------------

The block is 440.748 x 445.23 um (1.01:1, run 036). Its origin is the south-west corner, and all coordinates
below are in the block's own frame. The partitions' lower-left corners are those of the floorplan in the
Oxpecker-LFA design plan, section Floorplan, with which run 036 was built.

.. list-table::
   :header-rows: 1
   :widths: 16 16 8 26 34

   * - Level
     - Outline (um)
     - Run
     - Instances and orientation
     - Lower-left corner in the top (um)
   * - ``oxpecker_lfa``
     - 440.748 x 445.23
     - 036
     - the block
     - (0, 0)
   * - ``lfa_lane``
     - 175.338 x 216.00
     - 036
     - ``u_lane0`` R0, ``u_lane1`` MX, ``u_lane2`` MY, ``u_lane3`` R180
     - (15.05, 228.53), (15.05, 0.55), (250.36, 228.53), (250.36, 0.55)
   * - ``lfa_packer``
     - 36.072 x 120.96
     - 036
     - ``u_packer`` R0
     - (202.37, 162.58)

Every port sits on the edge that faces its traffic. The matcher ports face outward, level with the matcher
pins of their own lane. The egress port is on the north edge and the APB, clock, reset and scan enable ports
are on the south edge, both within the central column between the inner edges of the lanes (x 190.41 to
250.40).

The chain ports share those two stretches of edge. The column has no rows beside the packer, so a chain
whose port sat on the far side of the packer would need a net of about 125 um that can't be buffered. Each
chain's ports are therefore placed on the edge on the same side of the packer as its flops. The chains of
``u_lane0`` and ``u_lane2`` leave to the north, and those of ``u_lane1``, ``u_lane3`` and ``u_packer`` to the
south, because that is where each partition's scan pins are. The top's own chains are shared between the two
edges in proportion to the top's flops north and south of the packer.

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 16 34

   * - Ports
     - Count
     - Edge
     - Layers
     - Place along the edge (um)
   * - ``m0_*`` (matcher 0)
     - 123
     - west
     - M4, M6
     - y 227.20 to 281.78, level with ``u_lane0``
   * - ``m1_*`` (matcher 1)
     - 123
     - west
     - M4, M6
     - y 154.62 to 209.21, level with ``u_lane1``
   * - ``m2_*`` (matcher 2)
     - 123
     - east
     - M4, M6
     - y 227.23 to 281.76, level with ``u_lane2``
   * - ``m3_*`` (matcher 3)
     - 123
     - east
     - M4, M6
     - y 154.66 to 209.18, level with ``u_lane3``
   * - ``eg_*``
     - 265
     - north
     - M5, M7
     - x 204.67 to 242.81
   * - ``scan_in``, ``scan_out`` bits 0 to 31, 64 to 95 and 142 to 161
     - 168
     - north
     - M5, M7
     - x 190.46 to 250.30
   * - ``apb_*``
     - 81
     - south
     - M5, M7
     - x 200.32 to 216.22
   * - ``clk``, ``scan_en``, ``presetn``, ``pclk``, ``rst_n``
     - 5
     - south
     - M5 (``pclk`` and ``presetn`` M7)
     - x 196.61, 196.70, 202.75, 211.71 and 234.24
   * - ``scan_in``, ``scan_out`` bits 32 to 63, 96 to 141 and 162 to 165
     - 164
     - south
     - M5, M7
     - x 190.46 to 250.30

The places are the spans of the pin shapes in the top's abstract of run 027, as ``make pin-sides`` lists
them. The top's own chains 142 to 161 leave to the north and 162 to 165 (165 is the ``pclk`` chain) to the
south. The abstract of the hand-off, not this table, is the reference for a single pin's place.

Layers
------

Each level owns the layers below and blocks them over its whole outline in its abstract. The chip sees only
the top's abstract, which blocks M1 to M9 over the full 440.748 x 436.59 um, so no chip wire may cross the
block on any layer. Inside the block the top routes its signals on M2 to M7, on M6 and M7 over the lanes and on
M7 alone over the packer.

.. list-table::
   :header-rows: 1
   :widths: 18 18 26 38

   * - Level
     - Signal layers
     - Supply pins
     - Blocked in its abstract
   * - ``lfa_lane``
     - M1 to M5
     - M5, 36 straps a rail (run 027)
     - M1 to M5, with the top's M6 and M7 above it
   * - ``lfa_packer``
     - M1 to M6
     - M6, 27 straps a rail (run 027)
     - M1 to M6, with the top's M7 above it
   * - ``oxpecker_lfa``
     - M1 to M7
     - M9 (run 027)
     - M1 to M9

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its pins are vertical M9 straps, 1.6 um wide, in pairs
every 5.2 um over the whole core, so the two rails' straps alternate 2.6 um apart. Below them an M8 mesh of
the same pitch feeds M7 and M6 straps, which land on the lanes' M5 pins and the packer's M6 pins.

Sign-off analysed the grid of run 027 with a 16 um square bump pad every 50 um in both directions on each
rail, in the pattern below. Every pad lies at least 8 um inside the die and over three or four M9 straps of
its own rail, and is fed at three points on each of those straps, on the pad's centre line and 0.8 um inside
its north and south edges. The chip's bump map should keep this pattern, or the block's drop must be
analysed again.

.. list-table::
   :header-rows: 1
   :widths: 12 10 58 20

   * - Rail
     - Pads
     - Centres (um)
     - Feed points
   * - ``VDD``
     - 72
     - x = 20 + 50i for i from 0 to 8, y = 45 + 50j for j from 0 to 7
     - 672
   * - ``VSS``
     - 72
     - x = 45 + 50i for i from 0 to 7, y = 20 + 50j for j from 0 to 8
     - 675

On the sign-off workload at TT (0.7 V) the block drew 268.8 mW in run 027, so each rail carries 384 mA, about
5.3 mA a pad. Each lane draws 64.0 mW (91.4 mA a rail) and the packer 6.1 mW, which leaves about 6.7 mW for
the top's own logic. The largest current in one grid segment is not recorded.

The static IR-drop limit of 3% on each rail is shared between the levels, because their drops add. The top's
grid from the bumps down to the partitions' supply pins takes 2.0%, and each partition's own grid takes 1.0%.

.. list-table::
   :header-rows: 1
   :widths: 20 14 34 12 20

   * - Level
     - Limit
     - Measured
     - Run
     - Status
   * - ``oxpecker_lfa``
     - 2.0%
     - 0.77% on each rail (5.4 mV)
     - 027
     - passes
   * - ``lfa_lane``
     - 1.0%
     - 0.34%
     - 027
     - passes
   * - ``lfa_packer``
     - 1.0%
     - 0.18%
     - 027
     - passes

The drops at a lane therefore add up to at most 1.11% of the supply. Note that the top's analysis draws each
partition's current from the centres of its supply pins, so a lane's whole current enters along one line at
its mid-height. A lane draws its current over its whole area, so this is pessimistic for the top's share.

Clocks
------

``clk`` enters on the south edge under the central column, and the top's tree carries it up the column. The
tree builder clocks the top's own registers, and the five partition clock pins are fed from a trunk of their
own, balanced against those registers on the mean of SS and FF. ``pclk`` enters on the same stretch of edge
and reaches only the APB slave and its side of the two clock domain crossings.

The top's registers see ``clk`` with a mean insertion delay of 506.8 ps at SS and 322.8 ps at FF, with 36.6 ps
and 46.8 ps between the earliest and the latest register. The 160 ``pclk`` registers see ``pclk`` with a
mean insertion delay of 74.8 ps at SS and 44.0 ps at FF, within 2.8 ps of each other. These are
``make clock-skew`` figures on run 036's final databases with extracted parasitics. The hand-off Liberty
view of the top carries the tree in its clock pin's ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs, which a chip-level tree builder can balance against.

Inside the block the partitions' registers see the clock with the top's own. Each partition's register
arrival is its clock pin's arrival plus the mean register latency that its own views give (lane 260.5 ps at
SS and 158.9 ps at FF, packer 282.6 ps and 167.6 ps). Each partition clock pin is fed through delay buffers
whose number and flavour the top's flow chose after routing: six LVT buffers at ``u_lane1``, six SLVT
buffers at ``u_lane3`` and at ``u_packer``, none at ``u_lane0`` and ``u_lane2``. They are the block's only
SLVT cells. ``make clock-skew`` in run 036 gives the offsets below, against the top's mean and the plan's
limits of 30 ps at SS and 15 ps at FF.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Corner
     - Partitions from the top's mean (ps)
     - Status
   * - SS
     - ``u_lane0`` -12.5, ``u_lane1`` +12.3, ``u_lane2`` -8.5, ``u_lane3`` -4.4, ``u_packer`` +10.5
     - passes
   * - FF
     - ``u_lane0`` -6.9, ``u_lane1`` -9.2, ``u_lane2`` -2.8, ``u_lane3`` -13.3, ``u_packer`` -10.6
     - passes

Flat timing across all levels (run 036) agrees: the registers on either side of every partition edge lie
within 28.5 ps of each other at SS, every path across a partition edge meets setup and hold, and the
register mean of all levels, from which the port budgets count, lies about 2.3 ps after the top's own mean
at SS and 5.6 ps before it at FF.

Port budgets
------------

Each budget is the time outside the block, counted from the mean clock arrival at the block's registers. An
input may arrive that long after the launching edge, and an output must reach its pin that long before the
capturing edge. The minimum delay is 0 both ways. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs see
4 fF (10 fF on the egress outputs). The budgets hold when the chip clocks the registers at the far end of each
port at the same time as the block's own registers, and any offset between the two comes out of the budget.
The hand-off constraints give each port delay against the register nearest that mean at every corner.

Of the 930.6 ps that the period leaves after setup uncertainty, the plan keeps about 500 ps inside the block
for a matcher path and 306.6 ps for an egress path. Slack in the table is from flat timing of run 036 (every
level's netlist with the joined parasitics of the partition edges), setup at SS and hold at FF, as the worst of
all ports into or out of a level. Where the table says met, the top's sign-off of run 036 passed the item and
flat timing does not split it out.

.. list-table::
   :header-rows: 1
   :widths: 18 14 13 13 24 18

   * - Interface
     - Clock
     - Outside, functional (ps)
     - Outside, shift (ps)
     - Setup slack at SS
     - Hold slack at FF
   * - matcher
     - ``clk``
     - 432
     - 5,000
     - +9.8 ps into the lanes, +35.3 ps out of them
     - +12.8 ps into the lanes, +66.3 ps out of them
   * - egress
     - ``clk``
     - 624
     - 5,000
     - +2.4 ps from ``eg_ready``, +125.1 ps at the outputs
     - at least +3.0 ps from ``eg_ready`` (the worst input into the top), +44.4 ps at the outputs
   * - APB
     - ``pclk``
     - 5,000
     - 5,000
     - met
     - met
   * - scan chains 0 to 164
     - ``clk``
     - 96
     - 5,000
     - met
     - met
   * - scan chain 165
     - ``pclk``
     - 96
     - 5,000
     - met
     - met
   * - ``scan_en``
     - ``clk``
     - held at 0
     - held at 1
     - not timed
     - not timed

``eg_ready`` has the least margin: it meets setup by 2.4 ps at SS into ``eg_bytes[1]`` in flat timing, and
by 7.7 ps in the top's own sign-off. Flat timing counts the budget from the register nearest the mean of
every level's registers, which the lanes dominate; in run 036 it sits about 2.3 ps later at SS than the mean
of the top's own registers (in release 1.1 about 8 ps, where flat timing missed by 5.7 ps). The output
figures are the worst of the top's output ports.

The registers at the ports must also sit close to the mean, because the budgets assume it. Sign-off allows
48.0 ps, and the port registers of run 036 pass it (sign-off's ``port_skew_ns`` figure is 24.0 ps).

The shipped constraints carry these timing exceptions in both modes, with the reasons that the block's own
constraints give.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Exception
     - Reason
   * - ``rst_n``, ``presetn``: at most 959.6 ps to their first register, hold not timed
     - Each reset pin lands only on its own two-flop synchronizer, which absorbs any arrival. The bound keeps
       the pin close to it.
   * - ``clk`` to ``pclk`` and ``pclk`` to ``clk``: at most 959.6 ps, clock latency ignored, hold not timed
     - Configuration and status cross by four-phase handshakes with held data. The data, requests and
       acknowledges must settle within one core period, well inside the two synchronizer stages that the
       far side waits for, and hold has no meaning between asynchronous clocks.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB registers. Both are active low and asynchronous at the pins,
and each is synchronized inside the block. The Oxpecker-LFA interface specification, section Resets (with
Core reset and APB reset), gives the edge at which each reset takes effect and ends, the ports that stay
quiet meanwhile, the clock cycles needed while a reset is asserted, and what each reset alone does to the
other domain. It sets no order between the two resets.

In short, a core reset alone loses the traffic in flight and keeps the APB registers. The core then asks for
a full copy of the configuration and holds the matcher ready outputs low until it has arrived. An APB reset
alone returns the registers to their reset values and sends that configuration to the core, which keeps
running. The matchers must be reset together with ``rst_n``, because both sides then restart dealing blocks
at port 0.

Scan
----

The block has full scan with 166 chains, each on one clock and inside one level. In shift mode ``scan_en`` is
high, both clocks run at 100 MHz, and every clock gate passes the clock. The chains may invert the data they
shift, as the Oxpecker-LFA interface specification explains in its section Scan.

.. list-table::
   :header-rows: 1
   :widths: 26 24 12 14 24

   * - ``scan_in`` and ``scan_out`` bits
     - Level
     - Chains
     - Clock
     - Edge
   * - 0 to 31
     - ``u_lane0``
     - 32
     - ``clk``
     - north
   * - 32 to 63
     - ``u_lane1``
     - 32
     - ``clk``
     - south
   * - 64 to 95
     - ``u_lane2``
     - 32
     - ``clk``
     - north
   * - 96 to 127
     - ``u_lane3``
     - 32
     - ``clk``
     - south
   * - 128 to 141
     - ``u_packer``
     - 14
     - ``clk``
     - south
   * - 142 to 164
     - top
     - 23
     - ``clk``
     - north or south
   * - 165
     - top
     - 1
     - ``pclk``
     - north or south

Each lane has 32 chains of 238 or 239 flops (7,617 flops), the packer 14 chains of 242 or 243 (3,395), and the
top 24 chains of 150 to 254 (5,670), so a full load takes 254 shift cycles (run 027, from the chain lists
that the flow writes). In run 027 a flush passed through all 166 chains of the final netlists in 318 shift
cycles (``make scan-flush``).

The scan ports have 5 ns outside the block in shift mode, as the table of port budgets shows. In run 027 the
top's sign-off met setup and hold in shift mode at every corner. Flat timing in shift mode met setup with
344.9 ps to spare at SS and hold with 6.3 ps at FF.

Scan enable
~~~~~~~~~~~

Sign-off holds ``scan_en`` at 0 in functional mode and at 1 in shift mode, so neither mode times its tree,
which reaches the scan flops and clock gates of the top and of all five partitions. The flow does time it, in
functional mode at SS for setup and at FF for hold. The top's constraints give ``scan_en`` 0 ps outside,
counted from the mean clock arrival at the registers like every other port, and each partition's own
constraints give it 192 ps outside its pin. The flow therefore builds the tree to reach every ``clk`` register
within one core period (959.6 ps, less the 29 ps uncertainty and the flop's setup) of a change at the pin.
It also repairs hold with the change taken at the registers' mean clock arrival. The ``pclk`` registers (those
of chain 165) are reached through a crossing, bounded at 959.6 ps with clock latency ignored and hold not
timed.

From those bounds, the tester must give ``scan_en`` its capture value at least 959.6 ps before the capture
edge reaches the block's registers, and keep it until that edge has reached them, which is the clock's
insertion delay after the edge at the pin. A tester at 100 MHz that moves ``scan_en`` halfway between two
clock edges leaves about 5 ns on each side, well beyond both. Hold on the ``pclk`` registers is not timed by
the flow, so the margin after a ``pclk`` edge rests on those 5 ns alone.

``make handoff-scan-enable`` times the tree flat on the final netlists and parasitics of run 027. It reaches
40,211 pins with a delay of 82.3 to 812.2 ps at SS and 44.1 to 522.1 ps at FF after a change at the pin, and
gives these windows around a capture edge at the block's clock pin, in which ``scan_en`` must not change.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Corner
     - Clock
     - Still before the edge
     - Still after the edge
   * - SS
     - ``clk``
     - 459.9 ps
     - 375.0 ps
   * - SS
     - ``pclk``
     - 352.5 ps
     - 0.0 ps
   * - FF
     - ``clk``
     - 313.5 ps
     - 239.3 ps
   * - FF
     - ``pclk``
     - 212.2 ps
     - 7.9 ps

A tester at 100 MHz that moves ``scan_en`` halfway between two clock edges keeps it still for about 5 ns on
each side, far beyond every window.

Hand-off views
--------------

``make handoff`` collects the views of each level from its final results into ``build/handoff/LEVEL/``, writes
the constraints of both modes, and fails if a view is missing, empty or of another design. It takes the final
database that ``build/`` holds for each level, so it must run after the last build of every level. In run 027
it wrote nine views for each level and passed its own checks.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Use
   * - ``LEVEL.gds``
     - layout (the top's holds the partitions' layouts as well)
   * - ``LEVEL.lef``
     - abstract for placement and routing at the level above
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing models at SS, TT and FF, each written in its own session from constraints without a driving
       cell, with the clock tree in the model
   * - ``LEVEL.v``
     - final netlist, without the physical-only cells (fill and taps)
   * - ``LEVEL.spef``
     - parasitics of the level's own wires, for SS, TT and FF alike
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode, written out by the timer with every value resolved, for the level's own
       timing

The flow's parasitics are used as they are. The kit has one set of extraction rules, so sign-off's three
corner files are the same extraction. ``make handoff`` compares the shipped SPEF with each level's last
sign-off run and fails if they differ apart from the date, because that means the database changed after
sign-off. The constraints are read back with the hand-off netlist and parasitics alone before the target
passes. They are written from the constraint files of the checkout, which must be those that the database
was built and signed off with.

What rests on estimates
-----------------------

The SRAMs (``fakeram7_64x256``, 32 in the block) have a typical Liberty view only, used at every corner with
a 10% derate instead of 5%. Every timing figure through an SRAM, the bank reads included, and the lanes' timing
models are estimates for that reason. The power and IR-drop figures take 3 mW for each SRAM and leave out
glitch power, which sign-off's workload does not count.
