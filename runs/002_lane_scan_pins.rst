002: lane scan pins towards the column
======================================

The lane's 64 scan pins moved from its south edge to its east edge, beside the clock and
reset pins that face the central column, and every top scan port now sits on the south
edge below the column. Only the column has top rows along the south edge, and only there
can the long scan nets be buffered. ``flow/check_floorplan.py`` follows the new sides.

The lane now ends a chain next to its pins only by chance, and ``scan_out[10]`` needed
repair (-17.0 ps before, +0.4 ps after), which is the lane's worst path in this run. Its
worst functional path has +31.2 ps.

The top placed, but missed by 136 ps on 37 scan outputs::

     0.0    0.0 ^ u_lane0/clk (lfa_lane)
   364.1  364.1 v u_lane0/scan_out[23] (lfa_lane)
   257.0  621.1 v place3643/Y (BUFx12f_ASAP7_75t_L)
   435.0 1056.1 v wire3036/Y (BUFx16f_ASAP7_75t_L)
    10.5 1066.6 v scan_out[23] (out)
               -136.0   slack (VIOLATED)

Global placement left ``place3643`` at (191.1, 208.6) um, in the channel beside the
packer, on the straight line from lane 0's pin (190.3, 280.4) to the port (194.2, 0).
Beside the packer the column holds no rows for 121 um, and the search window of detailed
placement (100 rows, 27 um) did not reach past it, so the buffer went 179 um west into
the port strip. The net then ran twice across the die. Run 003 handles that.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ps)
     - TNS (ns)
     - Hold at FF (ps)
   * - lfa_lane
     - +0.4
     - 0
     - -14.0
   * - oxpecker_lfa
     - -136.0
     - -1.93
     - +0.2

The lane's hold miss is the SRAM address inputs against the macro's 50 ps hold time with
ideal clocks. It is left to the clock tree step, which clocks the SRAMs early.
