013: lane supply straps moved off the SRAM pin edges
====================================================

Run 008 left 25 gcells of global-route overflow at the lower left pin corner of ``u_bank.g_macro[3]``. This
machine's rebuild of the lane (``make lfa_lane-cts NUM_CORES=8`` on commit 1a3576a, 12.5 minutes from
synthesis) reached the same clock tree (setup +0.9 ps at SS, hold +5.8 ps at FF), and a global route of it
with congestion allowed (013a, a scratch script that runs the flow's pre-route hook and ``global_route``)
gave the same 25 gcells. The congestion report names the nets and the edges::

   violation type: Horizontal congestion
     srcs: net:_44070_ net:_44106_ net:u_bank.g_macro\[3\].u_sram.rdata\[24\] ... (12 nets)
     comment: capacity:0 usage:12 overflow:12
     bbox = (54.1500, 117.9900) - (54.7200, 118.5600) on Layer -
   violation type: Vertical congestion
     srcs: net:u_bank.g_macro\[3\].u_sram.rdata\[20\] ... (3 nets)
     comment: capacity:0 usage:3 overflow:3
     bbox = (54.7200, 117.9900) - (55.2900, 118.5600) on Layer -

The read-data pins of every SRAM sit on the lowest 12.3 um of its pin edge, one on each M4 track, and the
spine gates that take the lower macros' data were placed just below the macros, so these wires leave the pins
and turn down past the macro corner. Below and beside the pins of ``g_macro[3]`` the router found no track
at all. The lane's special wires in that window showed why: one M5 supply pair ran right over the pin edge::

   VSS M5 (54.192 2.137) (54.312 211.689)
   VDD M5 (54.384 2.151) (54.504 211.689)
   macro u_bank.g_macro[3] at x 54.419, R0

At a pitch of 2.976 um from an offset of 1.5 um the pairs fall at a different place against each pin edge,
and only this one landed on it, which is why the spine of the encoded copy (``g_macro[7]``,
same shape) was clean. The pair takes the M5 tracks and the via sites that the pins would use to leave M4,
and M1 to M4 are the macro's obstruction.

Fix
---

``flow/lfa_lane/pdn.tcl`` now lays the M5 pairs at a pitch of 4.752 um (99 M5 tracks). The spine (19.009 um)
and two macros (66.5 um) are within 0.03 um of whole multiples of it, so all four pin edges fall at one
phase, and the offset puts each pair halfway between, 2.19 to 2.22 um from the nearest pin edge (read from
the new ``2_4_floorplan_pdn.odb``). The lane has 36 pairs instead of 57, which gives M5 more room in the
spines. The static IR drop of the thinner grid is judged by sign-off on the routed lane.

.. list-table::
   :header-rows: 1

   * - Run
     - Straps
     - Overflow (gcells)
     - Global route time
     - Setup at SS after repair (ps)
     - Hold at FF (ps)
   * - 013a
     - 2.976 um pitch, a pair on the pin edge of ``g_macro[3]``
     - 25 (12 / 4 / 25)
     - 4 min 19 s
     - not run
     - not run
   * - 013b
     - 4.752 um pitch, every pair 2.2 um from the pin edges
     - 0
     - 1 min 11 s
     - -0.3
     - +5.8

Run 013b is ``make lfa_lane-route NUM_CORES=8`` from the floorplan's power grid on. Its global-route step,
with the repair hook, took 7 min 22 s, and the repair added 39 buffers and 351 hold buffers.
