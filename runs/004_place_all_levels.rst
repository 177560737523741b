004: all three levels placed from a clean build
===============================================

This is ``make clean`` followed by ``make place`` with the settings of runs 001 to 003. It
took 23 minutes. The top's scan chain ports now have 96 ps (10% of the period) outside in
functional mode, because sign-off does not accept a budget of 0 ps on a timed port::

   fail input_delay/func: scan_in[0], scan_in[100], scan_in[101] and 163 more: [0, 0] ns as written at SS (max above 0)

``scan_en`` keeps 0 ps outside, since sign-off holds it low in that mode.

The top started its setup repair at -82.6 ps with 1,492 endpoints, nearly all of them
``scan_en`` to the egress FIFO's SE pins, and ended at +3.8 ps after 172 s::

   [INFO RSZ-0094] Found 1492 endpoints with setup violations.
       final |      18 |      58 |        0 |      0 |     0 |    -0.0% |    3.762 |        0.0 |        0.0 |      0 | eg_data\[68\]$_DFF_P_/SE

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ps)
     - TNS (ns)
     - Hold at FF (ps)
     - Worst functional path (ps)
   * - lfa_lane
     - +0.4 (scan_out[10])
     - 0
     - -14.0
     - +31.2, encoder literal count
   * - lfa_packer
     - +83.1
     - 0
     - +1.6
     - +139.8, scheduler header flag
   * - oxpecker_lfa
     - +4.3 (scan_en to u_lane2)
     - 0
     - +0.3
     - +7.1, eg_ready to eg_last

Before this series the top stood at -419.1 ps and -581.4 ns. ``make check-floorplan``
passed at all three levels, and ``signoff run --early`` on each placed database gave
SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passed. These
figures rest on ideal clocks and placement parasitics, and on the SRAMs' typical-only
Liberty, so the SRAM paths are estimates.
