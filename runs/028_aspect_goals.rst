028: the corrected aspect goals on release 1.0's databases
==========================================================

The specification's locked limits for ``lane_aspect`` and ``top_aspect`` now divide ``die_width_um`` by
``die_height_um``, the figures that the sign-off gives (commit e643d19). We ran the sign-off again on the
databases of run 027, in its clone, updated to the commit that took the three rows that the old formula
had left open out of ``signoff/pending`` (d415399). No database was rebuilt. The lane ran first, with
``--record``, and the top after it, since the top's ``levels`` check reads the lane's run.

A first lane run with the rows still in ``signoff/pending`` failed ``goals`` for that reason alone::

   fail pending/lane_aspect: nothing fails under the pending row lfa_lane:goals:lane_aspect: remove the row
   SIGNOFF FAIL lfa_lane (not signed off): 27 passed; failed: goals

With the rows out, both levels pass::

   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS lfa_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS oxpecker_lfa: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The packer's run 027 result (SIGNOFF PASS, also with ``--release``) is unchanged, since its limits did
not change. The ``record`` check was not compared in these runs, because ``--record`` writes
``runs/signoff.csv``; the file is committed from the clone and gains the two aspect figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 027
     - Run 028
   * - ``lane_aspect`` (0.5 to 2.0)
     - error, figure not given
     - 0.828
   * - ``top_aspect`` (1/1.3 to 1.3)
     - error, figure not given
     - 1.010
   * - lane verdict
     - SIGNOFF OPEN (goals)
     - SIGNOFF PASS
   * - top verdict
     - SIGNOFF OPEN (levels, goals)
     - SIGNOFF PASS
   * - top setup at SS / hold at FF
     - +2.5 / +8.4 ps
     - +2.5 / +8.4 ps

Every other figure of both runs equals run 027's. Flat timing was not run again, since no database
changed, so its miss on ``eg_ready`` (setup -5.7 ps at SS) stands; run 029 takes it up at its cause.
Later in the session ``signoff run --release`` ran on the same databases in the same clone, then at
commit 4bfc4e0 (whose RTL is release 1.0's). The lane passed, its ``record`` check
comparing every figure with ``runs/signoff.csv``::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lfa_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run followed it, alone on the machine, and passed too::

   SIGNOFF PASS oxpecker_lfa: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With the packer's release run of run 027, release 1.0's databases pass ``--release`` at every level under
the corrected limits. These are not the clean-checkout run that a release rests on.
