026: the eg_ready window in the top's post-route repair
=======================================================

Run 024 left the top short on ``eg_ready`` alone: setup -3.4 ps at SS into ``eg_bytes[0..4]`` and hold
-4.9 ps at FF into ``eg_data[201]`` and ``eg_data[115]``. This run repeated the top's repair
(``make oxpecker_lfa-eco-again``) on run 024's kept detailed route, five times, with the lane and the packer
as built in run 024. Every attempt is listed below, the failed ones too.

Cause of the repair's optimism
------------------------------

The repair read its constraints before the parasitics. The port budgets count from the register nearest
the mean clock arrival at the moment the constraints are read, so the repair timed ``eg_ready`` from
``u_egress.output_taken`` (chosen on unextracted arrivals), while sign-off, which reads the parasitics
first, times it from ``u_egress.g_entry[10].entry_word[26]``. A scratch OpenROAD session on run 024's
database read exactly that difference::

   constraints before parasitics:  eg_data[201] hold -1.9 ps at FF
   parasitics before constraints:  eg_data[201] hold -4.9 ps at FF   (sign-off: -4.9 ps)

This, and not the two corners in one session, is why the repair saw these endpoints 1.6 to 3.0 ps better
than sign-off in runs 022 to 024. ``flow/common/eco.tcl`` now reads the parasitics first.

Trades on the data path
-----------------------

In single-corner scratch sessions on run 024's database, every cell change on these paths cost setup at SS
about three times what it gave hold at FF, so no choice of delay cell at the data pin could close a window
of 7 ps:

.. list-table::
   :header-rows: 1

   * - Change on the path to ``eg_data[201]``
     - Setup at SS
     - Hold at FF
   * - delay cell HB1xp67 L to R
     - -7.1 ps
     - +2.0 ps
   * - AO21x1 L to R
     - -6.4 ps
     - +2.5 ps
   * - delay cell HB1xp67 L to BUFx2 R
     - -3.2 ps
     - +1.1 ps

The paths show why. ``eg_ready`` reaches each ``eg_data`` mux twice: through a fast inverter into pin A2 of
its AO21 (the hold path) and through the buffer tree of the load enable and an AND2 into pin B (the setup
path). A delay cell at the data pin delays both.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - a
     - the output registers' five clock delay buffers replaced by the best of eight delay-cell
       compositions (chosen: HB1xp67 R and two BUFx4f L), judged by setup and hold traded at 3 to 1
     - stopped after the repair: setup -10.6 ps at SS, TNS -137 ps on ``eg_data`` endpoints that have
       no hold cell (their registers came 15 ps earlier at SS)
   * - b
     - branch as built; where no delay cell at the data pin leaves 3 ps of setup, the cell goes in front
       of the gate input that only the short path takes (A2)
     - every ``eg_ready`` hold endpoint mended in the repair's view, but setup -8.0 ps after the detailed
       route: the setup repair had cloned a leaf of the ``eg_ready`` buffer tree as ``clone6040``
       (BUFx4 R, 17 loads, 66 ps), judged on a net without wire
   * - c
     - b, with the setup repair limited to resizing and swaps (no clones, no new buffers)
     - sign-off: setup -0.26 ps at SS on 5 endpoints (``eg_data[18]``), hold +7.9 ps at FF; every other
       check as in run 024 (IR 0.77%, power 268.8 mW, DRC 0 on the sampled windows, LVS pass)
   * - d
     - c, with the repair's setup margin at 4 ps and a setup floor of 6 ps for its delay cells
       (``ECO_SETUP_MARGIN``, ``ECO_MEND_SETUP``)
     - per-corner trim: one endpoint under 3 ps (``eg_data[117]`` setup +2.5 ps, hold +16.3 ps); sign-off
       ``slack``: 30 of 33 items, the three failures being only that nothing fails under the pending rows
       for setup and hold
   * - e
     - d, with one more delay buffer ahead of the output registers' branch to reach 8 ps of setup
     - stopped: 382 delay cells, setup -8.1 ps at SS after the detailed route (``eg_bytes``)

Attempt d is the committed flow. The hold repair now reports, for example::

   [INFO FLW-0727] Hold endpoint eg_data[201]$_DFFE_PP_/D: delay cell in front of _25040_/A2, setup 16.5 ps, hold 7.6 ps

After the repair, ``flow/common/eco_trim.tcl`` judges the last endpoints one corner a session, as sign-off
does, and swaps threshold-voltage flavors of the cells that drive nothing but the path to one endpoint. In
attempts c and d every such cell was already of the fastest flavor the top uses, so it swapped nothing.

What was not run
----------------

Attempt d ran in a second working copy of this commit's flow files, whose top was built again from global
routing because ``make views`` found the lane's database newer after a scratch repair there. Its sign-off
run was killed after 21 minutes (make reports only ``Killed``, while attempt e ran beside it), with ``power`` and ``ir`` in error (that copy held no sign-off
report of the lane) and ``drc``, ``lvs`` and the rest of the checks not finished, so it gave no verdict and
no ``report.json``. Flat timing, the own checks and the hand-off views were not run on attempt d, so the
flat ``eg_ready`` figures in ``signoff/pending`` are still run 024's. The pending rows for the top's setup
and hold slack were taken out, because sign-off found nothing failing under them. The next run is one
``make signoff`` from a clean checkout of this commit.
