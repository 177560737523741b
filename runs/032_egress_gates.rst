032: eg_ready into clock gates, estimated to global route
========================================================

Flat timing of runs 027 and 031 misses setup by 5.7 ps at SS on ``eg_ready`` into the egress output
registers. Each of the 256 data registers loaded through an enable multiplexer, so it saw ``eg_ready`` twice,
by a fast inverter leg into the multiplexer's hold input and by a buffered leg of 256 loads into its load
input. Hold at FF binds the first and setup at SS the second, and across 256 registers spread over the
egress area the worst of each did not fit (run 029). The two output banks of runs 029 and 030 moved the
fan-out to the output side and missed there. This run is the second structure: the data registers move
behind 16 clock gates of 16 registers each, whose enable is the free condition (commit 240a178 on the
branch, merged with this record). ``eg_ready`` then reaches each data register by one path, into a gate.

Window of a gate
----------------

A scratch session on run 027's flat netlists and parasitics gave the figures that decide whether a gate
can take ``eg_ready``. The FIFO's entry gates, each driving a tree of 263 registers, lead their registers by
117 to 127 ps at SS and 66 to 72 ps at FF. The gate (ICGx4) needs 60.0 ps of setup at SS with a 183 ps
edge on its enable, and has a hold time of -11.7 ps at FF. Against the reference register of flat timing
(516.9 ps late at SS, 276.3 ps early at FF) and the output registers' clock (435.3 ps early at SS, 322.0 ps
late at FF), the delay ``d`` from ``eg_ready`` to a gate's enable must meet::

   d(SS) <= 225.0 - lead(SS) - setup(SS)        d(FF) >= 42.0 - lead(FF)

With a tree below the gate that leaves about 40 ps at SS, which is why run 021 kept gates off the output
register. A gate that drives its 16 registers directly leads them only by its own delay, and the window
opens to about 130 ps at SS against about 20 ps at FF, where a register has 200 and 59. So the output gates
drive their registers with no buffer (``flow/oxpecker_lfa/cts_prepare.tcl`` leaves gated nets of 16
registers or fewer to the gate), and the top's balance step aims the registers behind each gate at the
common latency, as it does for the FIFO's gates.

Function
--------

The registers load in exactly the cycles they loaded before. ``make egress-equivalence`` proves ``eg_valid``,
``eg_bytes``, ``eg_last``, ``out_credit`` and ``frame_done`` equal to release 1.0's egress in every cycle and
``eg_data`` in every cycle where ``eg_valid`` is high (k-induction at depth 6, 2 minutes 10 seconds), and
fails on its bad input, gates enabled by ``eg_ready`` alone, with a counterexample in 12 seconds::

   EGRESS EQUIVALENCE PASS: eg_valid, eg_bytes, eg_last, out_credit and frame_done equal in every cycle, eg_data while eg_valid is high (k-induction, depth 6)
   EGRESS EQUIVALENCE FAIL: sby gave FAIL 2 11, exit code 2

At depth 4 the bad input only left the induction undecided, so the depth was raised to 6. The top's
``design``, ``bench`` (16 of 16), ``coverage`` and ``mutants`` checks passed on the change, with the same
four survivors as before (4, 11, 91 and 96), and so did the four-state check, whose bad input still fails
(6,918 unknown samples). The change was reviewed as E5 to E7 in ``doc/design_review.rst``.

Estimate
--------

The top was synthesized, placed, clocked and globally routed with the change, on the partitions of
release 1.1, beside the release runs of run 031. Synthesis gave 15,178 cells for the top's own logic
against 16,384, since the 256 enable multiplexers went. ``make egress-window`` then read the top's own
timing at each stage, and the same script read run 027's top (the release egress) at the same stages.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release egress (run 027 top)
     - Output gates
   * - endpoints reached by ``eg_ready``
     - 266
     - 26 (16 gates, 10 registers)
   * - delay at SS, global route, max
     - 166.3 to 201.3 ps
     - 117.8 to 188.6 ps
   * - delay at FF, global route, min
     - 50.0 to 91.1 ps
     - 47.9 to 73.5 ps
   * - ``eg_ready`` setup at SS, tree / global route
     - -5.0 / -5.6 ps (``eg_data[18]``)
     - -4.8 / +16.1 ps (a gate's enable)
   * - ``eg_ready`` hold at FF, tree / global route
     - -27.7 / -13.6 ps (``eg_data[201]``)
     - -18.8 / -9.0 ps (``output_taken``)
   * - gate lead over its registers, SS / FF, global route
     - none
     - 38.8 to 45.1 / 21.3 to 24.7 ps
   * - outputs, setup at SS, global route
     - +99.5 ps (``eg_data[31]``)
     - +101.8 ps (``eg_valid``)

The hold misses at global route are on registers (``output_taken`` here, ``eg_data[201]`` before) and are
what the post-route repair mends with delay cells. Hold into the gates' enables is +29.1 ps at FF at the
tree. The worst path into a gate at global route still carries a placement buffer of 36.5 ps between the
free condition's NOR2 and its inverter, and an RVT input buffer of 30.6 ps::

   eg_ready (in)                         1.6
   input113/Y (BUFx2_ASAP7_75t_R)       30.6
   _19268_/Y (NOR2x1_ASAP7_75t_L)       21.9
   place2958/Y (BUFx2_ASAP7_75t_L)      36.5
   _19269_/Y (INVx4_ASAP7_75t_L)        25.2
   u_output_gate.u_icg/ENA               4.7
   library setup time                  -53.5
   slack                               +16.1

Flat timing on the placed top is not yet meaningful at this stage, because the partitions' clock offsets
are set by the post-route repair: on both tops at the tree (the top without parasitics, every edge 32 to
112 ps apart) ``eg_ready`` read +11.0 ps into the old registers and +20.1 ps into the gates. Flat timing
counts from a reference about 8 ps later at SS than the top's own, so the estimate for flat timing after
routing is a few picoseconds of margin, not more. In run 029 the new top's clocks moved that reference
35 ps, which only a routed run can show.

Outcome
-------

The gates gain about 21 ps at global route in the top's own setup from ``eg_ready``, keep hold and the
outputs where they were, and take 1,206 cells out. The change is merged. It has not been routed, repaired
or signed off, and flat timing has not run on it, so ``flat_timing`` stays in ``signoff/pending`` with
release 1.1's figure. The repair's own worst path at global route is ``scan_en`` into ``u_lane2``
(-64.7 ps against -21.6 ps on run 027's top), which sign-off holds by case analysis in func and times at
10 ns in shift.
