Logic checks on the placed databases
====================================

Routing and GDS do not exist yet, so we ran signoff's logic checks and gate-level simulation on the placed
databases of run 004 to see early what they will say about the final layouts. Each level's ``3_place.odb``,
``1_2_yosys.v`` and ``scan_chains.txt`` were copied to ``build/logic/LEVEL/`` first, so that the flow could be
rerun meanwhile. The sign-off configurations now take their files from two variables, ``results`` and
``stage``, whose defaults still name the final database. A run on the copies reads::

   signoff run signoff/lfa_lane.toml --only size,structure,crossings,equiv,gatesim -j 4 \
       -D results=build/logic/lfa_lane -D stage=3_place --out build/logic/lfa_lane_run1

The packer and the top were run the same way, one level at a time.

Results
-------

Both partitions passed every item at the first run. The top failed one crossings item::

   FAIL  crossings    6 of 7 items passed, 29 s
           fail other/rst_n: rst_n, presetn: matches no crossing that an earlier entry has not taken
           note: mode shift only shifts scan chains, and was not searched

The top's configuration listed the reset pins twice, once as a reset crossing in functional mode and once as
scheme ``other`` in shift mode. Sign-off does not search a mode that only shifts scan chains, so the shift
entry could never match anything. We removed it and dropped the mode restriction from the reset entry, which
now covers the pins in every mode that is searched. No logic fault was found, and no ``[[allow]]`` or
``[[inserted]]`` entry had to change.

.. list-table::
   :header-rows: 1

   * - Check
     - lfa_lane
     - lfa_packer
     - oxpecker_lfa, before
     - oxpecker_lfa, after
   * - size
     - pass, 42,774 cells (at most 63,000)
     - pass, 11,047 cells (at most 69,000)
     - pass
     - pass, 13,460 own cells (at most 36,000)
   * - structure
     - pass, 6 of 6
     - pass, 6 of 6
     - pass
     - pass, 6 of 6
   * - equiv
     - pass, 7,617 registers, 2,120 macro inputs
     - pass, 3,395 registers
     - pass
     - pass, 5,405 registers, 2,045 macro inputs
   * - crossings
     - pass, no crossing
     - pass, no crossing
     - fail, 6 of 7
     - pass, 574 crossings under 4 entries
   * - gatesim
     - pass, 24 of 24 in 183 s
     - pass, 24 of 24 in 114 s
     - pass
     - pass, 24 of 24 in 145 s

Every run ended in SIGNOFF PARTIAL, since ``--only`` leaves the other checks out. The packer note reads
``the design has 11047 of the 46000 cells planned``. The size check bounds the count from above only, so it
passes.

Scan shift
----------

``flow/scan/scan_flush.py`` now also runs at the top. It is given the top's placed database together with
the partitions' placed databases, and each partition's chain record with the top scan port of its chain 0.
It then shifts a pseudo-random stream from every top ``scan_in`` bit to its ``scan_out`` bit, through each lane,
the packer and the top's own chains::

   python3 flow/scan/scan_flush.py --top oxpecker_lfa --odb build/logic/oxpecker_lfa/3_place.odb \
       --odb build/logic/lfa_lane/3_place.odb --odb build/logic/lfa_packer/3_place.odb \
       --chains build/logic/lfa_lane/scan_chains.txt:0 --chains build/logic/lfa_lane/scan_chains.txt:32 \
       --chains build/logic/lfa_lane/scan_chains.txt:64 --chains build/logic/lfa_lane/scan_chains.txt:96 \
       --chains build/logic/lfa_packer/scan_chains.txt:128 --chains build/logic/oxpecker_lfa/scan_chains.txt \
       --model rtl/models/fakeram7_64x256.sv --work build/logic/flush_top

The script used to name each written netlist after its database, and every level's database is
``3_place.odb``, so the partitions' netlists would have overwritten the top's. Netlists are now named after
their blocks. A port claimed by two chain records, or a record for a port that the level lacks, now fails.
The top run took 4 minutes and printed::

   build/logic/lfa_packer/scan_chains.txt: ports 128 to 141, 14 chains of 242 to 243 flops
   build/logic/oxpecker_lfa/scan_chains.txt: ports 142 to 165, 24 chains of 151 to 229 flops
   SCAN FLUSH PASS: 166 chains, 307 shifts

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops per chain
     - Flops
     - Flush
   * - lfa_lane
     - 32 on ``clk``
     - 238 (31 chains), 239 (1)
     - 7,617
     - pass, 303 shifts
   * - lfa_packer
     - 14 on ``clk``
     - 242 (7), 243 (7)
     - 3,395
     - pass, 307 shifts
   * - oxpecker_lfa, own chains
     - 23 on ``clk``, 1 on ``pclk``
     - 228 (13), 229 (10), 151 on ``pclk``
     - 5,405
     - in the whole run
   * - oxpecker_lfa, whole
     - 166
     - 151 to 243
     - 39,268
     - pass, 307 shifts

The broken-chain bad input (``tests/cases/scan_broken_chain``) still fails as it should. With one flop cut
out of lane chain 5, the lane run gave ``SCAN FLUSH FAIL: 34 mismatches``, and the top run with that lane
netlist gave 145 mismatches on ports 5, 37, 69 and 101, one for each lane. With one flop cut out of the top's
chain 150 the top run gave 37 mismatches, all on that port.

Not checked
-----------

These results describe the placed databases only. Clock tree buffers, hold buffers, fill and routing will
change the netlist, and every check must run again on ``6_final.odb``. ``equiv`` compares functional mode
only (``scan_en`` held at 0) and sign-off does not search the shift mode for crossings, so the shift path is
covered by the scan flush alone. The flush and gate-level runs use zero-delay cells. The top's partition
``[[macro]]`` entries still name the partitions' ``6_final.gds``, which the logic checks did not read.
