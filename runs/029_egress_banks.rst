029: eg_ready at its cause, two output banks
============================================

Flat timing of run 027 missed setup by 5.7 ps at SS on 12 of the 266 registers that ``eg_ready`` reached,
the 256 output data bits among them. We first worked out why the window between hold at FF and setup at SS
was too narrow, compared three structures, estimated the chosen one at placement and then built it.

Cause
-----

The capture clock of the egress output registers and the reference register of flat timing (a lane
register near the mean of every level's registers) part after ``clock_trunk_3``. At SS the output register
``eg_data[117]`` is clocked at 435.3 ps (early) against 516.9 ps (late) at the reference. At FF the order
turns: 322.7 ps (late) against 276.3 ps (early). So every path from ``eg_ready`` must take at least 59.0 ps
at FF and at most 200.0 ps at SS. The two figures come from the worst paths of the flat sessions::

   eg_data[117]  setup  required 1340.9  arrival 1346.6  slack  -5.7   (func, SS, max)
   eg_data[199]  hold   required  335.3  arrival  346.0  slack +10.8   (func, FF, min)

A scratch flat session (run 027's netlists and parasitics) split the 266 endpoints by the net that
``eg_ready`` took after its first gate. Every endpoint had two paths, the fast inverter branch that holds
the register (hold at FF worst +10.8 ps, median +24.2 ps) and the buffered load enable (setup at SS worst
-5.7 ps, median +17.1 ps). The medians leave room, but across 266 endpoints spread over the egress area the
worst of each side did not fit.

Candidates
----------

* One select net per register group, kept apart from the data logic. We synthesized the egress with both
  select nets kept (``keep`` on a load and a hold select). ABC then built one from the other by an
  inverter and mapped each data bit to a NAND2 and an OAI21, so the register still saw ``eg_ready`` by two
  legs of different depth, one NAND2 apart, through one tree of 256 loads. From run 027's gate delays the
  long leg comes to about 185 ps at SS and the short one to about 70 ps at FF, margins of about 15 and 11 ps
  before any spread across the endpoints. This did not remove the cause.
* Clock gates on the output registers with ``eg_ready`` in their enable. The gate's enable must be set up
  51 ps before a gate clock that leads its registers (62 ps at FF on an egress entry gate at global route,
  run 029). From run 027's figures the enable would need at most about 124 ps at SS and at least about
  35 ps at FF, the same ratio of about 3.5 that the registers have now, for about 16 gates.
* Two output banks shown through a 2:1 select, whose control is a register. ``eg_ready`` then meets only the
  valid, select and full flags, the byte count, the last flag and the frame counter's flag, 12 registers
  next to each other, each behind two or three gates. The fan-out of 256 moves to the output side, which had
  +118.6 ps in run 027's flat timing.

We chose the banks. The change is in commit db638a1, with a k-induction proof
(``tests/equivalence/egress_equivalence.py``, depth 4, about 4 minutes) that ``eg_valid``, ``eg_bytes``,
``eg_last``, ``out_credit`` and ``frame_done`` equal the frozen egress in every cycle and ``eg_data`` in
every cycle where ``eg_valid`` is high. The proof fails on the bad input
``tests/cases/egress_equivalence_bad`` (the byte count taken from the wrong bank). The bench (16 of 16),
the four-state check and the egress proof pass on it. The four-state check's own bad input had stopped
applying after the egress changes of runs 019 and 022, so it failed for that reason rather than for the
unknown outputs; it was rewritten for the new egress and now fails on 6,918 unknown samples.

Estimate at placement and at global route
-----------------------------------------

``make egress-window`` gives the delays from ``eg_ready`` to each register it reaches (without the
clocks, to be set against the window above) and the worst slack at the ``eg_*`` outputs. Run 027's top is
the old structure.

.. list-table::
   :header-rows: 1

   * - Stage
     - Structure
     - Endpoints
     - Delay at SS, max (ps)
     - Delay at FF, min (ps)
     - Outputs, setup at SS (ps)
   * - placement
     - run 027
     - 266
     - 172.4 to 263.0
     - 45.8 to 93.3
     - -65.4
   * - placement
     - banks
     - 12
     - 100.6 to 198.2
     - 40.5 to 73.9
     - -59.7
   * - global route
     - run 027
     - 266
     - 166.3 to 201.3
     - 50.0 to 91.1
     - +99.5
   * - global route
     - banks
     - 12
     - 130.4 to 195.0
     - 49.1 to 79.8
     - +7.1

At placement the clocks are ideal, so the output slack there says little. At global route, with the tree
built, the output side had lost 92 ps. The select register drove its 256 loads through two BUFx6f, the
last with 63 loads, and a slow AND2 behind their slew::

   u_egress.show_bank$_SDFF_PN0_/QN   77.9   SDFHx2
   place3316/Y                         39.5   BUFx6f, 11 loads
   place3314/Y                         44.8   BUFx6f, 63 loads
   _18944_/Y                           76.0   AND2x2
   _18945_/Y                           19.8   AOI21x1
   output987/Y                         53.1   BUFx2
   eg_data[53]  slack +7.1 ps

The review of the change (``doc/design_review.rst``, E1) had found the same from gate-level timing.

Build and sign-off
------------------

The top was built on run 027's partitions. The post-route repair needed 20 delay cells for short hold
endpoints, against 89 in run 027. The threshold-voltage trim stopped once on an output port in its list,
which it cannot trim, and now leaves ports out (commit 1352faa). The top's sign-off::

   FAIL  slack        29 of 30 items passed
        fail output_setup/func/SS: -0.01622 ns (at least 0), u_egress.show_bank$_SDFF_PN0_/QN to eg_data[117]; 47 of 472 endpoints miss

The ``eg_ready`` side passed at the top, worst setup +5.7 ps at SS (``eg_last``) and hold +8.6 ps at FF
(``eg_bytes[5]``). The output side missed by 16.2 ps on 47 ports. The post-route setup repair had not
reached them, because the flow times ``scan_en`` in the functional mode and its paths into the partitions
(-27.9 ps, which no resize mends) stayed the worst endpoint of every round. Run 030 repairs the outputs.

Flat timing of run 029 (``make flat-timing`` on this top with run 027's partitions) was worse than run 027's
on the input side and missed at the outputs too::

   func   slow    -10.4      -14.0      4             +27.0     0.0       0
   func   fast    +105.5     0.0        0             -0.2      -0.3      3
   ports -> top       -10.4            +39.8           +146.2           +8.9
   top -> ports       -0.2             +89.5           +105.5           +43.5
   ports -> u_lane2   +37.1            +59.1           +291.1           -0.2

The ``eg_ready`` path itself was short (205.2 ps from the port to ``eg_last``, a delay cell of 22.5 ps
included), but the reference register of flat timing moved. The new top's own registers sit 25 ps later
at SS than run 027's (mean 497.8 against 472.5 ps), which moved the mean of all levels' registers, and the
register nearest it is now a gated ingest register in ``u_lane1`` at 551.8 ps (late) against 516.9 ps in
run 027. The capture clock of the egress registers did not follow. A hold miss of 0.2 ps at FF also
appeared on a matcher input into ``u_lane2``, for the same reason.

The top's sign-off was stopped in its DRC step, after the slack check had failed, to free the machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 027
     - Run 029
   * - registers that ``eg_ready`` reaches
     - 266
     - 12
   * - delay cells of the post-route repair
     - 89
     - 20
   * - top sign-off, ``eg_ready`` setup at SS / hold at FF
     - +2.5 / +8.4 ps
     - +5.7 / +8.6 ps
   * - top sign-off, output setup at SS
     - met
     - -16.2 ps, 47 ports
   * - flat timing, ``eg_ready`` setup at SS
     - -5.7 ps, 12 endpoints
     - -10.4 ps
   * - flat timing, outputs setup at SS
     - +118.6 ps
     - -0.2 ps
   * - flat timing, hold at FF
     - +6.3 ps
     - -0.2 ps
