005: literal width from trial synthesis
=======================================

The statement of work plans 8 literal bytes a lane cycle and accepts 6 to 8 after trial synthesis, choosing the
value that brings the lane nearest its planned 21,000 cells while the workload still reaches 24 raw bytes a
cycle. We synthesized ``lfa_lane`` at each value with the flow's own synthesis step (``flow/lfa_lane/config.mk``
and ``flow/synth/synth.tcl``, 4 threads), on copies of the RTL that differ only in the ``LIT_BYTES`` line of
``lfa_pkg.sv``, and ran the bench's ``workload``, ``short_frames``, ``sizes`` and all other runs on each copy in
Verilator. The copies were taken at commit bcebb8a.

.. list-table::
   :header-rows: 1

   * - ``LIT_BYTES``
     - Cells with SRAMs
     - Standard-cell area (um2)
     - Workload
     - 4100-byte frames
     - Incompressible
     - Bench runs passed
   * - 6
     - 46,335
     - 5,865.9
     - 26.66
     - 24.24
     - 23.96
     - 12 of 12
   * - 7
     - 46,503
     - 5,869.3
     - 26.95
     - 24.24
     - 27.95
     - 12 of 12
   * - 8
     - 46,605
     - 5,878.6
     - 26.98
     - 24.24
     - 31.10
     - 12 of 12

The rates are the bench's ``FIGURE raw_bytes_per_cycle`` lines. The count moves by 270 cells over the range,
0.6% of the lane, which is within the spread that the logic mapper shows between runs, and the lane stays
about 25,000 cells above its estimate at every value. At 6 the incompressible case, literal-only 4096-byte
blocks that the 24-byte rate covers, falls to 23.96. Unplaced timing at SS gave a worst slack of 215, 189 and
215 ps for 6, 7 and 8, so 7 saves 102 cells for 26 ps of encoder slack. We keep 8.

The trial also found two margins in the sequence checks and the encoder written as 8 and 16 bytes; commit
91fc39a ties them to ``LIT_BYTES``. A copy at 6 with that change passed all twelve runs. Placement and timing
after placement at 6 or 7 were not run.
