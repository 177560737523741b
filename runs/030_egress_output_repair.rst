030: repairing the banks' output paths, and eight select copies
===============================================================

Run 029's output paths missed setup at the top's sign-off by 16.2 ps, and its post-route setup repair had
not worked on them. Two things were tried, both on run 027's partitions.

Repair with scan enable held
----------------------------

The flow leaves ``scan_en`` free in the functional mode, so that placement buffers it. In the post-route
repair its paths into the partitions (-27.9 ps) stayed the worst endpoint, which no resize mends. We held
``scan_en`` at 0 for the setup repair only, as sign-off's functional mode does, and raised the repair's
setup aim and the delay cells' setup floor from 4 and 6 ps to 12 ps, to cover the flat reference as well.
The repair ran again on run 029's detailed route (``make oxpecker_lfa-eco-again``). In its own timing it
then reached every output::

   [INFO RSZ-0094] Found 211 endpoints with setup violations.
   [INFO RSZ-0051] Resized 155 instances: 100 up, 0 up match, 0 down, 55 VT
       final |       0 |     155 |        0 |      0 |    12 |    +0.0% |   11.699 |     -534.9 |        0.0 |      4 | eg_data[173]

After all nets were routed again from their guides, sign-off found the outputs worse than before, and a
new miss inside the top::

   fail setup/func/SS: -0.009699 ns (at least 0), u_sequencer.desc_raw_size[1]$_DFF_P_/QN to u_sequencer.turn_bytes[6]$_SDFFE_PN0P_/D; 8 of 13363 endpoints miss
   fail output_setup/func/SS: -0.028965 ns (at least 0), u_egress.show_bank$_SDFF_PN0_/QN to eg_data[79]; 44 of 472 endpoints miss

The worst output path shows why no resize can mend it. The select register reaches its 256 loads through
two buffers, the second with 63 loads and 50.7 fF, and the AND gate behind that slew takes 111.8 ps::

   u_egress.show_bank$_SDFF_PN0_/QN   77.8   SDFHx2
   place3316/Y                         39.2   BUFx6f, 11 loads
   place3314/Y                         40.8   BUFx6f, 63 loads, slew 89.2
   _18885_/Y                          111.8   AND2x2
   _18886_/Y                           21.2   AOI21x1
   output1015/Y                        42.5   BUFx3

Flat timing of this top (``make flat-timing``) read setup -2.3 ps at SS from ``eg_ready``, -13.8 ps at the
outputs and hold -0.7 ps at FF::

   func   slow    -13.8      -209.1     32            +26.6     0.0       0
   func   fast    +91.5      0.0        0             -0.7      -1.8      3
   ports -> top       -2.3             +38.5           +149.0           +9.1
   top -> ports       -13.8            +88.9           +91.5            +43.8

This RTL carried the review's fixes E3 and E4 (commit 191e6d4), and the sign-off's ``equiv`` check proved
the netlist equal to it. The sign-off was stopped after its slack check, to free the machine.

Eight select copies
-------------------

In a second build the shown-bank flag was kept in eight copies, each steering 32 data bits, with the
equivalence proof extended by the copies' invariant (it passed). It was taken to global route only, where
``make egress-window`` gave:

.. list-table::
   :header-rows: 1

   * - Structure at global route
     - Endpoints of ``eg_ready``
     - Delay at SS, max (ps)
     - Delay at FF, min (ps)
     - Outputs, setup at SS (ps)
   * - run 027
     - 266
     - 166.3 to 201.3
     - 50.0 to 91.1
     - +99.5
   * - banks, one select register (run 029)
     - 12
     - 130.4 to 195.0
     - 49.1 to 79.8
     - +7.1
   * - banks, eight select copies
     - 20
     - 111.4 to 202.6
     - 48.7 to 80.7
     - +10.9

The copies gained 3.8 ps. Placement buffered each copy's 32 loads with one BUFx2 of the slower threshold
voltage (72.9 ps), and the output buffer was a BUFx2 as well (74.2 ps).

Outcome
-------

The banks take ``eg_ready`` off the 256 data registers as intended, but the select that replaces it costs
more on the output side than placement's buffering leaves room for, and the new top's clock placement
moved flat timing's reference 35 ps later at SS, which the egress registers did not follow. Neither
run 029 nor run 030 is better than release 1.0's top, whose own sign-off passes and whose flat timing
misses by 5.7 ps. The egress of release 1.0 is therefore back in the design (with the repair settings of
run 027), and the flat miss stays in ``signoff/pending`` with run 027's figure.

For the next attempt the figures point at two things. The select tree of the banks needs a planned
buffer tree (for example a fan-out limit at placement, or the copies placed by their loads with strong
buffers), since both runs left it to placement. And the egress registers' clock must follow the
reference that flat timing uses: the balance of the top's tree aims every group at the slowest group's
latency, while flat timing counts from the mean of all levels, so a change that moves the top's own
clocks moves the window too.
