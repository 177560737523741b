003: legalizing the top past the packer
=======================================

Placement blockages over the four channels came first. They keep global placement from
spreading cells into the channels, but the rerun gave exactly the same result
(-136.0 ps, -1.93 ns), because the buffer in question is added late by timing-driven
placement. The blockages stay, since they cost nothing and keep the channels plain.

What mattered was the search window of detailed placement. With
``DETAIL_PLACEMENT_ARGS = -max_displacement {40 130}`` on the top, which reaches past the
121 um beside the packer, the same buffer lands at (202.5, 155.0) um, just below the packer
in the column. The flow's own legalization after setup repair uses the same window.

.. list-table::
   :header-rows: 1

   * - oxpecker_lfa
     - WNS (ps)
     - TNS (ns)
     - Hold at FF (ps)
     - Largest move (um)
   * - before
     - -136.0
     - -1.93
     - +0.2
     - 179
   * - after
     - +8.7
     - 0
     - +0.2
     - 73.3

The worst path after the change was ``scan_en`` to lane 0's pin (+8.7 ps), then
``scan_out`` and ``eg_ready`` to ``eg_last``. This run was a rebuild of the top only, on the
partitions of run 002, with the scan ports at 0 ps outside. Run 004 repeats it from a
clean build.
