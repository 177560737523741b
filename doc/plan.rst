Oxpecker-LFA design plan
========================

Oxpecker-LFA turns the output of four LZ4 matchers into one stream of LZ4 frames for a 200 GbE port of a
SmartNIC compression engine. Each matcher hands its lane a block of up to 4 KB as raw bytes plus the sequences
that describe it. The lane encodes the block, keeps both the raw and the encoded copy in SRAM, hashes both, and
keeps the smaller one. The packer reads the finished blocks in frame order and packs them, with their size and
checksum words, into 32-byte egress words. The top adds the frame header and end mark, drives the egress port
and holds the APB registers.

The design is built in ASAP7 at 1.0421 GHz (959.6 ps) with the kit's ``fakeram7_64x256`` SRAM (64 words of 256
bits, 33.25 x 46.8 um, single port, every pin on one 46.8 um edge on M4). What is seen at the ports and
registers is specified in ``doc/interface.rst``, and the review findings are in ``doc/design_review.rst``.

Rates
-----

The port carries 24 raw bytes a cycle, so a 4096-byte block arrives every 4096 / 24 = 171 cycles, and each of
the four lanes must finish one every 684 cycles. A lane takes at most 8 raw bytes a cycle, so it ingests a
4096-byte block in 512 cycles at best, which leaves a margin of 25% over the average rate. The egress carries up
to 32 bytes a cycle. An incompressible block leaves as 4104 bytes (size word, data and checksum), which needs
4104 / 171 = 24.0 bytes a cycle, and the packer spends 128 + 2 = 130 of the 171 cycles on it.

The engine reaches 24 raw bytes a cycle for frames of 4096 bytes and more when the sequences cover at least 6
raw bytes each on average and every port's turn holds the same raw bytes. Each lane handles one sequence a cycle
and spends at most one more cycle on each block, so four lanes at 6 bytes a sequence give 24 only when each gets
a quarter of the bytes. Frames of whole 4096-byte blocks, or of one 4096-byte block and a short one, give equal
turns, but other frame sizes may not. A 9000-byte frame is cut into blocks of 4096, 4096 and 808 bytes, and the
dealing rule then gives ports 0 and 2 turns of 4904 bytes and ports 1 and 3 turns of 4096. Lanes 0 and 2 set the
pace, and the rate drops to 24 x 4500 / 4904 = 22.0. Frames of 10240 bytes (4096, 4096 and 2048) give turns of
6144 and 4096 bytes and a rate of 24 x 5120 / 6144 = 20.0. Shorter sequences lower the rate in proportion:
4-byte matches alone give 16. Frames below about 1 KB go slower, because a turn of short frames holds more
blocks than the four that a lane can keep, and the packer spends inputs on every block's fields and every
frame's header and end mark. The ``short_frames`` bench run measures 10.3 raw bytes a cycle for 600-byte
frames and 12.5 for 800-byte frames in 6-byte sequences, in steady state. A throughput model gave about 15 and
18, and the cause of the difference has not been analysed. The same run measures 23.94 for 4100-byte frames
(a 4096-byte block and a 4-byte block), against 4 x 4100 / 685 = 23.94 for one cycle a sequence and one more
a block.

Levels and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 18 28

   * - Level
     - Instances
     - Planned cells
     - Macros
     - Layers
   * - ``lfa_lane``
     - ``u_lane0`` to ``u_lane3``
     - 21,000 each
     - 8 ``fakeram7_64x256``
     - M1 to M5
   * - ``lfa_packer``
     - ``u_packer``
     - 23,000
     - none
     - M1 to M6
   * - ``oxpecker_lfa``
     - top
     - 12,000 own
     - 5 partitions
     - M1 to M7, power on M8 and M9

SRAMs, clock gates and synchronizers sit behind the wrappers ``lfa_sram``, ``lfa_clock_gate`` and ``lfa_sync``.
The literal bytes a lane copies per cycle are set by ``LIT_BYTES`` in ``lfa_pkg``.

Lane
~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - ``lfa_ingest``
     - skid buffers on both matcher inputs, raw byte queue
   * - ``lfa_seq_check``
     - sequence rules, drain and raw fallback
   * - ``lfa_encoder``
     - token, literal-length run, literals, little-endian offset, match-length run; skips the matched bytes
   * - ``lfa_row_assembly``
     - raw beats into 32-byte raw rows, encoder bytes (up to 16 a cycle) into 32-byte encoded rows
   * - ``lfa_xxhash`` (two)
     - streaming xxHash32 over the raw rows and over the encoded rows, 16 bytes every two cycles each, with a
       handover entry for the block whose tail rounds wait
   * - ``lfa_slots``
     - ring pointers of both copies, four block descriptors, release
   * - ``lfa_bank``
     - eight SRAM wrappers, row write ports, the lane's part of the read pipeline and its AND-OR read muxes

Each copy of a lane's blocks is a ring of 256 rows (8 KB) in four SRAMs, raw in SRAMs 0 to 3 and encoded in
SRAMs 4 to 7. Ring row i lives in SRAM i mod 4 at address i div 4. A block takes only the rows it needs, so a
4-byte block takes one row of each copy, and up to four blocks can be held. With two fixed slots a lane, a
frame that ends in a short block would stall the next 4096-byte block until the packer had read the previous
one (second review, S1). The ring holds a 4096-byte block being read, a short block and the next 4096-byte block
filling, less one row, and the filling block reaches its last row long after the packer has finished reading.

The packer's reads have no handshake, so a read always wins its SRAM. Rows are interleaved over the four SRAMs,
and the packer reads one row a cycle in ring order, so a row write that meets a read waits exactly one cycle.
Rows wait in a two-row buffer for each copy, which the ring write and the hash share. Two rows cover a row that
meets a read followed at once by the block's short last row, which then meets the next read. A block's end
record is taken as soon as its rows are in that buffer, and the next block starts filling at once. The block
becomes ready for the packer once its rows are written and both its checksums are final. Each hash hands a
finished block to an entry register, which merges the accumulators and passes the block on to the finalizer
for its tail rounds and avalanche as soon as the finalizer is free. The next block's rows go through the
accumulators meanwhile. A short block behind a 4096-byte block therefore takes its rows and end record without
waiting for the long block's checksum, whose tail rounds take over 100 cycles with three tail words and three
tail bytes. Its own checksum follows the long block's.

The encoder handles one sequence a cycle when its token, literals, offset and run bytes fit in the 16 bytes that
row assembly takes a cycle, and spills the rest into following cycles. It copies up to ``LIT_BYTES`` literals a
cycle.

Packer
~~~~~~

The packer takes commands from the top (HEADER with its bytes, BLOCK from lane n, END) into a four-entry
queue. For BLOCK it takes the lane's descriptor, inserts the size word, issues one row read a cycle, inserts the
checksum and releases the block. The funnel packs every byte into 32-byte words across block boundaries and
closes each frame with a word flagged last.

Each funnel input can complete at most one word, because an input holds at most 32 bytes and the funnel holds
fewer than 32 between words. The packer knows from the sizes whether an input will complete a word, so it takes
one egress credit for each input that will, when it issues the read or the insert, and up to two for the end
mark, which can complete a word and then close the frame's short word. It issues only while it holds a credit
(two for the end mark). A credit comes back for each word that leaves the top's FIFO, so no credit is lost to
the inputs, such as size words, that complete no word.
The credit loop is about 13 cycles: read issue, 7 cycles to the crossbar, the funnel, the packer's output
register, the top's slice, the FIFO and the credit's way back. With 16 credits the packer can keep 16 / 13 x 32
= 39 bytes a cycle in flight, more than the egress carries, with room for one more slice. Eight credits would
give 19.7 bytes a cycle (first review, R1).

Read pipeline
~~~~~~~~~~~~~

The packer schedules reads with no return handshake, so every SRAM's read takes exactly 7 cycles from the
packer's request register to its crossbar output register. Each stage is a register at a planned place (the
table in ``doc/interface.rst``). Near and far SRAMs go through the same registers, so their latencies match by
construction. A far SRAM's stages spend their cycles on the wire across the lane and the channel, and a near
one's on the AND-OR logic.

Top
~~~

The top holds the block sequencer, the header unit, the egress path, the APB slave and register file, and the
reset synchronizers. The sequencer deals by the blocks' raw sizes, exactly as the matchers do, and takes a
lane's descriptor only when its tag is new (second review, S2 and S4). The header unit computes the header
checksum of each configuration copy with a small xxHash32 engine, and a frame's header uses the copy held when
the sequencer issues its HEADER command. The egress path is the packer's output register, one register slice in the central column, a
16-entry FIFO, and a skid register and the output register at the north edge. The FIFO pops whenever the skid
register is empty, and a word that the output register can't take waits in the skid register. The skid
register's word follows the FIFO head on every cycle in which it holds no word, and the output register's
256 data bits load on every cycle in which it is free, whether or not a word is waiting, since ``eg_data``
means nothing while ``eg_valid`` is low. The data bits sit behind 16 clock gates of 16 bits each, whose
enable is that free condition, so ``eg_ready`` reaches them by one path each, into a gate that drives its 16
registers with no buffer between. Otherwise ``eg_ready`` reaches only the output register's byte count, last
flag and valid flag, the skid register's valid flag and the flag that tells the frame counter a word was
taken. It never reaches the FIFO or the skid word. In run 021 the skid word loaded only on a pop that the
output register could not take, and that enable put two gates and 526 loads behind ``eg_ready``. From run
022 to run 031 the data bits loaded through enable multiplexers on the free-running clock, which gave every
data register a fast inverter leg from ``eg_ready`` and a buffered leg of 256 loads, and flat timing could
not fit hold at FF and setup at SS on both legs (run 027). A gate that drives its registers directly leads
them by its own delay only, and its enable has a negative hold time at FF, so its window is wider than a
register's. The FIFO's entry gates each drive 263 registers through a tree, and lead them by about 120 ps at
SS, which is why run 021 kept gates off the output register.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 959.6 ps in func, 10 ns in shift
     - lanes, packer, top datapath
   * - ``pclk``
     - 10 ns in both modes
     - APB slave and register file

Uncertainty is 29 ps for setup and 8 ps for hold, with 5% on-chip variation on cells and nets and 10% on the
SRAMs, whose Liberty is a typical view only. Figures that rest on that view are estimates. ``pclk`` and ``clk``
are asynchronous. The configuration crosses by a four-phase request and acknowledge handshake with held data,
and status by a four-phase snapshot handshake.

Both resets are synchronized in the top, and every flop then has a synchronous reset, because ASAP7 has no scan
flop with an asynchronous reset. The core reset passes a distribution register in the top and a register at
each level's edge, so every core flop resets at the same edge (E5 in ``doc/interface.rst``).

In shift mode ``scan_en`` is 1, ``clk`` and ``pclk`` run at 100 MHz, and every clock gate passes the clock.
Chains hold at most 300 flops, use one clock each, stay inside one level and never end on a synchronizer's first
stage.

The clock enters on the south edge below the central column and runs up the column to a balanced top tree. The
tree drives the five partition clock pins and the top's own registers, so that registers on both sides of
every partition edge see the same mean arrival. Each partition builds its own tree to one common insertion delay
target. The top's branches drift apart on the routes, and its registers on a partition's edges need not
follow its mean, so after global and after detailed routing each partition clock pin gets delay buffers
added or taken out against the top registers on that partition's edges and, for a lane, against the
packer, within 30 ps at SS, and then against the top's mean as far as the edge budget below allows. The
buffers at one pin are all LVT or all SLVT. An SLVT buffer adds less delay at SS for its delay at FF than an
LVT one, so the choice of flavour also holds the register mean of the whole block, from which its port
budgets are counted, within a few ps of the top's own mean at both corners; the lanes hold nearly four fifths of
the block's registers, so that mean follows them. The SRAM clock pins hang on the lane's register tree about 60 ps early, because the SRAM's 50 ps hold
time would otherwise cost several hold buffers on each of its 264 inputs.

Clock gates come in two kinds at the top. The FIFO's entry gates and the slice gate each drive a tree of
263 registers, and the tree builder buffers their gated nets. The 16 gates of the egress output register
drive their 16 registers each with no buffer, so that the gate's clock leads its registers only by the
gate's own delay. The top's balance step then delays each gate's clock pin until its registers reach the
common latency of the other groups, so the output registers are clocked with ``eg_valid``, ``eg_bytes`` and
``eg_last``, and the port register skew check covers all 264 of them.

Size
----

The cell counts of the statement of work are estimates. Trial synthesis of the full RTL (ORFS synthesis
with ``flow/synth/synth.tcl`` and LVT cells, in the synthesis step of ``runs/004_place_all_levels.rst`` and
the trial in ``runs/005_literal_width.rst``) gives these counts, the SRAMs not counted.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 18 24

   * - Level
     - Planned cells
     - Synthesized cells
     - Flops
     - Standard-cell area (um2)
   * - ``lfa_lane``
     - 21,000
     - 46,605
     - 7,617
     - 5,879
   * - ``lfa_packer``
     - 23,000
     - 11,732
     - 3,395
     - 
   * - ``oxpecker_lfa`` (own logic)
     - 12,000
     - 12,655
     - 5,341
     - 

The lane is more than twice its estimate. The two xxHash32 engines take about a third of its cells, because
each keeps its four accumulators in carry-save form and multiplies by constants with carry-save trees to fit
the period, and the row buffers, the read pipeline and the byte queues add about 7,600 flops. The packer
needs about half of its estimate. The locked size limits (1.5 times 42,000, 46,000 and 24,000 cells) hold at
every level.

``LIT_BYTES`` was tried at 6, 7 and 8. The lane's count moves by 270 cells (0.6%) over that range, which is
within the run-to-run spread of the logic mapper, so no value brings the lane materially nearer 21,000. At 6
the incompressible case takes 24.00 raw bytes a cycle, with no margin over the 24 that the specification
requires, and 7 saves 102 cells for 26 ps less slack in the encoder before placement. We keep ``LIT_BYTES`` at
8. The cell counts come from the trial synthesis at freeze, and the rates from the bench on commit f468298
(raw bytes a cycle, and egress bytes a cycle for the incompressible case).

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 22 20

   * - ``LIT_BYTES``
     - Lane cells
     - Workload (bytes a cycle)
     - Incompressible
     - 4100-byte frames
   * - 6
     - 46,335
     - 26.75
     - 24.00 (egress 25.61)
     - 23.94
   * - 7
     - 46,503
     - 27.00
     - 27.15 (egress 28.89)
     - 23.94
   * - 8
     - 46,605
     - 27.00
     - 29.41 (egress 30.28)
     - 23.94

Floorplan
---------

Utilization is standard-cell plus macro area over core area on the scan netlist at floorplan, as OpenROAD's
``initialize_floorplan`` computes it.

Lane
~~~~

The eight SRAMs cover 8 x 33.25 x 46.8 = 12,449 um2. With the planned 21,000 cells at about 0.12 um2
(2,520 um2), 53% would give a lane of (12,449 + 2,520) / 0.53 = 28,243 um2. The scan netlist at floorplan has
6,720 um2 of cells (run 033), so 53% gives (12,449 + 6,720) / 0.53 = 36,168 um2, a core of 171.0 x 211.5 um. The SRAMs form two rows along the lane's outer edge, each
row [raw MY][spine][raw R0][enc MY][spine][enc R0], so that every pin edge faces a spine and the SRAMs' backs
abut. With 19 um spines a row is 4 x 33.25 + 2 x 19 = 171 um wide, and two rows are 93.6 um tall. The logic band
below them takes the rest. The core height is rounded up to 211.68 um, a multiple of 2.16 um, so the lane core is
171.0 x 211.68 um (aspect 1.24) and the logic band 118.1 um tall. The outline adds a 2.16 um margin on every
side for the power grid's edges, which makes 175.34 x 216.00 um, and the height is a multiple of 2.16 um so that rows and M4 tracks both line up with the SRAMs on the north edge. The raw spine carries the raw write
bus and its 4:1 read AND-OR, the encoded spine the encoded ones. The AND-OR is placed along the spine at the
SRAMs' pin rows, because 1,024 read wires gathered at the foot of a spine would need more vertical tracks than
the spine has (first review, R11).

The matcher port sits on the west edge of the logic band, and the read port at the band's east end, in the
part of the edge that faces the packer (lane y 0 to 54 um). The four lanes are placed mirrored, so every read
port faces the packer and every matcher port faces the die edge.

Packer and top
~~~~~~~~~~~~~~

The plan's 23,000 packer cells at 52% gave about 44 x 120 um. The scan netlist needs a core of only
31.8 x 116.6 um at 52%, an outline of 36.07 x 120.96 um with the grid margin. The height is set by the two
read ports that face it on each long edge (2 x 54 um and the 12 um channel between the lanes), and each long
edge carries two lanes' read, descriptor and release pins, 646 pins at a 0.144 um pitch.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Block
     - Outline (um)
     - Place in the top (south-west origin)
   * - top
     - 440.75 x 445.23 (1.01:1)
     - 
   * - lane
     - 175.34 x 216.00
     - ``u_lane0`` (15.05, 228.53) R0, ``u_lane1`` (15.05, 0.55) MX, ``u_lane2`` (250.36, 228.53) MY,
       ``u_lane3`` (250.36, 0.55) R180
   * - packer
     - 36.07 x 120.96
     - (202.37, 162.58)

The width adds up as 15.05 + 175.34 + 11.98 + 36.07 + 11.92 + 175.34 + 15.05 = 440.75 um: a 15 um strip of top
rows at each die edge for the matcher port buffers (first review, R6), the lanes, two 12 um channels and the
central column. The height is 0.55 + 216.00 + 11.98 + 216.00 + 0.70 = 445.23 um, and the packer is centred
on it. The lane's larger size took the top from the plan's 440 x 346 um to a near square. The channels are
routing only: no rows are cut into them, and placement blockages keep the top's cells out. Placing a partition
can move it by half a track, so the channels are aimed at 11.96 um. The central column holds the top's egress
logic north of the packer and the sequencer, header and APB logic south of it. Egress pins sit on the north
edge above the column, APB pins and ``scan_en`` on the south edge under the column. Each scan chain's ports
sit on the column's north or south edge, on the side of the packer where its flops are: a lane's chains on
the side of its own scan pins, and the top's chains shared out by where their flops were placed. The column
has no rows beside the packer, so a chain port on the far side would leave about 125 um of wire that can't
be buffered, which gave 0.48 ns of slew at SS in run 015.

Power
-----

Each lane has M1/M2 rails and M5 straps over its SRAMs, joined to the SRAMs' M4 supply pins, and its supply pins
on M5. The M5 straps run in VDD/VSS pairs every 4.752 um (99 M5 tracks). The spine (19.009 um) and two SRAMs
(66.5 um) are close to whole multiples of that pitch, so every SRAM pin edge falls at one phase and each pair
stands 2.2 um from it, clear of the vias and tracks that the read-data pins need at the foot of the spine. The
packer's grid ends on M6, whose straps are its supply pins.

The top's grid has three parts. Over each lane it draws M6 and M7 straps in the lane's own frame, M6 pairs
(0.288 um) every 1.152 um that land on the lane's M5 pins, and M7 pairs (0.544 um) every 2.376 um, half the
lane's pin pitch. Over the port strips, the channels and the central column it has its own rails, M5 and M6
straps, and M7 pairs every 10.8 um. The M7 pairs also run over the packer and drop onto its M6 pins, because the
packer owns M6 (first review, R10). Over the whole die an M8/M9 mesh of 1.6 um straps in pairs every 5.2 um
takes the bumps. The M8 and M9 straps keep the deck's 1 um spacing for wide metal.

Each rail has a 16 um square bump pad every 50 um in both directions, VDD centred at (20 + 50i, 45 + 50j) um and
VSS at (45 + 50i, 20 + 50j) um. The array is centred on the die, every pad is at least 8 um inside it, and every
pad lies over three or four M9 straps of its own rail. Sign-off is given each pad as three feed points on each of
those straps, on the pad's centre line and 0.8 um inside its north and south edges.

The static IR-drop limit of 3% is shared as 1.0% inside each partition and 2.0% at the top, because their drops
add. Each SRAM is taken at 3 mW.

Sizing the top grid
~~~~~~~~~~~~~~~~~~~

Sign-off judges the drop at the typical corner (0.7 V) on the workload's power, so the top's share is 14 mV on
each rail. In their own sign-off runs a lane draws 63.9 mW, which is 91.2 mA on each rail, and the packer
6.1 mW. The top's own cells drew 6.2 mW in run 015.

The analysis takes a hardened block's current at the centre of each of its supply pin shapes. A lane's 36 M5
pins of a rail run almost its whole height, so each takes 91.2 / 36 = 2.53 mA at the lane's mid-height, and the
lane's whole current has to reach that one mid-height line. This is pessimistic, since a lane draws its current
all over its area, but it is what sign-off measures, and we size the grid for it. The drop beyond the pins is the
lane's own, within its 1.0%.

With sign-off's resistances (M5 0.463, M6 0.380 and M7 to M9 0.401 ohm a square, and 11.8, 8.2, 8.2 and 6.3 ohm
a cut from V5 to V8) the straps and vias come to the figures below.

.. list-table::
   :header-rows: 1
   :widths: 20 30 15 35

   * - Layer
     - Straps of one rail
     - Ohm per um
     - Vias at each crossing
   * - M5, lane pins
     - 0.12 um every 4.752 um
     - 3.86
     - V5 to M6, two bar cuts of 8 cut units each, 0.74 ohm
   * - M6 over a lane
     - 0.288 um every 1.152 um
     - 1.32
     - V6 to M7, 28 cuts, 0.29 ohm
   * - M7 over a lane
     - 0.544 um every 2.376 um
     - 0.74
     - V7 to M8, 147 cuts, 0.06 ohm
   * - M8 and M9
     - 1.6 um every 5.2 um
     - 0.25
     - V8, 196 cuts, 0.03 ohm

The bar vias need an M6 strap of exactly 0.288 um, and 0.544 um on M7 and 1.6 um on M8 and M9 are the widths
known to pass the deck, so the pitches are what we size. Going out from the line, the worst case of each part is
as follows.

* Pins. A pin's centre lies between two M6 straps of its rail, a and 1.152 - a um away, and each way has
  3.86a ohm of pin and a 0.74 ohm via. The worst case, a = 0.576 um, gives (2.22 + 0.74) / 2 = 1.48 ohm, which
  is 3.7 mV at 2.53 mA. The previous M6 pitch of 4.32 um allowed 4.54 ohm and 11.5 mV.
* M6 along the line. The line draws 2.53 mA every 4.752 um, 0.53 mA per um. If the strap nearest to it takes
  all of that between M7 straps 2.376 um apart, it drops w r p\ :sup:`2` / 8 = 0.53 x 1.32 x 2.376\ :sup:`2` / 8
  = 0.49 mV.
* M7 down to the line. Each M7 strap of a rail brings 91.2 x 2.376 / 175.3 = 1.24 mA, half from each side, from
  M8 straps of its rail at most 2.6 um away, which costs 0.62 mA x 2.6 um x 0.74 ohm per um = 1.2 mV.
* The mesh. M8 and M9 act as a sheet of 0.401 x 5.2 / 1.6 = 1.30 ohm a square in each direction, and together
  with the M7 straps over a lane (1.75 ohm a square) 0.75 ohm a square towards the line. Each rail's nearest
  bump row lies 10 to 15 um from a lane's line and the next one on the other side 35 to 40 um, so at worst
  70% of the line's 0.52 mA per um comes from a row 15 um away. That costs 0.36 x 0.75 x 15 = 4.1 mV.
* The pads. A row of pads of radius r every s um adds (R / 2 pi) ln(s / 2 pi r) to the sheet's drop, which
  vanishes at r = 50 / 2 pi = 8 um, the 16 um pad's half-width, so the current does not crowd at the pads. One
  feed point per bump, as before, crowded it into a 1.6 um square of M9.

These add up to 3.7 + 0.5 + 1.2 + 4.1 = 9.5 mV, and the V6 to V8 arrays add about 0.4 mV, 9.9 mV (1.4%) in
all. Each part is a bound, and the parts share current (the M7 straps and the lane's pins also carry it towards
the line), so the analysis finds less.

We analysed the grid in OpenROAD with sign-off's resistances, lane and packer power and bump pads, on the top's
floorplan and placement with the lane views of run 014 and the packer views of run 009. The same analysis
repeats run 015's sign-off figure of 47.4 mV on its own grid and feed points. Each part below is what the drop
loses when that part's layers, from the bumps down, have their resistance set to zero in turn.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Part (mV)
     - Run 015's grid, VDD at ``u_lane3``
     - This grid, VDD at ``u_lane1``
     - This grid, VSS at ``u_lane0``
   * - Bumps, M9 and V8
     - 25.3
     - 2.3
     - 2.7
   * - M8 and V7
     - 5.8
     - 0.3
     - 0.3
   * - M7 and V6
     - 2.7
     - 0.5
     - 0.6
   * - M6
     - 3.4
     - 0.5
     - 0.9
   * - V5
     - 1.0
     - 1.0
     - 1.5
   * - Lane pins
     - 9.1
     - 1.9
     - 0.0
   * - Total
     - 47.3 (6.8%)
     - 6.5 (0.93%)
     - 6.0 (0.86%)

On the placed top, with the top's cells added, the worst drop is 6.52 mV (0.93%) on VDD at ``u_lane1`` and
6.05 mV (0.86%) on VSS at ``u_lane0``. Where a lane's mid-height line falls between the M6 and M7 straps
depends on the lane's outline. With the M6 pairs shifted by a quarter and by half of their pitch, and the M7
pairs by half of theirs, the analysis gave at most 7.7 mV (1.10%), so the top's share holds for lanes drawing up
to 1.8 times their present power. Global routing over this grid (M2 to M7) had no overflow. Sign-off's own ir
check needs a routed top, because it extracts the nets for the power figure, and has not yet run on this grid.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Figure
   * - period after setup uncertainty
     - 959.6 - 29 = 930.6 ps, with 5% OCV on cells and nets
   * - matcher ports
     - 432 ps outside, the rest (about 500 ps) for the top wire and the lane's edge register
   * - egress outputs and ``eg_ready``
     - 624 ps outside, 930.6 - 624 = 306.6 ps inside for the north-edge registers, counted from the mean clock
       arrival
   * - ``eg_ready`` into an output gate's enable
     - 306.6 ps less the gate's lead over its registers (39 to 45 ps at SS, 21 to 25 ps at FF, run 032) and
       the gate's setup time (about 54 ps at SS), so about 210 ps before on-chip variation. Hold at FF gains
       the lead and the gate's hold time of about -11 ps.
   * - APB
     - 5 ns outside of 10 ns
   * - scan ports in shift
     - 5 ns outside of 10 ns
   * - partition edges (first version)
     - 40% of the period in the driving partition (384 ps), 20% in the channel (192 ps), 40% in the
       receiving one (384 ps)
   * - partition edges (revised from flat timing, run 016)
     - setup: 35% in the driving partition (336 ps), 10% in the channel (96 ps), 35% in the receiving one
       (336 ps), and 20% (192 ps) kept for the clock offset across the edge; hold: each side's registers
       within 15 ps of the top's mean arrival at FF
   * - SLVT
     - at most 25% of cells at each level
   * - IR drop
     - 1.0% in each partition, 2.0% at the top

The partition edge budget was revised once, from the flat timing run on the first routed layouts of every
level (run 016). The worst setup path on each edge took at most 320 ps inside the driving partition (top to
lane, the registered reset) and 311 ps inside the receiving one (packer to the top's egress), with the
channel's buffers counted in those figures, so every edge met setup with 390 ps or more to spare. What the
run did find short is hold at FF. The partitions' trees shrink more from SS to FF than the top's long
branches, so at FF the lanes and the packer see the clock up to 39 ps before the top's registers, and the
edges into the top miss hold by up to 48.7 ps. The revised budget takes 5% of the period from each side's setup share and
half of the channel's, none of which the run used, and keeps that 20% for the clock offset across the edge.
Each partition is to be held to its own 336 ps at its ports, and the top's tree must bring every
partition's registers within 15 ps of its own mean at FF as well as at SS. The partitions' constraints and
sign-off configurations carry the revised version (623.7 ps outside every edge port) since run 017. In run
027 every path across a partition edge met setup and hold in flat timing, and the registers on either side
of each edge lay within 27.9 ps at SS.

RTL freeze
----------

The RTL was frozen at commit 011c73f. Line and branch coverage is part of ``make ci`` and stands at 100% at
every level. From then on an RTL change needs a reason from a report, a review finding or a failing test,
written in its commit message. Six changes have been made since, each with its reason in its commit: the
lane's read-data registers lost their reset (commit 1842d3f, run 014), the egress gained its skid
register (commits d0c966a and a31319e, runs 019 and 021), the skid word lost its ``eg_ready`` enable and
the output data bits kept only the free condition as theirs (run 022), the output data bits moved behind
16 clock gates with that condition as their enable (flat timing of run 027, estimated in run 032), a short
block stopped waiting for the checksum of the block before it (commit f0ad553, 4100-byte frames at 22.05
raw bytes a cycle in ``short_frames``), and the status and configuration crossings stopped answering a
request a second time after a core reset (commit cfccca3, ``make cdc-bench``). The cell
counts in the table above are those at freeze.
