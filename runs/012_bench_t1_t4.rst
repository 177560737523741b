012: bench cases for T1 and T4, coverage in CI, CI time
=======================================================

The third plan review left two findings without a bench case. T1 is a block whose ``raw_bytes`` fields count
other bytes than the lane keeps, after which a matcher that counted the fields would deal every later block to
another lane than the top reads. T4 is a block's short last row, written while the packer reads another block
of the same lane, where the row can follow a delayed row at once and needs the second row of buffer. Both
are now cases of the bench, coverage is part of ``make ci``, and the CI targets run side by side. All runs
below are on commit 943881e with the changes of this record applied.

New cases
---------

``model/gen_cases.py`` writes two new cases.

``beat_counts`` sends 513 beats of ``raw_bytes`` 4 on lane 0 (2,052 bytes sent, 4096 kept, so the lane closes
the block and its turn ends), beats of ``raw_bytes`` 12 on lane 1 that claim 4096 bytes and give 2,732, and a
block with ``raw_bytes`` 0 on every other beat on lane 2 (1,200 bytes sent, 2,400 kept). The sequences of each
describe the bytes its matcher meant to send, so all three are stored raw and set STATUS 0x7. Ten frames of
good blocks follow on every lane. The generator fails if counting any one of the three by its fields would
leave the dealing unchanged.

``write_meets_read`` has 16 rounds in which lane 0 takes a 4096-byte block and then a block of 32k + 1 to 8
bytes. The long block is stored raw in even rounds and encoded (4,057 bytes) in odd ones, and the short block's
copy of the same kind ends with a row of 1 to 8 bytes. The packer reads the long block as soon as it is ready,
which is while the lane writes the short block's rows, and the count of full rows runs over eight values so
that the last row meets each of the four SRAMs of the copy. Lanes 1 to 3 take blocks that encode to about 120
bytes.

The bench allows twelve runs and had twelve, so the two cases are played in the ``short_frames`` run after the
``short_frames`` case, on the dealing turns where each case before left them and without a reset. The
generator checks that this deals every block to the lane that the case's own vectors expect.
``beat_counts`` runs under random matcher stalls and an egress that is ready 80% of the time.
``write_meets_read`` runs at full rate but for gaps on 5% of lane 0's raw cycles, which let the lane's hash
catch up now and then. The ``short_frames`` figures are unchanged (24.22 raw bytes a cycle, 1996 cycles).

A scratch copy of the bench with probes on the lane's row buffers (not committed, because the bench does not
reach inside the design) counted what ``write_meets_read`` reaches on lane 0:

.. list-table::
   :header-rows: 1

   * - Copy
     - Short last row written while the packer reads that copy
     - Short last row held for a read of its own SRAM
     - Short last row taken while the row before waits for a read
   * - raw
     - 8 (every raw round)
     - 1
     - 2
   * - encoded
     - 8 (every encoded round)
     - 1
     - 2

Both cases were seen to fail on bad inputs. With the vectors of ``beat_counts`` dealt by the ``raw_bytes``
fields (a scratch copy of the model), the run fails at frame 1 of ``beat_counts`` and at every frame of
``write_meets_read``::

   BENCH FAIL at 3178000 ps: beat_counts frame 1 word 0: got last 0 bytes 32 data d0218d03...

With a scratch copy of ``lfa_bank`` in which a short last row ignores the read's priority, ``write_meets_read``
fails, while the ``workload``, ``incompressible`` and ``same_lane`` runs still pass::

   BENCH FAIL at 9343000 ps: write_meets_read frame 5 word 34: got last 0 bytes 32 data 71e4cc47...

No design fault was found. The RTL passes both cases at every level.

Results
-------

``signoff run signoff/NAME.toml --only bench -j 3 --out build/scratch/bench_NAME``::

   PASS  bench        16 of 16 items passed, 49 s      (oxpecker_lfa)
   PASS  bench        15 of 15 items passed, 49 s      (lfa_lane)
   PASS  bench        15 of 15 items passed, 43 s      (lfa_packer)
   figures: bench_raw_bytes_per_cycle=26.97 ... bench_cycles=3691

The twelve runs take 2.07 s of simulation together, against 40 s allowed.
``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants -j 3 --out
build/scratch/function_NAME`` passed at every level:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - All mutants (bar 26 of 30)
     - Control mutants (bar 14 of 20)
   * - ``oxpecker_lfa``
     - 100% of 1,469
     - 100% of 673
     - 28 before, 28 after
     - 19 before, 19 after
   * - ``lfa_lane``
     - 100% of 816
     - 100% of 420
     - 27 before, 28 after
     - 18 before, 18 after
   * - ``lfa_packer``
     - 100% of 294
     - 100% of 120
     - 28 before, 28 after
     - 20 before, 20 after

The figures before are those of run 006. The lane's encoder mutant 14 (``chunk_over``) is now caught by the
``short_frames`` run. The other survivors are those that run 006 lists as out of reach of a top-level bench:
top 4, 11 and 91, lane 12, 16, 98 and 109, packer 18 and 21. For lane 98 we tried a block of 3900 literals
followed by a 3-literal sequence. The encoder then holds the next sequence while it sends the head chunk, but
the chunk goes out in the cycle after the load, before the mutated register differs, so the mutant survived
and the block was not kept.

CI
--

``make ci`` ran its parts one after another, with the function checks of the three levels in series and
without coverage. The README gives about 30 minutes on 15 cores for it. It now adds coverage to the function
checks and runs its parts side by side under ``make -k -j8``, each recipe with its own thread count.

.. list-table::
   :header-rows: 1

   * - Part
     - Threads
     - Starts
   * - lane through detailed placement, floorplan check
     - 8
     - at once
   * - packer through detailed placement
     - 2
     - at once
   * - function checks of the top
     - 4
     - at once
   * - model tests, four-state check
     - 1
     - at once
   * - function checks of the lane and of the packer
     - 4 and 3
     - after the lane's placement
   * - partition views, top synthesis, early checks
     - 1 each
     - after the placements

Any failed part fails the run, and ``-k`` lets the parts that do not depend on it finish. The thread counts are
make variables (``CI_LANE_THREADS``, ``CI_PACKER_THREADS``, ``CI_TOP_JOBS``, ``CI_LANE_JOBS``,
``CI_PACKER_JOBS``).

We measured it once, in a clean clone of commit 943881e with the changed files of this record copied over it
and an empty ``build/``, with ``env -i PATH=$PATH HOME=(empty folder) CI=true bash .ci/run``. Other flow runs
held the rest of the machine, so the thread counts were cut to 8 in all through ``MAKEFLAGS``
(``CI_LANE_THREADS=4 CI_PACKER_THREADS=1 CI_TOP_JOBS=2 CI_LANE_JOBS=2 CI_PACKER_JOBS=1``). It passed in
1,005 s (16.8 minutes). Seconds from the start:

.. list-table::
   :header-rows: 1

   * - Part
     - Ends
   * - model tests (53 passed), four-state check
     - under 40
   * - packer placed (1 thread)
     - 223
   * - lane placed and checked (4 threads)
     - 653
   * - partition views, top synthesized
     - 721
   * - early checks of packer, lane and top
     - 729, 787, 806
   * - function checks of the packer (1 thread, from 653)
     - 942
   * - function checks of the top (2 threads, from the start), mutants 970 s
     - 972
   * - function checks of the lane (2 threads, from 653)
     - 1,004

.. list-table::
   :header-rows: 1

   * - ``make ci``
     - Checks
     - Time
   * - before
     - lock, design, bench, mutants, in series
     - about 30 minutes on 15 cores, as the README gives it (not measured here)
   * - after, 8 threads
     - lock, design, bench, coverage, mutants, side by side
     - 16.8 minutes, measured
   * - after, 15 threads
     - the same
     - not measured

At the default 15 threads the lane's placement and the top's mutants get twice the threads, so we expect the
run to end well inside the 20-minute aim, but that figure rests on no run. In the clone the lock check read
N/A, because that location has no locked copy beside it. In the repository's own place it compares as
before.

Not done
--------

The README's ``make ci`` line (time, checks) and its target table still describe the run before this change.
The survivors above are unchanged. The full run at 15 threads is still to be measured.
