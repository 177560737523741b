037: bench case for the encoder's slot pointer while a chunk waits in its fetch stage
=====================================================================================

The encoder tells the raw byte queue's writer the oldest queue row that it still reads (``encoder_slot``). While a
chunk waits in the fetch stage, that is the chunk's own row (``fetch_free_slot`` plus ``fetch_free_row``), because
the build stage reads the chunk's literals from the queue only when it takes the chunk. A one-line change to
``rtl/lfa_encoder.sv`` line 389, ``end else if (fetch_valid) begin`` made ``end else if (!(fetch_valid)) begin``,
passed every run of the bench on commit 11a6dc4. Since both row registers load in every cycle in which the fetch
stage is empty, the two branches are equal there, and the change amounts to a writer that always follows the
loop's position. That position is one chunk ahead of the held chunk and can already be in the next row, so the
writer may refill the held chunk's row. The RTL is unchanged. The new case is on commit b69e0d3.

Why no case showed it
---------------------

A scratch copy of the bench with probes on every lane's encoder and queue writer (not committed, because the
bench does not reach inside the design) counted, in the twelve runs of commit 11a6dc4, the cycles in which the
mutated pointer differs from the RTL's and the writes it allows that the RTL refuses. The pointer differed in one
cycle of the ``sizes`` run (lane 1) and in two cycles after the core reset of ``core_reset`` (every lane), and no
write differed. The fetch stage held a chunk with literals for three cycles or more only four times (``sizes``, lane 1)
and twice (``stalls``, lane 0), never with the queue full up to the held row.

A scratch search then played 160 cases of random blocks (tiny literal blocks, literal runs, text, and designed
sequences with long literal runs or long matches), 40 in each of the ``same_lane``, ``sizes``, ``stalls`` and
``violations`` runs with two bench seeds each. Holds of over 1,000 cycles came in each of the four runs. In 16 of
the 320 runs the probes saw a held row already taken into the bank while the queue was full up to it, and the
mutant failed 12 of those, all in two of the cases. In the one traced, lane 1's encoded checksum kept a one-row block at its handover for over 80 cycles, because its
finalizer was still at the tail rounds of the block before. The long block after it filled row assembly's ring,
the chunk ready fell for 23 cycles, and the writer refilled all four beats of the held chunk's row.

The finalizer runs the tail rounds one after another, four multiplier bits a step, so a block whose last row
holds three words and three bytes past a 16-byte boundary takes about 116 cycles, against about 20 for one that
ends on the boundary. The raw and encoded copies of a block end at different places, so one copy's checksum can
fall well behind the other's.

The case
--------

``checksum_backlog`` (``model/gen_cases.py``) gives every lane one turn of three 32-byte blocks that encode to 31
bytes and a 4000-byte block. The short blocks' encoded checksums take the long tail rounds and their raw ones
only the avalanche. The long block opens with 120 literals and an 8-byte match, and every later sequence copies
8 literals from the start of a row and matches the other 24 bytes of it, so that whichever chunk waits in the fetch
stage reads a row that the loop has already left. The bench plays it in the ``short_frames`` run between
``write_meets_read`` and ``full_lane``, at full rate and with eg_ready high. It takes four turns of exactly 4096
bytes, so ``full_lane`` is dealt as before, and the generator checks that. All other case folders are unchanged.

The probes on the new case show the fetch stage holding a literal chunk for 77 cycles on lanes 0 to 2 and 76 on
lane 3. The RTL's writer waits four rows ahead of the held chunk. The mutant's writer fills a fifth row, over the
held one, on every lane.

Results
-------

.. list-table::
   :header-rows: 1

   * - Bench
     - RTL
     - RTL with the line 389 change
   * - 11a6dc4, ``signoff run signoff/oxpecker_lfa.toml --only bench``
     - 16 of 16 pass (CI)
     - 16 of 16 pass
   * - b69e0d3, the same
     - 16 of 16 pass
     - 15 of 16: ``short_frames`` fails
   * - b69e0d3, ``signoff run signoff/lfa_lane.toml --only bench``
     - 15 of 15 pass
     - 14 of 15: ``short_frames`` fails

The failure on the changed RTL, in both levels' benches::

   fail run/test=short_frames: BENCH FAIL at 71420000 ps: checksum_backlog frame 0 word 9: got last 0 bytes 32
   data e232a65e73cdbc8f0500137c2f06e76ec51e2d8f..., expected last 0 bytes 32 data e232a65e73cdbc8f050013889ca35446...

It fails the same word of frames 1 to 3, one frame a lane. ``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants`` on b69e0d3 passes at every level with the figures of CI on aa24cf2: coverage
100% and 100% (lane, packer) and 99.6% and 99.6% (top), mutants 28 of 30 and 19 of 20 (lane), 28 of 30 and 20 of
20 (packer), 27 of 30 and 18 of 20 (top), with the same survivors. The twelve top runs take 10.1 s of
simulation together (``short_frames`` 6.7 s), against 40 s allowed.

Not run: the gate-level bench (sign-off ``gatesim``) with the new case, which needs the final netlists, and any
layout or full sign-off run. The layout and sign-off figures of run 036 are on the same RTL.
