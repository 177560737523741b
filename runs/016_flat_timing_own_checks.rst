016: flat timing and the project's own checks on the routed levels
==================================================================

``make flat-timing`` ran on the final databases of all three levels: the lane of run 014, the packer of run 009
and the top of run 015, each with its own ``6_final.v`` and ``6_final.spef``. The four sessions (func and shift,
SS and FF) took 7 min 11 s in all. Every driver in every level had parasitics (361 partly annotated drivers in
each lane, 323 in the packer and 731 at the top, where a net crosses a partition pin)::

   flat_timing: func slow setup: WNS -30.6 ps, 81 endpoints
   flat_timing: func slow hold: WNS -13.1 ps, 4 endpoints
   flat_timing: func fast hold: WNS -48.7 ps, 527 endpoints
   flat_timing: shift slow setup: WNS -4921.4 ps, 151 endpoints
   flat_timing: shift slow hold: WNS -16.3 ps, 7 endpoints
   flat_timing: shift fast setup: WNS -4602.8 ps, 151 endpoints
   flat_timing: shift fast hold: WNS -48.7 ps, 547 endpoints
   flat_timing: edge u_packer / u_lane1: clock arrivals -32.9 ps apart at SS
   flat_timing: edge u_packer / u_lane3: clock arrivals -31.1 ps apart at SS
   FLAT TIMING FAIL (15)

The functional setup miss is the lane's own (run 014, the registered reset into the spine registers). The
hold misses at FF lie on the edges into the top and on the top's own scan links, where the partitions and the
top's registers see the clock up to 39 ps apart at FF. The shift setup miss is a path from the ``scan_en``
port, with its 5 ns input delay, to the scan enable of a ``pclk`` register, which the flat session times
against the one-period delay limit between the two clocks::

   5000.0 5504.8 v input external delay
      0.3 5839.2 v u_cfg_cdc.hold_config[17]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
    959.6  959.6   max_delay
          -4921.4   slack (VIOLATED)

Sign-off's own shift run of the top met setup on the same constraints, so the flat session reads this limit
differently. That difference has not been found yet, and the miss stands.

Partition edges
---------------

The worst setup path of each edge at SS, split at the partition pins (ps). The script counts the top's
buffers on a crossing net with the partition whose pin they serve, so the channel column stays 0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Slack
     - Inside the driver
     - Inside the receiver
   * - top to lanes
     - +391.8 to +445.5
     - 245.0 to 319.3
     - 246.5 to 253.2
   * - top to packer
     - +431.6
     - 319.7
     - 213.3
   * - lanes to top
     - +526.3 to +617.9
     - 136.5 to 172.2
     - 206.6 to 263.0
   * - lanes to packer
     - +548.5 to +560.0
     - 206.3 to 212.0
     - 202.2 to 218.4
   * - packer to top
     - +478.1
     - 165.2
     - 311.2
   * - packer to lanes
     - +479.6 to +509.1
     - 149.0 to 159.5
     - 296.8 to 298.5

Hold at FF on the same edges ranged from -48.7 ps (packer to top, ``out_data[127]`` into ``slice_word[127]``)
and -35.6 ps (lane 0 to top, ``blk_tag``) to +74.6 ps. From these figures the partition budgets were revised
once, as the plan's Budgets section gives.

The read table (``doc/read_table.rst``) is written by this run. All 32 macros read in 7 cycles.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - scan flush through every chain of the final netlists
     - ``make scan-flush``
     - pass, 166 chains, 307 shifts
   * - utilization at floorplan
     - ``make reports``
     - pass, lane 52.82%, packer 52.05%
   * - SLVT share
     - ``make reports``
     - pass, 0% at every level
   * - clock insertion and partition offsets
     - ``make clock-skew``
     - fail at FF, below
   * - four-state reset check
     - ``make xcheck``
     - pass

``make clock-skew`` on the final databases::

   lfa_lane     SS: latency 249.6 to 332.5 ps, mean 272.6 ps   FF: mean 162.3 ps
   lfa_packer   SS: latency 275.7 to 303.8 ps, mean 290.7 ps   FF: mean 170.4 ps
   oxpecker_lfa SS: mean 493.0 ps, partitions -9.5 to +7.5 ps from it, PASS
   oxpecker_lfa FF: mean 329.6 ps, u_lane1 -33.9, u_lane3 -30.7, u_packer -38.8 ps from it, FAIL

The skew script was seen to fail on the top's placed database, which has no tree::

   FAIL 545 clock pins sit on the clk port's net, so 3_place has no clock tree
