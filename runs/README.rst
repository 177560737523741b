Runs
====

Each run that decided something has a record of its own in this folder. Timing is the
scratch analysis of the stage's database at SS for setup and at FF for hold, with 5% OCV,
10% on the SRAMs, 29 ps and 8 ps of uncertainty and every scan flop and clock gate in
place. Before the clock tree, clocks are ideal and parasitics come from placement. Area is
OpenROAD's design area (cells and macros over the core).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 001
     - lfa_lane
     - placement
     - +15.7
     - 0
     - not run
     - not run
     - not run
     - 19,016
   * - 001
     - lfa_packer
     - placement
     - +83.1
     - 0
     - +1.6
     - not run
     - not run
     - 2,065
   * - 001
     - oxpecker_lfa
     - detailed placement failed (DPL-0036)
     -
     -
     -
     - not run
     - not run
     -
   * - 002
     - lfa_lane
     - placement
     - +0.4
     - 0
     - -14.0
     - not run
     - not run
     - 19,021
   * - 002
     - oxpecker_lfa
     - placement
     - -136.0
     - -1.93
     - +0.2
     - not run
     - not run
     - 156,077
   * - 003
     - oxpecker_lfa
     - placement
     - +8.7
     - 0
     - +0.2
     - not run
     - not run
     - 156,077
   * - 004
     - lfa_lane
     - placement
     - +0.4
     - 0
     - -14.0
     - not run
     - not run
     - 19,021
   * - 004
     - lfa_packer
     - placement
     - +83.1
     - 0
     - +1.6
     - not run
     - not run
     - 2,065
   * - 004
     - oxpecker_lfa
     - placement
     - +4.3
     - 0
     - +0.3
     - not run
     - not run
     - 156,078
   * - 005
     - lfa_lane
     - synthesis (``LIT_BYTES`` 6, 7, 8)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 18,006 / 18,009 / 18,018
   * - 006
     - all
     - RTL (bench, mutants, coverage)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 007
     - lfa_lane
     - clock tree
     - -0.1
     - -0.0001
     - +6.0
     - not run
     - not run
     - not run
   * - 008a
     - lfa_lane
     - global route stopped (GRT-0116)
     - not run
     - not run
     - not run
     - 132
     - not run
     - not run
   * - 008b
     - lfa_lane
     - global route stopped (GRT-0116)
     - not run
     - not run
     - not run
     - 25
     - not run
     - not run
   * - 008c
     - lfa_lane
     - global route stopped (GRT-0116)
     - not run
     - not run
     - not run
     - 25
     - not run
     - not run
   * - 009
     - lfa_packer
     - GDS (hold delays at their loads)
     - +42.5
     - 0
     - +1.3
     - 0
     - 0
     - 2,310.5
   * - 010
     - oxpecker_lfa
     - clock tree, trial on provisional views
     - -36.3
     - -0.118
     - +3.1
     - not run
     - not run
     - not run
   * - 011
     - all, flat
     - development flat timing (lane 4_cts, packer 6_final, top 3_place)
     - -441.2
     - -114.10
     - -845.3 (SS), -409.1 (FF)
     - not run
     - not run
     - not run
   * - 012
     - all
     - RTL (bench cases T1 and T4, coverage in CI)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 013a
     - lfa_lane
     - global route, scratch run with congestion allowed
     - not run
     - not run
     - not run
     - 25
     - not run
     - not run
   * - 013b
     - lfa_lane
     - global route (M5 straps moved)
     - -0.3
     - -0.0003
     - +5.8
     - 0
     - not run
     - 19,030 at floorplan
   * - 014
     - lfa_lane
     - GDS and views, first sign-off run
     - -30.6
     - -0.277
     - -1.3
     - 0
     - 4
     - 19,584
   * - 015
     - oxpecker_lfa
     - GDS and views, first sign-off run
     - +1.6 (sign-off), -10.1 (flow report)
     - -0.019 (flow report)
     - -31.3 (FF)
     - 0
     - 0
     - 158,126
   * - 016
     - all, flat
     - flat timing on the final databases, own checks
     - -30.6
     - not given
     - -48.7 (FF)
     - not run
     - not run
     - not run
   * - 017
     - lfa_lane
     - GDS and views, sign-off (no read-data reset, SRAM rows apart, revised budget)
     - +21.2
     - 0
     - -8.4 (FF)
     - 0
     - 0
     - 19,478
   * - 018
     - lfa_packer
     - sign-off at the revised budget; post-route repair tried on a copy
     - +29.6 (sign-off), -4.7 (after the repair, on the copy)
     - 0
     - +2.1 (FF)
     - 0
     - 0
     - 2,287
   * - 019
     - oxpecker_lfa
     - GDS, sign-off (clock tree by its sinks, chain ports by side, new power grid)
     - -19.4
     - -0.048
     - -7.0 (FF)
     - 0
     - 0
     - 156,302
   * - 020
     - all, flat
     - flat timing and own checks on runs 017 to 019
     - -55.9
     - not given
     - -36.2 (FF)
     - not run
     - not run
     - not run
   * - 021
     - lfa_lane
     - GDS and views, sign-off (rebuilt, 20% slew and 15 ps hold margin)
     - +6.9
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 19,767
   * - 021
     - lfa_packer
     - GDS and views, sign-off PASS (20% slew and 12 ps hold margin)
     - +40.3
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 2,359
   * - 021
     - lfa_lane
     - post-route repair on a copy, stopped in detailed routing (660 markers, DRT-1231)
     - +6.9 (before)
     - 0
     - +7.7 (before)
     - not run
     - 660
     -
   * - 021
     - oxpecker_lfa
     - GDS, sign-off (egress skid register, port buffers at their pins, partitions' latency from their views)
     - -3.6 (output), registers met
     - -0.004
     - -26.3 (FF)
     - 0
     - 0
     - 156,549
   * - 021
     - all, flat
     - flat timing and own checks on run 021
     - -17.3
     - -0.017
     - -42.1 (FF)
     - not run
     - not run
     - not run
   * - 022
     - lfa_lane
     - GDS and views, sign-off OPEN (rebuilt, 40% slew margin)
     - -25.5 (SRAM write data, estimate)
     - -0.049
     - +10.6 (FF)
     - 0
     - 0
     - 19,877
   * - 022
     - lfa_lane
     - post-route repair on a copy (one threshold-voltage swap), not applied
     - +0.4 (repair's own reading)
     - 0
     - +9.7 (before)
     - not run
     - not run
     -
   * - 022
     - oxpecker_lfa
     - GDS and views, post-route clock offsets, sign-off (egress load enables, partition output buffers, 45% slew margin)
     - met
     - 0
     - -5.8 (FF)
     - 0
     - 0
     - 156,653
   * - 022
     - all, flat
     - flat timing and own checks on run 022
     - -28.8 (lane SRAM write data)
     - -0.224
     - -27.7 (FF)
     - not run
     - not run
     - not run
   * - 023
     - lfa_packer
     - sign-off repeated on the database of run 021, with the current RTL, PASS
     - +40.3
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 4,363
   * - 023
     - lfa_lane
     - post-route repair (four threshold-voltage swaps, route kept), sign-off OPEN on the aspect goal
     - +11.5 (SRAM write data, estimate)
     - 0
     - +10.6 (FF)
     - 0
     - 0
     - 19,877
   * - 023
     - oxpecker_lfa
     - post-route repair (106 delay cells at hold endpoints, every net routed again), sign-off OPEN on levels and the aspect goal
     - +1.6
     - 0
     - +3.1 (FF)
     - 0
     - 0
     - 156,660
   * - 023
     - all, flat
     - flat timing with joined boundary parasitics and own checks on run 023
     - -10.1 (``eg_ready`` into output data)
     - -0.070
     - +3.6 (FF)
     - not run
     - not run
     - not run
   * - 024
     - lfa_lane
     - built again from an empty build folder, identical to run 023 (same four swaps, route kept), sign-off OPEN on the aspect goal
     - +11.5 (SRAM write data, estimate)
     - 0
     - +10.6 (FF)
     - 0
     - 0
     - 19,877
   * - 024
     - lfa_packer
     - built again from an empty build folder on four threads, sign-off PASS (also with ``--release``)
     - +33.2
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 2,353
   * - 024
     - oxpecker_lfa
     - top's repair stopped on a clock pad (GRT-0703), fixed and run again (3 pads out, 1 in, 60 delay cells, every net routed again), sign-off FAIL on ``eg_ready`` setup and hold
     - -3.4 (``eg_ready`` into ``eg_bytes``)
     - -0.016
     - -4.9 (FF, ``eg_ready`` into ``eg_data``)
     - 0
     - 0
     - 156,658
   * - 024
     - all, flat
     - flat timing and own checks on run 024; clock skew passes, every edge within 27.4 ps
     - -14.9 (``eg_ready`` into output registers)
     - -0.186
     - -3.5 (FF)
     - not run
     - not run
     - not run
   * - 026
     - oxpecker_lfa
     - post-route repair reads parasitics before constraints, mends hold at the short path's own gate input, no clones in its setup repair, per-corner trim; sign-off ``slack`` finds nothing failing (attempt d), the run gave no verdict
     - +2.5 (per-corner trim, ``eg_data[117]``)
     - 0
     - +3 or more (FF, per-corner trim)
     - 0
     - not run
     - not run
   * - 027
     - lfa_lane
     - one ``make signoff`` from a clean checkout of f45aa6c, bit for bit as run 024; sign-off OPEN on the aspect goal, FAIL with ``--release``
     - +11.5 (SRAM write data, estimate)
     - 0
     - +10.6 (FF)
     - 0
     - 0
     - 19,877
   * - 027
     - lfa_packer
     - the same run, bit for bit as run 024; sign-off PASS, also with ``--release``
     - +33.2
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 2,353
   * - 027
     - oxpecker_lfa
     - the same run, detailed route as run 024, repair as run 026 d (89 delay cells); sign-off FAIL with ``--release`` on levels and the aspect goal, every other check passes
     - +2.5 (``eg_ready`` into ``eg_data[117]``)
     - 0
     - +8.4 (FF, ``eg_ready`` into ``eg_data[199]``)
     - 0
     - 0
     - 156,660
   * - 027
     - all, flat
     - flat timing and own checks on run 027; every own check but flat timing passes, every edge within 27.9 ps
     - -5.7 (``eg_ready`` into output registers)
     - -0.041
     - +6.3 (FF)
     - not run
     - not run
     - not run
   * - 028
     - lfa_lane
     - sign-off again on run 027's database with the corrected aspect goal, ``--record``; SIGNOFF PASS
     - +11.5 (SRAM write data, estimate)
     - 0
     - +10.6 (FF)
     - 0
     - 0
     - 19,877
   * - 028
     - oxpecker_lfa
     - sign-off again on run 027's database with the corrected aspect goal, ``--record``; SIGNOFF PASS
     - +2.5 (``eg_ready`` into ``eg_data[117]``)
     - 0
     - +8.4 (FF, ``eg_ready`` into ``eg_data[199]``)
     - 0
     - 0
     - 156,660
   * - 029
     - oxpecker_lfa
     - two output banks in place of the skid and output registers, on run 027's partitions; sign-off FAIL on output setup (-16.2 ps at SS, 47 ports), ``eg_ready`` met (+5.7 / +8.6 ps); stopped in DRC
     - -16.2 (``show_bank`` to ``eg_data[117]``)
     - -0.355
     - +8.6 (FF)
     - 0
     - 0
     - not read
   * - 029
     - all, flat
     - flat timing of run 029's top with run 027's partitions; reference register 35 ps later at SS
     - -10.4 (``eg_ready`` into ``eg_last``)
     - -0.014
     - -0.2 (FF)
     - not run
     - not run
     - not run
   * - 030
     - oxpecker_lfa
     - run 029's route repaired again with ``scan_en`` held and a 12 ps aim; sign-off FAIL on output setup (-29.0 ps) and a sequencer path (-9.7 ps); stopped after slack
     - -29.0 (``show_bank`` to ``eg_data[79]``)
     - -0.770
     - not read
     - 0
     - not run
     - not read
   * - 030
     - all, flat
     - flat timing of the repaired top with run 027's partitions
     - -13.8 (outputs; ``eg_ready`` -2.3)
     - -0.209
     - -0.7 (FF)
     - not run
     - not run
     - not run
   * - 030
     - oxpecker_lfa
     - banks with eight select copies, to global route only
     - +10.9 at the outputs (global route)
     - not read
     - not read
     - not read
     - not run
     - not read
   * - 031
     - lfa_lane
     - release 1.1: one ``make signoff`` from a clean checkout of 7bbea09, the same layout as run 027; sign-off PASS, also with ``--release``
     - +11.5 (SRAM write data, estimate)
     - 0
     - +10.6 (FF)
     - 0
     - 0
     - 19,877
   * - 031
     - lfa_packer
     - the same run, the same layout as run 027; sign-off PASS, also with ``--release``
     - +33.2
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 2,353
   * - 031
     - oxpecker_lfa
     - the same run, the same route and repair as run 027 (89 delay cells); sign-off PASS, also with ``--release``
     - +2.5 (``eg_ready`` into ``eg_data[117]``)
     - 0
     - +8.4 (FF, ``eg_ready`` into ``eg_data[199]``)
     - 0
     - 0
     - 156,660
   * - 031
     - all, flat
     - flat timing and own checks on run 031; every own check but flat timing passes, every edge within 27.9 ps
     - -5.7 (``eg_ready`` into output registers)
     - -0.041
     - +6.3 (FF)
     - not run
     - not run
     - not run
   * - 032
     - oxpecker_lfa
     - output data registers behind 16 clock gates, on release 1.1's partitions, to global route only; ``eg_ready`` +16.1 ps into a gate (run 027's top at the same stage -5.6 ps)
     - +16.1 (``eg_ready``, global route)
     - not read
     - -9.0 (FF, ``output_taken``, before the post-route repair)
     - 0
     - not run
     - 156,518
   * - 033
     - lfa_packer
     - current RTL (packer RTL unchanged); sign-off PASS, cell area, wire length and slacks as in run 031
     - +33.2
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 2,353
   * - 033
     - lfa_lane
     - current RTL (hash handover entry, early end record); routed, repaired with every net routed again; sign-off OPEN on port skew (52.3 ps against 48.0 ps at two scan chain ends)
     - +19.8
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 20,215
   * - 033
     - oxpecker_lfa
     - current RTL (output gates, crossing mends) on run 033's partitions; repair with 142 delay cells; sign-off FAIL on levels (lane OPEN) and record only
     - +12.5 (``eg_ready`` into ``eg_bytes[2]``)
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 159,672
   * - 033
     - all, flat
     - flat timing and own checks on run 033; every own check but flat timing passes; four top-partition edges 30.7 to 48.8 ps apart at SS
     - -6.0 (``eg_ready`` into ``eg_bytes``)
     - -0.024
     - +3.8 (FF)
     - not run
     - not run
     - not run
   * - 034
     - lfa_lane
     - scan chain ends moved after the tree (15 of 32); routed with no marker, repaired with every net routed again; sign-off PASS (port skew 22.9 ps)
     - +18.0
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 20,113 (global route)
   * - 035
     - oxpecker_lfa
     - on run 034's lane; partition clock pads chosen against the top registers on each edge and the packer (global route) and the top's mean at FF (repair); 5 hold delay cells; sign-off PASS
     - +3.7 (``scan_out[105]``, functional mode; ``eg_ready`` +9.6)
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 159,671
   * - 035
     - all, flat
     - flat timing and own checks on run 035; every own check but flat timing passes; every partition edge within 30 ps at SS (16.9 to 26.6 ps)
     - -9.2 (``eg_ready`` into ``eg_bytes``, 24 endpoints)
     - -0.149
     - +3.4 (FF)
     - not run
     - not run
     - not run
   * - 036
     - oxpecker_lfa
     - one ``make signoff`` from a clean checkout (partitions equal to runs 033 and 034); partition clock pads chosen in number and flavour (LVT or SLVT) with the flat reference predicted; 18 pads, 12 of them SLVT; 5 hold delay cells; sign-off PASS
     - +7.7 (``eg_ready`` into ``eg_bytes[1]``)
     - 0
     - +6.8 (FF)
     - 0
     - 0
     - 159,674
   * - 036
     - all, flat
     - flat timing and own checks on run 036; every own check and flat timing pass; every partition edge within 30 ps at SS (-28.5 to +19.1 ps)
     - +2.4 (``eg_ready`` into the top)
     - 0
     - +3.0 (FF)
     - not run
     - not run
     - not run
   * - 037
     - all
     - RTL (bench case ``checksum_backlog``, which fails the encoder mutant of ``rtl/lfa_encoder.sv`` line 389)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
