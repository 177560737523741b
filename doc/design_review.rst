Plan review
===========

The plan was reviewed twice before design work, and once more after the first placement, by reviewers who
had only the statement of work and the plan. They worked concrete cases through it and reported only faults
they could show. The table keeps each failing
case, the fix that went into the plan, and the testbench run (``+test=NAME`` of ``tb/oxpecker_lfa_tb.sv``) or
flow run that covers it. Runs and their results are listed in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Reads return 7 cycles after issue with no stall, so an egress credit must be owned from issue. The credit
       loop is then about 13 cycles, and 8 credits give 8/13 x 32 = 19.7 bytes a cycle, below the 24.05 that
       incompressible 4 KB blocks need (4104 bytes every 171 cycles).
     - high
     - One credit reserved per funnel input at issue and two for the end mark, 16-entry egress FIFO, 16
       credits.
     - ``incompressible``, ``egress_stall`` (``eg_ready`` low for 1,000 cycles mid-block)
   * - R2
     - Dealing one block per lane sends every 4096-byte block of 4500-byte frames to lanes 0 and 2, which then
       need 10.9 bytes a cycle through 8-byte ports. The engine is held to about 17.6 bytes a cycle.
     - high
     - Blocks are dealt in turns of at least 4096 raw bytes, and the sequencer follows the same rule.
     - ``workload`` (4500 and 13,000-byte frames, FIGURE raw_bytes_per_cycle), ``same_lane``
   * - R3
     - (L 4, M 3, O 2) then (L 13, M 0) in a 20-byte block passed every listed check, yet its match nibble
       would be 3 - 4. A middle sequence with M 0 fails the same way, a literal reading of "offset 1 or more"
       flags every last sequence, a missing ``raw_last`` wraps the row address, and a literal length past
       ``raw_last`` hangs the lane.
     - high
     - Full sequence rules, bounded lengths, each stream drained to its own last flag, the block stored raw
       with a sticky error bit.
     - ``violations`` (one block per rule, raw block and STATUS bit checked)
   * - R4
     - A core reset in mid-traffic restarted the sequencer at lane 0 while the matchers carried on, and a block
       sent in the first cycle after reset went out with reset-value header fields while the APB registers held
       other values.
     - medium
     - The matchers are reset with the core. After a core reset the core fetches the full configuration and
       holds matcher ready low until it has it.
     - ``core_reset`` (programmed dictionary ID, block offered in the first cycle after reset)
   * - R5
     - (L 0, M 4) sequences are limited to 16 bytes a cycle by one sequence per cycle, (L 7, M 4) sequences at
       6 literal bytes a cycle give 22, and a sequence with 16 run bytes does not fit the 16-byte row assembly
       path in one cycle.
     - medium
     - The condition for 24 bytes a cycle is stated (sequences of 6 raw bytes or more on average), the
       literal width is chosen by measured rate, and the encoder spills run bytes into further cycles.
     - ``workload`` figure, ``sizes`` (long run lengths)
   * - R6
     - Lanes flush with the die edge left no top-level rows for the matcher port buffers.
     - medium
     - 15 um strips of top rows along the west and east edges, die about 440 x 346 um.
     - top placement, floorplan check in CI
   * - R7
     - Ports kept handshaking for several edges after a reset pin fell (matcher ready for four edges,
       ``eg_valid`` for two, an APB transfer while ``presetn`` was low).
     - low
     - The interface specification gives the edge counts (E5 for the core, P3 for APB), and the handshake
       outputs are low from that edge.
     - ``core_reset``, ``apb_reset`` (edges counted at every port)
   * - R8
     - "Code 4 to 7" for BD read as 0x04 gives a header that decoders reject and a different header checksum.
     - low
     - BD holds the code in bits 6:4, and the default header 04 22 4D 18 70 40 AD is given once.
     - header bytes checked in every run, ``config``
   * - R9
     - The SRAM Liberty is a typical view only, and sign-off derates such instances by 10%, not 5%.
     - low
     - 10% derate on the SRAMs in every mode, and SRAM figures marked as estimates.
     - signoff ``sdc`` check
   * - R10
     - Top M6 straps over the packer would short the packer's own M6.
     - low
     - M6 straps only over lanes and channels, M7 drops onto the packer's M6 supply pins.
     - signoff ``routing`` and ``lvs`` at the top
   * - R11
     - A spine cannot carry 1,024 read wires to its foot.
     - low
     - The 4:1 AND-OR is placed along the spine at the SRAM pin rows.
     - lane global route: 132 gcells of overflow at the spine feet with the stock layer adjustment (run 008),
       none once the vertical layers were derated less and the M5 straps left the SRAM pin edges (run 013)

One point was raised and not taken. The egress output registers sit far from the clock pin, and the tree
latency looked as if it would eat the 305 ps inside budget. Port budgets count from the mean clock arrival at
the registers, so insertion delay cancels, and those registers only need to lie within the sign-off skew window
of the mean.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With two block slots a lane, 4100-byte frames of 6-byte sequences give each lane a 4-byte block and a
       4096-byte block a turn. The next turn's short block takes a slot, so the next 4096-byte block can only
       start filling once the previous one has been read, and a turn takes 683 + 130 cycles: 20.2 bytes a
       cycle.
     - high
     - Each copy is a ring of 256 rows with four block descriptors, rows interleaved over the copy's four
       SRAMs so that a row write meeting a packer read waits one cycle.
     - ``short_frames`` (steady rate of 112 frames, fails below 23.93 raw bytes a cycle)
   * - S2
     - The sequencer applied the dealing rule to stored sizes while the matchers count raw bytes. Blocks that
       encode to 2000 bytes kept the sequencer on lane 0 and put the frame out of order.
     - high
     - The descriptor carries ``blk_raw_size``, and the sequencer deals by it.
     - ``same_lane`` (64 KB frame of blocks that encode to about 2000 bytes)
   * - S3
     - A matcher that streams raw bytes while it searches, and sends a block's only sequence after its last
       raw byte, deadlocks with the lane once the raw queue is full.
     - medium
     - The interface requires each sequence to be offered without waiting for its raw bytes to be accepted,
       and neither stream's valid to depend on the other's progress.
     - ``stalls`` (independent random stalls, sequences offered well before and after their bytes)
   * - S4
     - With 4500-byte frames, a lane can hold the frame's 404-byte block A and the next 4096-byte block B. A
       consumer that acts on ``blk_valid`` takes A twice, and one that waits for ``blk_valid`` to fall can hang,
       because the lane may show B right after A.
     - high
     - ``blk_tag`` toggles for each new block, and the sequencer and the packer take a descriptor only when its
       tag differs from the last one they took from that lane.
     - ``same_lane`` (4500-byte frames)

Third review
------------

The revised plan (ring buffers, tags, the measured sizes, the split header and the scan ports) was reviewed
again in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A block sent as 513 beats of ``raw_bytes`` 4 counts 2,052 bytes at the matcher but 4096 at the lane, which
       takes 8 bytes a beat and closes it there. The matcher keeps its turn on that port while the sequencer
       moves on, and every later frame is built from other frames' blocks.
     - medium
     - The dealing rule counts the bytes the lane keeps (8 a beat but a well-formed last beat, at most 4096 a
       block), for the matchers as for the sequencer, and the model deals that way.
     - model test ``test_short_beats_count_eight_bytes_in_a_turn``; ``short_frames``, whose case
       ``beat_counts`` sends 513 beats of ``raw_bytes`` 4, beats of ``raw_bytes`` 12 and of 0, and then
       frames on every lane
   * - T2
     - The plan said every funnel input takes one credit at issue and END two, while a credit comes back only
       per word. An incompressible frame then takes 134 credits and returns 129, and the packer stops in the
       fourth frame.
     - medium
     - The documents now say what the packer does: an input takes a credit for each word it will complete.
     - ``incompressible``, ``egress_stall``, frames ending 29 bytes before the end mark under a stalled egress
   * - T3
     - The header's configuration was defined at the moment the first block is found ready, which no port shows
       and the RTL does not use. With a full command queue, or two copies in quick succession, a frame could
       be specified with values it does not carry.
     - medium
     - The header uses the copy held when the HEADER command issues, with that copy's own checksum. A frame
       whose first block becomes ready while CONFIG_BUSY reads 1 may use either copy.
     - ``config``, ``apb_reset`` (frames that start after CONFIG_BUSY reads 0)
   * - T4
     - "A row write that meets a read waits one cycle" needs more than one row of buffer: a block's short last
       row can follow a delayed row at once and meet the next read.
     - low
     - The plan states the two-row buffer of each copy, which the RTL has.
     - random traffic in every run; ``short_frames``, whose case ``write_meets_read`` writes blocks of
       32k + 1 to 8 bytes (raw and encoded) on lane 0 while the packer reads the block before them
   * - T5
     - A core reset during a status snapshot could hand the APB side a count that is being cleared.
     - low
     - Not taken as stated: the snapshot registers have no reset, so the data held for the APB side stays.
       The core can take a new snapshot right after the reset while the APB side still sees the old
       acknowledge, so the interface now says that the frames and error events of a snapshot in flight at a
       core reset may be lost.
     - ``core_reset`` (frame count checked with that allowance)
   * - T6
     - Four descriptors a lane and turns of 4096 bytes hold frames of 600 bytes to about 15 raw bytes a cycle.
     - low
     - Not changed. The specification's rate is for frames of 4 KB and more, and the plan now states the rate
       of short frames.
     - none (throughput model only)

Review of the egress skid register
----------------------------------

The egress gained a skid register after freeze, because its ready path missed setup (runs 019 and 021). The
change was reviewed apart from its design work, from the requirements, the plan, the interface
specification and both versions of the module. The review simulated the old and new module side by side
(1,080 runs of 4,000 cycles under nine ``eg_ready`` patterns, five packer issue rates, three credit loops
and core resets, each checked for loss, duplication, order, stalls, credits and unknowns), ran a bounded
model check of reduced copies to depth 22 and 26, and found no fault in the logic. Its findings were in the
documents.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The plan said that ``eg_ready`` reaches only the load enables of the skid and output registers. It also
       reaches their valid flags and the flag that tells the frame counter a word was taken.
     - low
     - The plan and the module's comment name every register that ``eg_ready`` reaches, all at the north edge.
     - top sign-off ``slack`` (every ``eg_ready`` endpoint is timed against its budget)
   * - U2
     - The plan described per-slice clock gates on the skid and output registers that the RTL no longer has.
     - low
     - The plan says that both load through enable multiplexers on the free-running clock, and why.
     - top sign-off ``rtl`` and ``equiv``
   * - U3
     - The plan named 011c73f as the last RTL change, while two changes followed it.
     - low
     - The freeze section lists both changes with their commits and runs.
     - none (document only)

Review of the egress load enables
---------------------------------

A later change after freeze took ``eg_ready`` off the skid word and left the 256 data bits of the output
register with one gate of enable logic (run 022). It was reviewed apart from its design work in the same
way. A miter of the old and new module, with the same free inputs, a reset in the first cycle only and no
limit on the packer's words, proved by k-induction (sby, yices, full 256-bit width, closed at step 3) that
``eg_valid``, ``eg_bytes``, ``eg_last``, ``out_credit`` and ``frame_done`` are equal in every cycle and
``eg_data`` in every cycle where ``eg_valid`` is high. That proof models the clock gates as load enables.
With the kit's gate model it ran as a bounded check of 11 clock cycles only. A four-state simulation of both
copies for 20,000 cycles (6,454 words) found no difference, and a mutant whose skid word loads in every
cycle failed the miter.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U4
     - ``eg_data`` now changes while ``eg_valid`` is low. Once the FIFO drains it shows the entry at the read
       pointer, which holds the word sent 16 words earlier, with nonzero bytes above ``eg_bytes``, and in
       four-state simulation it is unknown in idle cycles until 16 words have passed. A monitor that checks
       ``eg_data`` without gating on ``eg_valid`` would fail.
     - low
     - The interface specification states that ``eg_data`` carries no word and can change while ``eg_valid``
       is low.
     - testbench (checks ``eg_data`` only while ``eg_valid`` is high), four-state check (control outputs)
   * - U5
     - The module's first comment said ``eg_ready`` reaches only the output register and the valid flags. It
       also reaches the flag that tells the frame counter a word was taken.
     - low
     - The comment names that flag.
     - none (comment only)
   * - U6
     - The skid word now follows every popped word, so it switches about five times as often (7,990 against
       1,587 changes in 20,000 cycles), and ``eg_data`` a little more.
     - low
     - Not changed. The power figure comes from the sign-off run on the new netlist with the bench's activity.
     - top sign-off ``power``

Review of the egress output banks
---------------------------------

A third change after freeze replaced the skid and output registers by two output banks shown through a 2:1
select (run 029), because flat timing of run 027 missed setup on ``eg_ready`` into the output registers. It
was reviewed in the same way, by a reviewer who had only the requirements, the plan and the change. The
review ran its own checks: a k-induction proof of the old and new module side by side with the data word
narrowed to 8 bits, 400,000 cycles of random simulation in Icarus (and 100,000 in Verilator) with resets
of one to three cycles in mid-traffic, directed runs of 1,000 words with ``eg_ready`` high and toggling,
and OpenSTA on small hand-built netlists at SS. It found no difference at the ports, no lost credit and no
bubble at one word per cycle. Our own proof (``tests/equivalence/egress_equivalence.py`` in commit db638a1)
ran at the full width and passed. The change was built in runs 029 and 030, missed output setup at the top's
own sign-off and setup from ``eg_ready`` in flat timing, and was taken out of the design again, so the
egress is the one of release 1.0. The findings below stand for the next attempt.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The fan-out of 256 moved to the output side and did not go away. One register drives the select of
       all 256 data bits on their way to the port, within the same 306.6 ps. At gate level the worst path
       grew from 127.3 ps (``eg_ready`` to a data register) to 175.0 ps (select register to ``eg_data``).
     - high
     - Confirmed on the layout: the top's sign-off of run 029 missed output setup at SS by 16.2 ps on 47
       ports, while the ``eg_ready`` side passed, and run 030's repair left -29.0 ps. Eight copies of the
       select register gained 3.8 ps at global route (run 030). The select tree must be planned, not left
       to placement's buffering.
     - top sign-off ``slack`` and flat timing, runs 029 and 030
   * - E2
     - The plan's Top section, its freeze list and the interface specification still described the skid and
       output registers, and ``eg_data`` coming straight from a register.
     - medium
     - The plan, its freeze list and ``doc/interface.rst`` were updated in the same change (the reviewer saw
       the plan from before it), and taken back with it.
     - document review against the RTL
   * - E3
     - ``verilator --lint-only -Wall`` found two new warnings: ``bank_word`` written by two blocks on
       different gated clocks (MULTIDRIVEN), and bits 255:0 of ``next_word`` unused.
     - low
     - Each bank writes its own word, and only the byte count and last flag are selected. The sign-off's
       ``equiv`` proved run 030's netlist equal to the fixed RTL.
     - ``verilator --lint-only -Wall`` clean on the fixed egress (run 030)
   * - E4
     - A comment said that the byte count and last flag come from the second bank while both are full. They
       come from the bank not shown, which is bank 0 half the time.
     - low
     - The comment says so.
     - none (comment only)

Review of the egress output gates
---------------------------------

A fourth change after freeze put the 256 output data registers behind 16 clock gates of 16 bits each, with
the output register's free condition as their enable, because flat timing of run 027 missed setup on
``eg_ready`` into those registers. It was reviewed by a reviewer who had only the requirements, the plan and
the change. The review simulated the old and new module side by side for 200,000 random cycles in Icarus
and 50,000 in Verilator, with resets in mid-traffic, an unknown ``eg_ready`` before reset and an access in
the first cycle after reset, and found every port equal in every cycle, unknown bits included. It found
nothing in the gate's enable hold or in scan shift. Our own proof (``make egress-equivalence``, k-induction
at the full width) passes and fails on its bad input.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E5
     - The plan argued for the gates on hold alone. Setup at SS loses the gate's lead over its registers
       and the gate's setup time, against one register's setup time before, and the plan gave neither.
     - medium
     - The budget table gives both, from run 032 (lead 39 to 45 ps at SS, gate setup about 54 ps). At global
       route the top's own timing of ``eg_ready`` into the gates reads +16.1 ps at SS, against -5.6 ps into
       the old registers on run 027's top at the same stage.
     - ``make egress-window`` at the tree and at global route (run 032); top sign-off ``slack`` and flat
       timing once the change is routed (not run yet)
   * - E6
     - The clocking section had no rule for the new gates. A buffer on a gated net would add to the lead,
       and a gate balanced as a sink would clock its registers late by the lead.
     - medium
     - ``flow/oxpecker_lfa/cts_prepare.tcl`` keeps gated nets of 16 registers or fewer away from the tree
       builder, and the balance step already aims the registers behind each gate, not the gate, at the
       common latency. The plan's clocking section says so. The port register skew check covers the 264
       output registers.
     - lead and slack in ``make egress-window`` (run 032); ``port_skew`` in the top's sign-off (not run yet)
   * - E7
     - The plan's freeze list still said three changes, and that the output data bits lost their
       ``eg_ready`` enables in run 022.
     - low
     - The freeze list names the fourth change and words the run 022 entry as it was.
     - document review against the RTL

Review of the lane and crossing mends
-------------------------------------

Two changes after freeze mended faults found by simulation. In the lane, a block's last row now hands the
block to an entry register in the hash, the end record is taken as soon as the rows are in the bank, and a
block's last chunk can follow the previous end record in the same cycle (commit f0ad553). In the status and
configuration crossings, the core answers a request after a core reset only once it has seen it low, and the
APB side withdraws a request that is in flight at the reset (commit cfccca3). A reviewer who had only the
requirements, the plan and the two changes checked the hash against an xxHash32 reference over every block
size from 1 to 200 bytes and 400 mixed blocks, back to back and with gaps, and ran the top testbench with a
checker in every lane that a READY block has every row of both copies written, that no checksum lands in a
free or READY entry, and that READY falls only by a release. Both passed, and each failed on a deliberately
broken copy. The finding below was in the crossings.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A core reset of 8 to 18 cycles that starts 35 to 46 cycles after a capture, when the APB side has just
       read a snapshot. The core's ``armed`` is low for about 10.6 ns and the APB side, still seeing it high,
       raises the next request. The core answers it, and the APB side withdraws it when the dip arrives. The
       late acknowledge is taken for the following request's, and every later snapshot is loaded about 7.5 ns
       into the APB read cycle, one every 2 pclk cycles, until an APB reset. The bench's reset starts (0 to 12
       cycles) did not reach this case.
     - medium
     - After a withdrawal the APB side raises no request for two ``pclk`` edges and reads a late acknowledge
       as a snapshot (commit 641378c). The configuration crossing gets the same hold-off, and CONFIG_BUSY
       stays high through it.
     - ``make cdc-bench`` with reset starts of 0 to 71 cycles (fails on cfccca3, passes on 641378c)
   * - C2
     - The plan said that the hash's tail rounds run in the entry register. They run in the finalizer after
       the entry hands the block over, and a short block's own checksum still waits for the long block's
       tail rounds. Only its rows and end record do not.
     - low
     - The plan's lane section says so.
     - document review against the RTL
