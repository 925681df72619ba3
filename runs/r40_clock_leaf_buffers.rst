Clock tree leaf buffers
=======================

The floorplan check fails on utilization, 54.9% of the free area against 52% +- 1 (run record
"Release run of closure round eight"). The clock trees are one of the few items that the flow
sizes itself, and the tree builder chose its largest buffer for every level::

    [INFO CTS-0050] Root buffer is sg13g2_buf_8.
    [INFO CTS-0051] Sink buffer is sg13g2_buf_8.

A leaf drives at most eight register clock pins within a 60 um cluster, which a smaller buffer can
drive within the clock slew limit. The trial ran the tree stage again on the placed database of
round eight (commit ``2fe6397``, four threads) with ``-sink_clustering_buffer sg13g2_buf_4`` and
the root kept at ``sg13g2_buf_8``, then the shift-mode hold pass and global route with its repair,
and judged the result at global route::

    [INFO CTS-0051] Sink buffer is sg13g2_buf_4.
    stage 5_1_grt func slow: setup 0.048 ns (total 0.00), hold 0.095 ns (total 0.00), 54980 cells (9508 buffers and delay cells), 0.943 mm2 of cells
    stage 5_1_grt func fast: setup 2.196 ns (total 0.00), hold 0.029 ns (total 0.00), 54980 cells (9508 buffers and delay cells), 0.943 mm2 of cells

.. list-table::
   :header-rows: 1

   * - at global route
     - round eight
     - leaf buffers sg13g2_buf_4
   * - cells, area
     - 54,847, 0.950 mm2
     - 54,980, 0.943 mm2
   * - sg13g2_buf_8 / sg13g2_buf_4
     - 2,194 / 149
     - 1,185 / 1,177
   * - hold delay cells
     - 1,277
     - 1,351
   * - setup, func, slow
     - +0.099 ns
     - +0.048 ns
   * - hold, func, fast
     - +0.065 ns
     - +0.029 ns

The smaller leaves save 0.007 mm2, about 0.4 points of utilization, of the 0.024 mm2 at global
route and 0.035 mm2 on the final layout that the band needs. The slower leaves spread the
registers' clock arrivals, so hold repair added 74 delay cells and both setup and hold margins at
global route fell by about half. The change was not taken into the flow: alone it cannot close the
band, and it costs margin that the post-route ECO needs. It stands in the floorplan check's
pending row as one more attempt.

Not checked: the clock slew at the register pins with extracted wires, and the trial went no
further than global route.
