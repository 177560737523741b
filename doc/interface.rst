Oxpecker-LFA interface specification
====================================

Oxpecker-LFA takes the output of four LZ4 matchers and emits one stream of standard LZ4 frames on a 256-bit
egress port. This document gives everything that is visible at the ports and registers of the top level
(``oxpecker_lfa``) and of the two hardened partitions (``lfa_lane`` and ``lfa_packer``). The testbench and
the reference model are written from it.

All core ports are sampled and driven on the rising edge of ``clk`` (959.6 ps, 1.0421 GHz). The APB port is
on ``pclk`` (10 ns), which is asynchronous to ``clk``. Byte 0 of every data bus is in bits 7:0.

Top-level ports
---------------

In the tables, k is 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``pclk``
     - in
     - 1
     - APB clock
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous at the pin
   * - ``m{k}_raw_valid``
     - in
     - 1
     - raw beat offered
   * - ``m{k}_raw_ready``
     - out
     - 1
     - raw beat accepted
   * - ``m{k}_raw_data``
     - in
     - 64
     - raw bytes
   * - ``m{k}_raw_bytes``
     - in
     - 4
     - bytes in the beat, 1 to 8
   * - ``m{k}_raw_last``
     - in
     - 1
     - last beat of the block
   * - ``m{k}_raw_frame_end``
     - in
     - 1
     - the block is the last of its frame (read only with ``raw_last``)
   * - ``m{k}_seq_valid``
     - in
     - 1
     - sequence offered
   * - ``m{k}_seq_ready``
     - out
     - 1
     - sequence accepted
   * - ``m{k}_seq_data``
     - in
     - 48
     - literal length [15:0], match length [31:16], offset [47:32]
   * - ``m{k}_seq_last``
     - in
     - 1
     - last sequence of the block
   * - ``eg_valid``
     - out
     - 1
     - egress word offered
   * - ``eg_ready``
     - in
     - 1
     - egress word accepted
   * - ``eg_data``
     - out
     - 256
     - frame bytes
   * - ``eg_bytes``
     - out
     - 6
     - valid bytes in the word, 1 to 32
   * - ``eg_last``
     - out
     - 1
     - last word of a frame
   * - ``apb_paddr``
     - in
     - 12
     - byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB control
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - APB response
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 166
     - scan chains (see Scan)

Transfers
---------

Every valid/ready port moves one item at a rising edge where valid and ready are both high. A source must
hold its valid and its data until the item moves. The ready outputs are register outputs and can fall in any
cycle. The raw and sequence streams of one matcher port are independent: a matcher must offer each sequence
without waiting for the raw bytes of that sequence to be accepted, and neither valid may depend on the other
stream's progress. A matcher that holds its sequences back until the raw bytes have gone in can deadlock,
because the lane cannot copy literals or skip matched bytes before it has their sequence.

Matcher ports
-------------

Blocks
~~~~~~

A block holds 1 to 4096 raw bytes. It is sent on the raw stream as beats of up to 8 bytes, where every beat but
the last carries exactly 8 bytes and the last carries ``raw_bytes`` = 1 to 8 with ``raw_last`` high. The block's
sequences are sent on the sequence stream, one item each, the last with ``seq_last`` high. The matcher marks the
last block of each frame by ``raw_frame_end`` on the block's ``raw_last`` beat. Empty blocks and empty frames are
not supported.

A sequence (L, M, O) stands for L literal bytes copied from the raw stream followed by a match of M bytes at
offset O back. The sequence rules are:

* a sequence that is not the last has M >= 4 and 1 <= O <= P, where P is the number of bytes of the block
  before the match;
* the last sequence has M = 0, and its offset is ignored;
* the lengths of all sequences add up to the block's raw bytes;
* ``raw_bytes`` is 1 to 8, and below 8 only on the ``raw_last`` beat;
* the last 5 bytes of the block are literals, and the last match starts at least 12 bytes before the end of
  the block (a block with no match at all is always legal).

Dealing rule
~~~~~~~~~~~~

Blocks are dealt to the four matcher ports in turns. After a core reset the turn is at port 0. A turn stays on
one port until the raw bytes of the blocks given to it in that turn add up to 4096 or more, and then moves to
the next port (3 wraps to 0). The bytes counted for a block are those that the lane keeps (see Encoding and the
raw fallback): 8 for every beat except a ``raw_last`` beat with ``raw_bytes`` of 1 to 8, and at most 4096 a
block. A matcher that counts a malformed block otherwise moves its turn at another block than the top does, and
every later frame is then built from the wrong blocks until a core reset. A frame's last block does not end a turn. With 4500-byte frames, for example,
port 0 gets the first frame's 4096-byte block, port 1 its 404-byte block and then the second frame's 4096-byte
block, port 2 that frame's 404-byte block and the third frame's 4096-byte block, and so on. The top applies
the same rule to the raw sizes that the lanes report, so it reads the blocks back in frame order.

Encoding and the raw fallback
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each sequence (L, M, O) is encoded as in the LZ4 block format: a token (min(L, 15) << 4) | min(M - 4, 15),
the remainder of L - 15 as bytes of 255 followed by one byte below 255 when L >= 15, the L literals, and for a
sequence that is not the last, O as two bytes little-endian, then the remainder of M - 19 as bytes of 255
followed by one byte below 255 when M >= 19. The last sequence's token has a low nibble of 0.

The block is stored raw (its size word has bit 31 set, and its data bytes are the raw bytes) when any of these
holds:

* the encoded size is at least the raw size;
* the encoded size would pass 4096 bytes;
* the block broke a sequence rule.

When a block breaks a sequence rule, the lane drains each stream up to its own last flag, keeps the raw bytes up
to ``raw_last`` (at most 4096), stores them raw, and sets the port's error bit in STATUS. Every literal copy and
match skip stops at ``raw_last``. A block that reaches 4096 raw bytes without ``raw_last`` breaks a rule and is
closed at 4096 bytes, and the raw bytes that follow up to ``raw_last`` are dropped. The block's frame end is
always the ``raw_frame_end`` of its ``raw_last`` beat. Each stored block stays a valid LZ4 block whatever the
matcher sends.

The lane takes 8 bytes from every beat except a ``raw_last`` beat with ``raw_bytes`` of 1 to 8, which gives
``raw_bytes`` bytes, and its data bytes at and above ``raw_bytes`` are ignored. A beat without ``raw_last`` gives
its 8 data bytes as driven. A beat with ``raw_bytes`` outside the rules therefore still gives 8 bytes, and the
block breaks a rule. ``raw_frame_end`` on a beat without ``raw_last`` is ignored.
The lane pairs its n-th block on the raw stream (up to the n-th ``raw_last``) with its n-th group of sequences
(up to the n-th ``seq_last``), so a rule broken on one stream never shifts the blocks that follow.

Egress port
-----------

Frame format
~~~~~~~~~~~~

The egress carries standard LZ4 frames with independent blocks, block checksums on, no content size and no
content checksum.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bytes
     - Content
   * - magic
     - 4
     - 04 22 4D 18
   * - FLG
     - 1
     - 0x70, or 0x71 when CONFIG.DICT_EN is 1
   * - BD
     - 1
     - 0x40 + (CONFIG.BLOCK_MAX << 4), so 0x40 to 0x70
   * - dictionary ID
     - 0 or 4
     - DICT_ID, little-endian, only when CONFIG.DICT_EN is 1
   * - HC
     - 1
     - bits 15:8 of xxHash32 (seed 0) over FLG up to the end of the dictionary ID
   * - block, repeated
     - 4 + n + 4
     - size (little-endian, bit 31 set when stored raw), the n stored bytes, xxHash32 (seed 0) of those n bytes
   * - end mark
     - 4
     - 00 00 00 00

With the reset values of the registers the header is 04 22 4D 18 70 40 AD. A frame's header is built from the
configuration that the core holds when the sequencer issues the frame's HEADER command to the packer. It does
so once the frame's first block is ready, a command credit is free and the header checksum of the core's
current copy is ready. A frame whose first block becomes ready while CONFIG_BUSY reads 1 may use either copy,
always with that copy's own header checksum. A frame whose first block becomes ready after CONFIG_BUSY reads 0
uses the new values, so software that needs a frame to use new values writes them, waits for CONFIG_BUSY to
read 0, and then lets the matchers start the frame.

Words
~~~~~

The frame's bytes are packed into 32-byte words in order, across block boundaries. Every word of a frame has
``eg_bytes`` = 32 except the word that holds the frame's last byte, which has ``eg_last`` high and 1 to 32 bytes.
Bytes of ``eg_data`` at and above ``eg_bytes`` are zero. The next frame starts in a new word. ``eg_valid``,
``eg_data``, ``eg_bytes`` and ``eg_last`` come straight from the output register. While ``eg_valid`` is low,
``eg_data`` carries no word and can change in any cycle.

Throughput
~~~~~~~~~~

The engine accepts 24 raw bytes per cycle in steady state for frames of 4096 bytes and more when the sequences
cover at least 6 raw bytes each on average, every port's turn holds the same raw bytes and the egress is ready.
Frames of whole 4096-byte blocks give equal turns, and so do frames of one 4096-byte block and a short one. Each
matcher port accepts at most one sequence and 8 raw bytes per cycle, so a stream of 4-byte matches is limited to
16 bytes per cycle. A lane takes one cycle for each sequence whose encoding holds at most 16 bytes and 8
literals, and at most one more cycle for each block. Where turns differ, the lane with the largest turn sets the
pace, and the rate is about 24 times the mean turn over the largest. At 6 bytes a sequence, 9000-byte frames
(blocks of 4096, 4096 and 808 bytes, turns of 4904 and 4096 bytes) run at 22.0 raw bytes per cycle, and
10240-byte frames (4096, 4096 and 2048 bytes, turns of 6144 and 4096) at 20.0. The egress carries up to 32 bytes
per cycle, which covers incompressible 4096-byte blocks (4104 bytes every 171 cycles).

Registers
---------

The APB slave has zero wait states: ``apb_pready`` is high in the access phase of every transfer. Registers are
32 bits wide at word addresses, and an address that is not a multiple of 4 is unmapped. A read of an unmapped
address returns 0 with ``apb_pslverr`` high. A write to an
unmapped address or to a read-only register has no effect and ends with ``apb_pslverr`` high. ``apb_prdata`` is 0
outside read access phases.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4C5A4601
     - identification
   * - 0x004
     - CONFIG
     - RW
     - 0x00000000
     - bit 0 DICT_EN, bits 5:4 BLOCK_MAX (block maximum code minus 4); other bits read 0
   * - 0x008
     - DICT_ID
     - RW
     - 0x00000000
     - dictionary ID
   * - 0x00C
     - STATUS
     - RW1C, RO
     - 0x00000000
     - bits 3:0 ERROR, one sticky bit a matcher port, write 1 to clear; bit 8 CONFIG_BUSY (RO), a copy of the
       configuration to the core is in flight or pending. After either reset CONFIG_BUSY reads 1 until the
       copy that follows the reset has reached the core. For a core reset this holds in every read that
       completes at the fifth pclk edge after ``rst_n`` falls or later
   * - 0x010
     - FRAME_COUNT
     - RO
     - 0x00000000
     - frames whose last word has left the egress, modulo 2^32, as handed over by status snapshots

Configuration copy
~~~~~~~~~~~~~~~~~~

The core works from its own copy of CONFIG and DICT_ID. A write to either register starts a copy to the core, a
four-phase request and acknowledge handshake that carries all 35 bits, held stable while the request is high.
A write while a copy is in flight marks the configuration dirty, and another copy follows when the first one
ends, so the core always ends up with the last values written. A write in the same cycle as a copy starts
leaves that copy with the old values and the configuration dirty. CONFIG_BUSY reads 1 from the write until the
core has acknowledged the last copy. With ``clk`` running and no reset between, it reads 0 in every read that
completes at the tenth pclk edge after the last write or later. The core computes the header checksum each time
a copy arrives, which takes 67 clk edges without a dictionary ID and 89 with one, and starts no frame until it
is ready.

Status snapshot
~~~~~~~~~~~~~~~

The core keeps an error event bit for each port and a count of the frames sent since the last snapshot. The
APB domain takes a snapshot every 6 pclk cycles through a four-phase handshake. Each snapshot ORs the captured
error events into STATUS.ERROR and adds the captured frames to FRAME_COUNT, and the core clears what it handed
over. FRAME_COUNT therefore keeps its value through a core reset and returns to 0 only with ``presetn``.

With no reset between, STATUS and FRAME_COUNT show an event in every read that completes at the eleventh pclk
edge after it or later. The event of a frame is the ``clk`` edge at which its last word leaves the egress. A lane
raises a broken block's error event before the packer can read the block, so STATUS.ERROR shows it no later than
FRAME_COUNT counts the block's frame. A write of 1 to an ERROR bit in the same pclk cycle as a snapshot that sets
that bit leaves the bit set, so an event is never lost.

Resets
------

Both resets are asynchronous at the pins and synchronized in the top by a two-flop chain. Every flop in the
design then has a synchronous reset. The clock of a domain must run for at least 8 cycles while its reset is
low.

Core reset
~~~~~~~~~~

Let E1 be the first rising edge of ``clk`` at which ``rst_n`` is sampled low. The reset passes two synchronizer
flops, one distribution register in the top, and one register at the edge of each level, so every core flop
loads its reset value at E5. From then until the reset ends, ``m{k}_raw_ready``, ``m{k}_seq_ready``,
``eg_valid``, ``eg_last`` and ``eg_bytes`` are low. Transfers that complete at E1 to E5 are discarded. When ``rst_n`` rises, let R1 be the first
edge that samples it high; core flops leave reset at R5.

A core reset alone resets all four lanes, the packer and the top's core logic. Traffic in flight is lost,
including a partly sent frame. The matchers are reset with the core, so both sides restart dealing at port 0.
The APB registers keep their values. After the reset the core asks the APB domain for a full copy of the
configuration and holds every matcher ready output low until the copy has arrived, so the first frame after a
core reset always uses the programmed configuration. Error events and frames that the core had not yet handed
to a snapshot are lost, and so may be those of a snapshot in flight. After a core reset the core answers a copy
or snapshot request only once it has seen the request low, so no request is answered twice. The APB domain
withdraws a request that is in flight when it sees the core reset, and raises the next one no sooner than two
``pclk`` edges later. A snapshot whose acknowledge arrives after the withdrawal is still read.

APB reset
~~~~~~~~~

Let P1 be the first rising edge of ``pclk`` at which ``presetn`` is sampled low. APB flops load their reset values
at P3, and ``apb_pready`` is low from then until the reset ends. After ``presetn`` rises, APB flops leave reset
at the third ``pclk`` edge that samples it high, so the first transfer after an APB reset can see a few wait
states. A transfer that completes at P1 to P3 may be
lost. An APB reset alone returns every register to its reset value and then sends a copy of the reset
configuration to the core, which uses it from the first HEADER command issued after that copy's header checksum
is ready. The core keeps running, and the matchers are not held. FRAME_COUNT and STATUS.ERROR count again from
P3. Frames and error events between the sixth ``pclk`` edge before P3 and P3 may or may not be counted, earlier
ones are not, and every later one is.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - APB write to CONFIG or DICT_ID while a copy is in flight
     - The copy in flight completes with the old values, a further copy follows with the new ones.
   * - A copy arrives while a frame's first block waits for its HEADER command
     - The header checksum is computed again, and the frame uses the new copy.
   * - Write 1 to an ERROR bit in the cycle a snapshot sets it
     - The bit stays set.
   * - A lane presents a new descriptor in the cycle it receives a release
     - The release retires the block that the packer read. The lane shows the next block only after the
       release, with its tag toggled.
   * - The sequencer reaches a lane whose next block is not ready
     - It waits at that lane. The other lanes keep filling until they hold four blocks each.
   * - The packer has no egress credit left
     - It stops issuing row reads and inserted fields, and carries on when a credit returns. Rows already in
       the read pipeline always have room.
   * - A matcher offers a block while the lane holds four blocks or its rows are full
     - The lane still takes up to 144 raw bytes beyond those in its raw rows, and up to 51 sequences beyond
       those whose bytes are in its encoded rows, not counting the sequences that it drains from a block that
       breaks a rule. While only one copy's rows are full, the other copy goes on taking rows of the block
       being written. Then the lane's ready outputs stay low until the packer releases a block.

Scan
----

Scan ports are used only in shift mode, with ``scan_en`` high and both clocks at 100 MHz. Every clock gate then
passes the clock. Chains hold at most 300 flops, use one clock each, and stay inside one level.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits of ``scan_in`` and ``scan_out``
     - Chains
   * - 31:0, 63:32, 95:64, 127:96
     - ``u_lane0`` to ``u_lane3``, 32 chains each
   * - 141:128
     - ``u_packer``, 14 chains
   * - 164:142
     - the top's own chains on ``clk``
   * - 165
     - the top's own chain on ``pclk``

ASAP7's scan flop has only an inverted output, so a chain may invert the data it shifts.

Partition interfaces
--------------------

Every partition port is driven by a register and lands on a register, so no combinational path crosses a
partition edge. The partitions receive the core reset from the top's distribution register.

Lane
~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``raw_*``, ``seq_*``
     - 
     - 
     - the matcher port, as at the top without the ``m{k}_`` prefix
   * - ``ingest_en``
     - in
     - 1
     - while low, ``raw_ready`` and ``seq_ready`` stay low
   * - ``rd_valid``
     - in
     - 1
     - row read
   * - ``rd_copy``
     - in
     - 1
     - 0 for the raw copy, 1 for the encoded copy
   * - ``rd_row``
     - in
     - 8
     - ring row
   * - ``rd_data``
     - out
     - 256
     - row data, 4 edges after ``rd_valid`` is sampled, zero in other cycles
   * - ``blk_valid``
     - out
     - 1
     - the lane holds a ready block; the fields below describe the oldest one
   * - ``blk_tag``
     - out
     - 1
     - toggles for each new block shown; the first block after reset has tag 0
   * - ``blk_raw``
     - out
     - 1
     - the block is stored raw
   * - ``blk_start``
     - out
     - 8
     - first ring row of the stored copy
   * - ``blk_size``
     - out
     - 13
     - stored bytes, 1 to 4096
   * - ``blk_raw_size``
     - out
     - 13
     - raw bytes of the block, 1 to 4096
   * - ``blk_checksum``
     - out
     - 32
     - xxHash32 of the stored bytes
   * - ``blk_frame_end``
     - out
     - 1
     - last block of its frame
   * - ``rel_valid``
     - in
     - 1
     - one-cycle pulse: the oldest ready block has been read
   * - ``st_seq_error``
     - out
     - 1
     - one-cycle pulse for each block that broke a sequence rule
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - 
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     - 

Each copy (raw and encoded) is a ring of 256 rows of 32 bytes. Ring row i of a copy lives in SRAM i mod 4 of
that copy's four, at address i div 4, so consecutive rows fall in different SRAMs. A block takes
ceil(bytes / 32) consecutive rows of each copy it writes. Rows are allocated in block order and freed when the
block is released. The lane holds at most four blocks, ready or filling. The packer's read has priority over a
row write to the same SRAM, and the write waits one cycle.

A block is ready when all its rows are written and both checksums are final. The descriptor outputs hold the
oldest ready block until a release arrives. ``blk_valid`` then falls for at least one cycle, and the descriptor
fields read zero while it is low. A release that arrives while no block is ready is ignored. A consumer takes a descriptor only when ``blk_valid`` is high and
``blk_tag`` differs from the tag of the last block it took from that lane. The registered view of a lane's
descriptor can lag a release by a few cycles, and the tag tells an old descriptor from a new one.

Packer
~~~~~~

The packer has one group of read, descriptor and release ports for each lane, prefixed ``l0_`` to ``l3_``, with
the lane's directions reversed. It takes ``blk_valid``, ``blk_tag``, ``blk_raw``, ``blk_start``, ``blk_size`` and
``blk_checksum``. Its other ports are below.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``cmd_valid``
     - in
     - 1
     - command, one a cycle at most
   * - ``cmd_kind``
     - in
     - 2
     - 0 HEADER, 1 BLOCK, 2 END
   * - ``cmd_lane``
     - in
     - 2
     - lane of a BLOCK command
   * - ``cmd_len``
     - in
     - 4
     - header bytes of a HEADER command, 7 or 11
   * - ``cmd_header``
     - in
     - 88
     - header bytes
   * - ``cmd_credit``
     - out
     - 1
     - one-cycle pulse for each command queue entry freed; the top starts with 4 credits
   * - ``out_valid``
     - out
     - 1
     - word to the egress FIFO
   * - ``out_data``, ``out_bytes``, ``out_last``
     - out
     - 256, 6, 1
     - as ``eg_data``, ``eg_bytes`` and ``eg_last``
   * - ``out_credit``
     - in
     - 1
     - one-cycle pulse for each word that leaves the top's FIFO; the packer starts with 16 credits

For a BLOCK command the packer waits for a new descriptor from that lane, then issues the size word, one row
read a cycle, and the checksum. It sends ``rel_valid`` 2 cycles after its last row read, so that the read
reaches the SRAM before the lane can reuse the row. A HEADER command goes into the funnel as 4-byte inputs (two
for 7 bytes, three for 11), and END as one input of four zero bytes.

Every funnel input takes, when it is issued, one egress credit for each word that it will complete: a row, a
size word, a checksum or a part of the header takes 0 or 1, and END takes 0 to 2, because the end mark can
complete one word and then close the frame's short word. The packer issues an input only while it holds one
credit (two for END), so rows already in the read pipeline always have room. Each word that leaves the top's
FIFO returns one credit, so the credits in the packer and the words in flight always add up to 16.

Read latency
~~~~~~~~~~~~

A row read takes 7 cycles from the packer's request register to its crossbar output register, for every SRAM.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Register
     - Place
   * - 0
     - request
     - packer, at the edge facing the lane
   * - 1
     - request
     - lane read port
   * - 2
     - address and chip enable
     - each SRAM column, at the foot of its spine
   * - 3
     - (the SRAM samples the address)
     - SRAM
   * - 4
     - read data after the spine's 4:1 AND-OR
     - foot of the spine
   * - 5
     - read data after the raw/encoded 2:1
     - lane read port
   * - 6
     - read data
     - packer, at the edge facing the lane
   * - 7
     - crossbar output
     - packer centre
