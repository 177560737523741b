011: first flat timing across the levels
========================================

The flat timing script (``flow/flat/flat_timing.py``) links the top with its four lanes and the packer in
sta, reads each level's parasitics into its instances, and times func and shift at SS and FF, one session a
corner and two sessions at a time. Only the packer was routed when it was first run, so this run is a
development run on the databases that existed::

   python3 flow/flat/flat_timing.py --out build/scratch/flat_dev --stage lfa_lane=4_cts \
     --stage oxpecker_lfa=3_place --table doc/read_table.rst --run "run 011"

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Parasitics
   * - lfa_lane
     - written by OpenROAD from ``4_cts.odb`` (clock tree, no routing)
     - none
   * - lfa_packer
     - ``6_final.v``
     - ``6_final.spef``
   * - oxpecker_lfa
     - written by OpenROAD from ``3_place.odb`` (placed, no clock tree)
     - none

Each session took 2.5 to 3 minutes on one thread, and the whole run 5 minutes. The session log marks its
steps::

   flat_timing: linked at 7 s
   flat_timing: parasitics read at 9 s
   flat_timing: constraints read at 51 s
   flat_timing: worst paths found at 97 s
   flat_timing: edge registers measured at 155 s
   flat_timing: latency counted at 160 s

The read latency is counted in the linked netlist, one register stage at a time. Going back from each
macro's ``addr_in`` and ``ce_in``, the packer's request register (``u_packer/l{n}_rd_*``) is three stages
away, and going forward from ``rd_out`` all 256 bits of ``u_packer/crossbar_word`` are four stages away.
Every one of the 32 macros reads in 7 cycles::

   latency macro=u_lane2/u_bank.g_macro[5].u_sram.u_macro address=3 enable=3 read=4 bits=256

Slack at the macros in functional mode, worst and best over the 32 (ps, SS / FF). The write data comes
straight from the row buffer, so it has the least setup slack, and hold at the address and enable pins
is close to zero at FF without wire parasitics in the lane:

.. list-table::
   :header-rows: 1

   * - Pins
     - Setup, worst
     - Hold, worst
   * - address
     - +680.3 / +770.2
     - +35.2 / -0.7 (``u_lane0`` ``g_macro[7]``)
   * - chip enable
     - +696.1 / +778.4
     - +35.6 / -0.5 (``u_lane0`` ``g_macro[6]``)
   * - write enable and data
     - +323.6 / +597.3
     - +35.6 / -0.5
   * - read data
     - +613.9 / +656.6
     - +105.6 / +135.6

Worst slack on the partition edges in functional mode (ps). The lane rows give the worst over the four
lanes:

.. list-table::
   :header-rows: 1

   * - Edge
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - packer to lane
     - +295.4
     - +74.3
     - +630.2
     - +64.9
   * - lane to packer
     - +476.5
     - -237.0
     - +753.1
     - -114.6
   * - top to lane
     - +620.8
     - -269.0
     - +821.3
     - -133.5
   * - lane to top
     - +351.4
     - +71.0
     - +647.4
     - +60.3
   * - top to packer
     - +667.1
     - -337.5
     - +858.6
     - -179.8
   * - packer to top
     - +96.8
     - -551.0
     - +527.3
     - -245.7

On the lane and packer edges the worst setup path spent 186 to 241 ps (19 to 25% of the period) in the
driving partition and 293 to 390 ps (31 to 41%) in the receiving one, against 40% each. The channel share
reads 0 ps because the top has no parasitics yet and no buffer on those nets.

The hold misses and the edge skew have one cause in this run. The top has no clock tree, so the clock port's
driver loads every partition clock pin and top register at once (325 ps early, 487 ps late, for all of them).
The partitions' registers then differ by their own trees only, and the top's by their unbuffered clock gates
(406 ps at the registers facing the lanes, 897 ps at those facing the packer). The packer's routed tree
reaches its edge registers about 115 ps after the lane's unrouted one::

   Edge                Registers A  Mean A  Registers B  Mean B  B - A   Within
   u_packer / u_lane0  323          752.0   323          637.8   -114.2  no
   top / u_lane0       19           406.0   19           640.3   +234.3  no
   top / u_packer      317          896.7   323          746.2   -150.6  no

Part of that gap is the missing lane wiring, since the lane's own clock-tree run measured 318 ps of register
insertion with estimated parasitics. The hold and skew figures here therefore say nothing yet about the
routed chip. They do show that the top's tree must put the lane and packer clock pins at arrivals that make
up for any difference between the partitions' insertion delays.

In shift, OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, and every gated
register (``eg_data``, for one) had no clock arrival at all. The shift sessions therefore drop the case
analysis on ``scan_en`` and time scan and functional paths together at 10 ns. ``scan_en`` itself is then timed
from its 5 ns input delay, and that gives the shift setup misses of this run (-5170 ps at SS into the top's
unbuffered ``scan_en`` net at placement).

The script was seen to fail on bad inputs. With a copy of the build tree that lacks the packer's SPEF it
stopped before starting sta, with exit code 2::

   flat_timing: ERROR SPEF .../bad_build/lfa_packer/results/asap7/lfa_packer/base/6_final.spef is missing

Run as the make target will run it, it stops the same way on the lane's missing final netlist. A results file
cut short and one with a stray field in a line were both refused (``the session did not run to its end``,
``line does not parse``), and a read latency of 8 entered for one macro gave a failed check.

The run ends with ``FLAT TIMING FAIL (19)``: two levels timed without parasitics, negative setup and hold in
every session, and all nine edges outside the 30 ps skew window. Not checked yet: the stitching of the
partitions' SPEF into the top's, which needs the top's own SPEF, and the annotation check that fails a run
with any loaded driver left without parasitics. The shift sessions gave 20,347 and 20,349 hold misses at SS
on two runs of the same inputs, which was not looked into.
