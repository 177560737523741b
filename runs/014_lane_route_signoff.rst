014: lane detailed route, GDS, views and first sign-off run
===========================================================

The lane of run 013b went on through detailed routing, GDS and views (``make lfa_lane-route NUM_CORES=8``,
then ``make lfa_lane-views``), on the flow of commit 69ad246. Detailed routing took 77 min 32 s on 8 threads
and 22.4 GB. The violation count fell quickly and then stayed at four for the remaining 41 iterations::

   20874  4052  3374  345  44  12  12  4  4  4 ... 4
   Total wire length = 419312 um.
   Total number of vias = 550816.

The four markers are one per upper macro, in the same place on each::

   violation type: Metal Spacing
     srcs: inst:u_bank.g_macro\[2\].u_sram.u_macro net:u_bank.g_macro\[0\].u_sram.rdata\[0\]
     bbox = (35.3740, 164.8800) - (35.4100, 164.9280) on Layer M4

``rd_out[0]`` is the lowest pin of the macro's edge, 48 nm above its bottom, and the lower macro of the pair
abuts it there, so the M4 obstruction of the lower macro starts right below the pin. Every way into that pin
ends too close to that obstruction. The fix is a gap of a few M4 tracks between the two macro rows, which
moves the macro placement and needs a new route. It is not in this run.

Net names
---------

The first sign-off run stopped in every check that reads the final netlist. The clock-tree hook names each
SRAM clock buffer and its output net alike (``sram_clock_0``), which Verilog does not allow, and Yosys
refused the netlist. ``flow/common/final_names.tcl`` now gives such nets a suffix in the final report step,
before the netlist, DEF and SPEF are written, and the final step and the views were run again from the filled
database. Eight nets were renamed. The timing views changed in one figure each, the clock pin's
``min_clock_tree_path`` (201.1 to 207.5 ps at SS, 130.1 to 132.6 ps at FF): the old SPEF's entries for those
eight nets had not been annotated, so the SRAM clock buffers' nets had counted as ideal wires.

Sign-off
--------

``signoff run signoff/lfa_lane.toml -j 4 --out build/signoff_runs/lfa_lane`` on that database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure and cause
   * - slack
     - fail
     - setup at SS -30.6 ps, 20 of 17,507 endpoints, -276.8 ps in all; hold at FF -1.3 ps on one scan link
   * - electrical
     - fail
     - slew 0.341 ns on 3 pins (limit 0.32), capacitance 23.3 fF on one pin (limit 23.04)
   * - routing
     - fail
     - the four M4 spacing markers above
   * - rtl
     - fail
     - 12 RTL registers and 13 netlist registers have no partner, and 1,274 next states that depend on them
       differ
   * - every other check
     - pass
     - ir, grid, lvs, equiv, gatesim, power, clocks, corners, sdc and the function checks among them

The setup misses share one start, the registered reset of the first hash unit, which fans out through
repair buffers to the spine's read data registers. One BUFx3 there drives 50 loads with a 188 ps edge::

   place9608/Y (BUFx3_ASAP7_75t_R)        50   34.79  187.70  121.78  845.02
   u_bank.spine_data[249]$_DFF_P_/D                                    -30.61   slack (VIOLATED)

The flow's global-route estimate had put that path at -0.3 ps. The slew, capacitance and hold misses are a few
picoseconds each. All are the kind of miss a post-route repair on the routed database fixes, and that ECO
stage is not written yet. The ``rtl`` miss needs the partner of each merged register found and listed as
moved by synthesis, with its reason. Each miss stands in ``signoff/pending`` with these figures.

Not run: the ``record`` figures of the lane (they wait for the ECO), and flat timing on this database
before the top was routed on its views.
