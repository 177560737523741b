027: one make signoff from a clean checkout
==========================================

This is the run that the release rests on. Commit f45aa6c was cloned into a fresh folder with an empty
``build/``, and ``make signoff`` ran there once as one command (3 hours 59 minutes). ``signoff run
--release`` then ran on each level in the same folder, each with its own ``--out``. Nothing in the clone was edited by hand. ``make
flat-timing`` rewrote its ``doc/read_table.rst`` and the top's plain sign-off its ``runs/signoff.csv``, and
both are committed from there.

Partitions
----------

Both partitions came out bit for bit as in run 024: the lane's detailed route and final netlist have the
same checksums as the kept build of run 024, and so do their sign-off figures. Detailed routing of the lane
took 58.5 minutes and 22.9 GB at its peak, with the packer's build and sign-off beside it::

   [INFO DRT-0267] cpu time = 07:16:02, elapsed time = 00:58:30, memory = 19709.80 (MB), peak = 22875.55 (MB)
   SIGNOFF OPEN lfa_lane (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lfa_packer: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The ``lock`` check found no locked copy to compare beside the fresh clone in these two runs. It was
given one before the release runs, where it passed::

   SIGNOFF PASS lfa_packer: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL lfa_lane (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

With ``--release`` an open item fails, so the lane's one open goal (``lane_aspect``, whose formula names
``width_um`` and ``height_um``, figures that no run gives) turns its OPEN into FAIL. A goal of our own that
computes ``width_um`` from ``die_width_um`` was tried first in a scratch run and did not help: the goals
read only measured figures, so the locked goal still found no ``width_um``.

Top
---

The top's detailed route came out identical to run 024's kept route (the two databases compare equal), so
its repair ran on the same route as attempt c of run 026, now with the committed settings of attempt d. It
moved the same partition clock pads as run 024 and mended hold with 89 delay cells::

   [INFO FLW-0716] 89 delay cells for short hold endpoints, 33 of them in front of a gate input, 4 endpoints short of setup
   [INFO FLW-0707] 22887 signal nets routed again from their guides
   worst slack max 2.3
   worst slack min 8.6
   [INFO FLW-0731] eg_data[117]$_DFFE_PP_/D: setup 2.5 ps and hold 16.3 ps as repaired, 2.5 and 16.3 trimmed
   [INFO FLW-0733] 0 threshold-voltage swaps on 1 endpoints

Sign-off of the top inside ``make signoff`` passed every check up to ``rtl`` (``slack`` 30 of 30) and was
then killed by the kernel for lack of memory (its Python process held 14 GB), because the top's
``--release`` run had been started beside it. That was our mistake in running the two together, and not a
fault of the design or the flow. The release run went on alone, and the plain sign-off was run again on the
same databases with ``--record`` once the release run had reached its DRC step::

   PASS  slack        30 of 30 items passed, 228 s
   PASS  ir           2 of 2 items passed, 1048 s
   PASS  drc          3 of 3 items passed, 3655 s
   FAIL  levels       1 of 2 items passed, 0 s
   ERROR goals        2 of 3 items passed, 0 s
   SIGNOFF FAIL oxpecker_lfa (not signed off): 28 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt, faults

The plain run gave the same checks, with the two open items on the pending list, and wrote the top's
figures into ``runs/signoff.csv`` (its ``record`` check is then not applicable)::

   SIGNOFF OPEN oxpecker_lfa (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, run 024
     - Top, run 027
   * - setup at SS
     - -3.4 ps (6 endpoints)
     - +2.5 ps (``eg_ready`` to ``eg_data[117]``)
   * - hold at FF
     - -4.9 ps (2 endpoints)
     - +8.4 ps (``eg_ready`` to ``eg_data[199]``)
   * - static IR drop, VDD / VSS
     - 0.77% / 0.77%
     - 0.77% / 0.77%
   * - power (workload, TT)
     - 268.8 mW
     - 268.8 mW
   * - port register skew
     - 25.8 ps
     - 25.8 ps
   * - delay cells of the hold repair
     - 60
     - 89
   * - mutants caught, all / control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

Detailed routing of the top took 46 minutes and 17.7 GB. The whole ``make signoff`` took 3 hours 59
minutes up to the end of flat timing, with the top's sign-off cut short as described.

Flat timing and own checks
--------------------------

Scan flush (166 chains, 318 shifts), four-state reset check, utilization, SLVT share, floorplan check and
clock skew passed. Flat timing failed on ``eg_ready`` alone, and its read table is committed from this run::

   flat_timing: func slow setup: WNS -5.7 ps, 12 endpoints
   FLAT TIMING FAIL (1)

.. list-table::
   :header-rows: 1

   * - Figure
     - Flat, run 024
     - Flat, run 027
   * - setup at SS
     - -14.9 ps (22 endpoints)
     - -5.7 ps (12 endpoints)
   * - hold at FF
     - -3.5 ps (2 endpoints)
     - +6.3 ps
   * - widest clock offset across a partition edge at SS
     - 27.4 ps
     - 27.9 ps (``u_packer`` and ``u_lane3``)

Every miss is ``eg_ready`` into an egress output register. Flat timing sees every level's registers, so the
register nearest their mean, from which the port budget counts, is a lane register
(``u_lane0/u_front.u_encoder.build_token[5]``, clocked at 516.9 ps with the late derate at SS). That mean
lies about 8 ps later at SS than the mean of the top's own registers, which is what the top's sign-off
counts from, and the top's +2.5 ps becomes -5.7 ps. It stays in ``signoff/pending`` with its cause. The
window has had the attempts of runs 022, 024 and 026.

``make clock-skew`` gave the top's registers a mean ``clk`` insertion delay of 472.5 ps at SS and 296.0 ps at
FF. Its report gained a ``pclk`` line after this run (commit e35d679), read again on the same databases:
151 registers at a mean of 73.2 ps at SS and 43.0 ps at FF.

Hand-off views
--------------

``make handoff`` then ran in the same folder after the top's last sign-off and passed, with nine views for
each level, every mode's constraints read back, and the shipped SPEF equal to the one each level's sign-off
judged::

   PASS oxpecker_lfa: 9 views in build/handoff/oxpecker_lfa
   handoff: PASS

``make handoff-scan-enable`` gave the ``scan_en`` windows in the integration notes (40,211 pins, 82.3 to
812.2 ps at SS).

What was not run
----------------

The largest current in one grid segment was not measured. The layout pictures of the lane and the packer
were not drawn again, since both databases are those of run 024. The top's sign-off inside ``make signoff``
gave no verdict (see Top), so the top's verdict comes from the two runs after it on the same databases.
