009: packer routed clean, hold delays sized at their loads
==========================================================

The packer's first routed database (``make lfa_packer-gds NUM_CORES=4`` with the committed flow) ended detailed
routing with no DRC or antenna violation, but missed setup at SS. The worst path ran from a lane 2 descriptor
input through a hold delay cell that alone took about 200 ps::

   l2_blk_checksum[24] (in)                          21.8   910.5
   hold4056/Y (HB4xp67_ASAP7_75t_R)                 196.6  1107.1
   input752/Y (BUFx2_ASAP7_75t_R)                    81.3  1188.4
                                                    -10.7   slack (VIOLATED)

Every packer input needs some hold delay. Its minimum delay is 0 from the mean register arrival, and OpenSTA
gives no reconvergence credit between the reference register and the capture register, so both clock paths
carry their full derate. At FF the reference arrives at 158.4 ps early and the capture flop at 185.8 ps late,
and with 8 ps of uncertainty, 6 ps of hold time and the flow's 6 ps margin the input lacks about 25 ps. With
the hold cells taken out, the inputs missed hold by 20 to 48 ps at SS and 20 to 27 ps at FF (placement
parasitics, scratch analysis). The five ``clock_pad_*`` buffers that bring the packer's tree up to the common
300 ps insertion take about 95 ps at SS and 54 ps at FF (placement parasitics), so they account for about
10 ps and 5 ps of that. The limits allow no larger minimum delay, and the pads serve the top's clock plan,
so we kept both.

What broke setup was the size and place of the repair. The post-tree repair gives every endpoint one kind of
cell, the one with the most delay per area (HB4xp67), and puts it halfway along the net. The lane 2 capture
flops sit about 80 um from their pins, so the cell drove 10.6 fF of wire and a 253 ps edge. The setup check
that the repair makes before each insertion used placement parasitics, and routing took the last 25 ps. Of the
1,738 hold cells, 1,351 were on input paths.

We added repair hooks (now ``flow/common/cts_repair_hold.tcl`` and ``grt_repair_hold.tcl``) that run the common repair
and then move each hold cell that is more than 5 um from its only load to that load, and replace it by the
smallest HB cell that still leaves its endpoints the hold margin at both corners
(``flow/common/hold_delays.tcl``). After global routing the cells that the repair added are moved, routed
again and sized against the new routes. From the second build::

   [INFO FLW-0421] 396 hold delay cells moved beside their loads
   [INFO FLW-0422] hold delay cells by size: HB4xp67 918 HB3xp67 412 HB2xp67 71 HB1xp67 266
   worst slack max 79.2
   [INFO FLW-0421] 27 hold delay cells moved beside their loads
   [INFO FLW-0422] hold delay cells by size: HB4xp67 802 HB3xp67 541 HB1xp67 355 HB2xp67 71
   worst slack max 45.8
   worst slack min -4.0

A first build with the global-route hook sizing only (no moves) passed as well, at +23.5 ps of setup at SS,
because cells added after global routing still sat halfway along long nets. Moving those as well brought the
setup slack to +42.5 ps. The clock tree stage takes 1 min 20 s and the rest, to GDS, 33 min on 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed flow
     - Run 009
   * - setup WNS at SS (ps)
     - -10.7 (-14.2 in the flow's final report)
     - +42.5
   * - setup TNS at SS (ps)
     - -10.7 (-15.1 in the flow's final report)
     - 0
   * - hold WNS at FF (ps)
     - +3.1
     - +1.3
   * - global route overflow
     - 0
     - 0
   * - router DRC count
     - 0
     - 0
   * - instances, no fill
     - 16,315
     - 16,347
   * - design area (um2)
     - 2,330.7
     - 2,310.5
   * - hold cells (HB4 / HB3 / HB2 / HB1 / BUFx2)
     - 1,667 / 0 / 0 / 0 / 71
     - 802 / 541 / 71 / 355 / 1

Timing is one corner a session with the extracted SPEF, as sign-off reads it. The flow's final report loads
both corners and reads the SPEF once, so its figures differ (for run 009, +39.5 ps setup and -0.8 ps hold).

The views were written by ``make lfa_packer-views NUM_CORES=4``, each corner in its own session. The fast
view's clock-to-output is its own (out_valid 242 ps against 427 ps in the slow view), and the clock tree is in
the model (``min_clock_tree_path`` and ``max_clock_tree_path`` of 254 and 301 ps at SS, 150 and 179 ps at FF).

Sign-off
--------

``signoff run signoff/lfa_packer.toml -j 4 --out build/scratch/packer_signoff_full`` took 8 min 44 s. Every check
passed or had nothing to judge, except ``record``, because ``runs/signoff.csv`` has no packer row yet::

   PASS  slack        30 of 30 items passed, 170 s
   PASS  drc          3 of 3 items passed, 519 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL lfa_packer (not signed off): 26 passed; failed: record; ...

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - +42.5
     - +16.8
   * - func TT
     - +123.7
     - +5.7
   * - func FF
     - +173.6
     - +1.3
   * - shift SS
     - +4,658.7
     - +16.8

Clock latency was 290.7 ps at SS, register skew 28.2 ps, port skew 12.4 ps and clock slew 27.0 ps. Power
on the workload was 6.14 mW and static drop 0.17%. The miss on ``record`` stands in ``signoff/pending`` until
the figures are recorded. With that row, a second run (``--out build/scratch/packer_signoff_full2``) gave the same
figures and ended::

   SIGNOFF OPEN lfa_packer (not signed off): 26 passed; open: record; ...

Rebuild and sign-off
--------------------

The build folder was lost with its machine, so the packer was built again from a clean folder with
``make lfa_packer-views NUM_CORES=4`` (34 min 40 s, flow of commit 1a3576a with the hooks above). The clock tree
and global-route logs repeat the figures above line for line (setup +79.2 and +45.8 ps, hold +6.0 and -4.0 ps,
the same counts of moved and sized cells), and detailed routing again ended with 0 violations.
``signoff run signoff/lfa_packer.toml -j 4 --record --out build/signoff_runs/lfa_packer`` wrote
``runs/signoff.csv`` and failed only because the pending row for ``record`` no longer matched a miss. With
the row removed, ``signoff run signoff/lfa_packer.toml -j 3 --out build/signoff_runs/lfa_packer`` took
12 min 25 s and ended::

   SIGNOFF PASS lfa_packer: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The figures it recorded: setup slack +42.5 ps, hold slack +1.3 ps, 14,260 timed endpoints, 6.14 mW.

Building the top later merged the packer's GDS again, with a new date stamp in it, so the top's sign-off found
no run that had judged it (run 015). ``signoff run signoff/lfa_packer.toml -j 6`` on the present GDS took
6 min 15 s and ended ``SIGNOFF PASS lfa_packer: 27 passed`` again.

Not checked
-----------

The worst hold slack is +1.3 ps at FF (``l3_rd_data[239]`` into ``rd_data_q[1007]``). The flow repairs hold to
6 ps, but the moves and sizing after global routing left -4.0 ps by the global-route estimate, and nothing
repaired hold after them. Flat timing was not run again on this database, and the top has not yet been built
on these views. The DRC deck ran on 36 of the die's 52 windows, LVS traced metal only, equivalence and the
RTL comparison held ``scan_en`` at 0, and crossings were not searched in shift mode.
