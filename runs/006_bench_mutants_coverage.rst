006: bench speed, mutants and coverage
======================================

The twelve bench runs first took 51 s and then 40.2 s of simulation against the 40 s that sign-off allows for
all of them together. Smaller cases (the workload at 10 frames and 30 blocks, incompressible at 16 blocks,
violations at 21 KB with the bad blocks sharing turns) and shorter idle waits brought that to 27.7 s. A profile
then put 85% of the time in Verilator re-evaluating the carry-save bit array of ``lfa_xxhash``, which it saw as
one signal looping through every adder level. A ``split_var`` metacomment on that array (commit 011c73f, no
logic change) took the runs to 2.2 s::

   PASS  bench        16 of 16 items passed, 85 s
   figures: bench_raw_bytes_per_cycle=26.97 ... rtl_simulation_s=2.208

Mutants are drawn per instance, and the lane level draws only from ``u_lane0``, so the cases now give lane 0,
and across runs every lane, every kind of block and every rule violation. Survivors that were caught by new
tests: the egress reset (a core reset now falls while a frame's last word waits), the encoder and the
four-descriptor limit (match lengths of 300 and 600 on lane 0, eleven blocks in one turn on lane 3), the bank's
empty flag (bad blocks with twice as many sequences as raw beats), the end-mark credit (frames ending 29 bytes
before the end mark under a stalled egress) and the credit register's reset value (the bench now fails below
24.0 bytes a cycle for the workload's raw rate and the incompressible egress rate).

.. list-table::
   :header-rows: 1

   * - Level
     - All mutants (bar 26 of 30)
     - Control mutants (bar 14 of 20)
   * - ``oxpecker_lfa``
     - 26 before, 28 after
     - 16 before, 19 after
   * - ``lfa_lane``
     - 26 before, 27 after
     - 18 before, 18 after
   * - ``lfa_packer``
     - 26 before, 28 after
     - 20 before, 20 after

The figures after are those of ``make ci`` at commit dbc3ce3. Ten survivors remain that no run of the top-level
bench can reach. They are listed here as weaknesses of the bench, not of the design:

* masks on the bytes above a row's size (top 4, lane 12, 16 and 109): the funnel always overwrites those bytes,
  so they never reach an output;
* the packer's wait for a new tag (top 11, packer 18): the sequencer sends BLOCK only after it has seen that
  tag, so the packer's own check never decides anything in a run;
* the sequencer's ``cmd_kind`` register changing while no command issues (top 91): the packer ignores it then;
* the reset of ``release_first`` in the packer (packer 21): the register clears itself in the first reset cycle;
* two encoder timing mutants (lane 14 and 98): they need a pipeline stall in one exact cycle, and no block that
  we could build changes its outcome.

Coverage (``signoff run signoff/NAME.toml --only coverage``, commit 9cb881e) is 100% of lines and of branches
at every level: top 1,469 lines and 673 branches, lane 816 and 420, packer 294 and 120. The incompressible case
ends with a 4095-literal block, the only length up to 4096 that reaches the ``literal_excess >= 255`` branch,
and the stalls case has a 4000-byte match after a single literal. One line is excluded with its reason in
``signoff/lfa_lane.toml`` and ``signoff/oxpecker_lfa.toml``: a head chunk is sent only for 3840 literals or more,
so the main chunk after it can never finish the sequence. Coverage is not yet part of ``make ci``. Gate-level
simulation of the synthesized and placed netlists passed with this bench afterwards (``runs/logic_preview.rst``).
