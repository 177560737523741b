034: lane scan chain ends within the port window
================================================

Run 033's lane missed port skew at SS by 4.3 ps: the last flops of chains 9 and 10, which drive
``scan_out`` and are timed as ports in functional mode, sat on the latest leaves of the tree beside the
SRAMs, 52.3 and 51.3 ps after the port registers' mean against a window of 48.0 ps. Stitching runs after
global placement and ends each chain at the far end of its stripe, before any tree exists.

After the tree, ``flow/scan/scan_ends.tcl`` (called from ``cts_repair.tcl`` for the lane, commit e1d6952)
traces every chain in the database. A chain whose last flop arrives more than 20 ps from the mean clock
arrival takes instead the flop of its last 96 that is nearest the mean: that flop's successor takes its
scan input, and the flop follows the old last one and drives ``scan_out``. No cell is added, and the
chain file is written again for the scan flush. The window is well inside the sign-off's 48 ps because the
estimate at this stage reads the late leaves about 13 ps later than the extracted routes did (run 033:
+64.9 ps here against +52.3 ps at sign-off for the same flop).

The lane was built again from run 033's placement (same netlist, same stitch) on 8 threads. The tree
step moved 15 of the 32 chain ends::

   [INFO FLW-0934] chain 9 ends on u_bank.g_copy[0].g_entry[1].data[82]$_DFF_P_ (+5.6 ps from the mean) instead of u_bank.g_macro[0].u_sram.we$_SDFF_PN0_ (+64.9 ps)
   [INFO FLW-0934] chain 10 ends on u_bank.g_copy[0].g_entry[1].data[169]$_DFF_P_ (+5.2 ps from the mean) instead of u_bank.g_macro[1].addr[2]$_DFF_P_ (+63.8 ps)
   [INFO FLW-0934] chain 22 ends on u_bank.g_copy[1].g_entry[1].data[157]$_DFF_P_ (+3.3 ps from the mean) instead of u_bank.g_macro[4].addr[2]$_DFF_P_ (+55.9 ps)
   [WARNING FLW-0932] chain 0: no flop of its last 96 lies within 20.0 ps of the mean
   [INFO FLW-0934] chain 0 ends on u_front.sequence_data[8]$_DFFE_PP_ (+41.0 ps from the mean) instead of u_front.u_ingest.seq_spare_data[38]$_DFFE_PP_ (+42.4 ps)
   [INFO FLW-0935] 15 chain ends moved, mean clock arrival 299.9 ps, window 20.0 ps

Chains 0 to 7 end among the matcher port's input registers, whose own leaves run 20 to 42 ps late in
this estimate. In run 033 those ends passed at sign-off, as the input registers themselves did.

.. list-table::
   :header-rows: 1

   * - Lane
     - run 033
     - run 034
   * - setup / hold after the tree (estimate)
     - +1.4 / +14.3 ps
     - +1.4 / +14.3 ps
   * - setup / hold after global route and its repair
     - -0.1 / +4.4 ps
     - -4.2 / +15.0 ps
   * - chain ends moved
     - none
     - 15 of 32
   * - detailed route
     - 85 min, no marker
     - 71 min (beside the top's sign-off), no marker
   * - repair's reading on the routed database, setup / hold / slew violations
     - -3.9 / +10.5 ps / 49
     - +19.1 / +9.9 ps / 50

The repair mended the slew violations with one buffer (two nets) and routed every net again from its
guides on 14 threads.
That route took 49 minutes and ended with no marker, after a tail of passes with 3 to 9 markers
(19,098, 3,290, 2,714, 194, 26, then 9 down to 0 in 21 more passes). The repair's own reading after it::

   repaired:
   worst slack max 18.0
   worst slack min 10.2
   [INFO FLW-0702] repaired: 0 slew and 0 capacitance violations

``make lfa_lane-views`` then wrote its GDS and views.

Sign-off
--------

``signoff run signoff/lfa_lane.toml`` on this database failed once, only because the pending row for the
old port skew miss was still listed::

   FAIL  clocks       10 of 11 items passed, 901 s
           fail pending/port_skew/func/SS/clk: nothing fails under the pending row lfa_lane:clocks:port_skew/func/SS/clk: remove the row

With the row taken out of ``signoff/pending``, the second run passed::

   SIGNOFF PASS lfa_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Lane sign-off
     - run 033
     - run 034
   * - verdict
     - OPEN (port skew)
     - PASS
   * - port skew at SS, worst register
     - 52.3 ps (``u_bank.g_macro[0].u_sram.we``)
     - 22.9 ps (``u_front.u_ingest.seq_spare_data[10]``)
   * - setup at SS / hold at FF
     - +19.8 / +10.4 ps
     - +18.0 / +10.2 ps
   * - static IR drop, worst rail
     - 0.27%
     - 0.26%
   * - die area, cells, wire length
     - 37,873 um2, 48,723, 437,144 um
     - 37,873 um2, 48,723, 438,576 um

The top's pending row for its levels went out with it, since the top's check of its levels reads this run.
