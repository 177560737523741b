031: release 1.1, one make signoff from a clean checkout
=======================================================

Release 1.1 rests on this run. Commit 7bbea09 was cloned into a fresh folder beside the working checkout,
so that the specification's locked limits were found and compared, with an empty ``build/``. ``make
signoff`` ran there once as one command (4 hours 47 minutes). Beside it ran only the reads, simulations,
proofs and the one synthesis of the top that the egress change of run 032 needed, each on one or two
threads and under 3 GB. No placement, routing or sign-off run started until it had ended. ``signoff run --release`` then ran on each level, one at a time, in the
same folder, each with its own ``--out``. Nothing in the clone was edited by hand.

Against release 1.0 the commit changes no RTL. It brings the corrected aspect goals of the locked limits
(run 028), the mutant proofs of ``make formal``, the ``full_lane`` case that catches lane mutant 99, the
four-state check's rewritten bad input, ``make egress-window``, a ``pclk`` line in the clock skew report,
and one flow change: the top's threshold-voltage trim leaves output ports out of its list.

Partitions
----------

Both partitions came out as in run 027: the final netlists are identical, and the DEF and SPEF differ only
in their date lines. Both sign-off runs passed, each with its ``lock`` and ``record`` checks::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lfa_packer: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lfa_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

The top's repair on its detailed route did what run 027's did, and its trim left the same endpoint
alone::

   [INFO FLW-0716] 89 delay cells for short hold endpoints, 33 of them in front of a gate input, 4 endpoints short of setup
   [INFO FLW-0731] eg_data[117]$_DFFE_PP_/D: setup 2.5 ps and hold 16.3 ps as repaired, 2.5 and 16.3 trimmed
   [INFO FLW-0733] 0 threshold-voltage swaps on 1 endpoints

Its sign-off passed every check, ``levels`` reading the two partition runs above::

   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS oxpecker_lfa: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 027
     - Run 031
   * - lane setup at SS / hold at FF
     - +11.5 / +10.6 ps
     - +11.5 / +10.6 ps
   * - packer setup at SS / hold at FF
     - +33.2 / +6.6 ps
     - +33.2 / +6.6 ps
   * - top setup at SS / hold at FF
     - +2.5 / +8.4 ps
     - +2.5 / +8.4 ps
   * - static IR drop, lane / packer / top
     - 0.34% / 0.18% / 0.77%
     - 0.34% / 0.18% / 0.77%
   * - power (workload, TT), top with partitions
     - 268.8 mW
     - 268.8 mW
   * - port register skew, top
     - 25.8 ps
     - 25.8 ps
   * - ``lane_aspect`` / ``top_aspect``
     - not given (old formula)
     - 0.828 / 1.010
   * - verdict, lane / packer / top
     - OPEN / PASS / OPEN
     - PASS / PASS / PASS
   * - flat timing, setup at SS / hold at FF
     - -5.7 ps (12 endpoints) / +6.3 ps
     - -5.7 ps (12 endpoints) / +6.3 ps

Flat timing and own checks
--------------------------

Scan flush (166 chains, 318 shifts), the four-state reset check, utilization, SLVT share, the floorplan
check and clock skew passed. Flat timing failed on ``eg_ready`` alone, with every figure as in run 027::

   flat_timing: func slow setup: WNS -5.7 ps, 12 endpoints
   FLAT TIMING FAIL (1)

So ``make signoff`` ended with exit code 2, from flat timing alone, which stays in ``signoff/pending``. The
bank read table is committed from this run's flat timing, written again on the same inputs with the run's
name in its first line (its rows are those of run 027).

Release runs
------------

The packer's release run took 7 minutes, the lane's 18 and the top's 59, one after the other. Each
passed, with the ``lock`` check comparing the specification's locked limits and ``record`` comparing the
figures with ``runs/signoff.csv``::

   SIGNOFF PASS lfa_packer: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS lfa_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS oxpecker_lfa: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The gates estimate of run 032 (synthesis, placement, tree and global route of the top on 8 threads) and
``make handoff`` ran beside the release runs.

Hand-off views
--------------

``make handoff`` ran in the same folder after the partitions' release runs, beside the top's, and passed
in 5 minutes, with nine views for each level, every mode's constraints read back, and the shipped SPEF
equal to the one each level's sign-off judged::

   PASS lfa_lane: 9 views in build/handoff/lfa_lane
   PASS lfa_packer: 9 views in build/handoff/lfa_packer
   PASS oxpecker_lfa: 9 views in build/handoff/oxpecker_lfa
   handoff: PASS

``make handoff-scan-enable`` was not run again, since its inputs are those of run 027.

What was not run
----------------

The largest current in one grid segment was not measured. The layout pictures were not drawn again, since
every database is that of run 027.
