Outline at the final cell area
==============================

Release 1.1 ended at 54.9% of the free area on its final layout against 52% +- 1 (run record
"Release run of release 1.1")::

    check utilization: FAIL (54.9% of 1.748 mm2 free, 0.961 mm2 of cells, target 52.0 +- 1.0)

The outline had been derived from the placed cell area at RTL freeze, while the band is measured
on the final layout, which holds 10% more (0.873 mm2 placed, 0.961 mm2 final in release 1.1). The
outline goal was corrected to the final cell area, at most 8,000,000 um2.

Changes
-------

* The die is 2864 x 2780 um. 52% at 0.961 mm2 needs 0.100 mm2 more free area, about 52 um of width
  at 1.92 mm2 per mm, and the analog corner's west edge (0.75 W) must lie on the 0.48 um Metal2
  track grid, so the width steps by 16 um. 2864 um gives 1.840 mm2 of free area.
* The analog views were generated again to the corner, 355.68 x 565.865 um at
  (2148, 1853.335) um, and ``make analog-views`` passed (32 items).
* The floorplan check holds the placed design to the target at its cell area times 1.10, the
  growth from placement to the final layout. ``make signoff`` holds the final layout at 1.0. With
  a growth of 1.2 on the same placed database the check fails, as it must::

      check utilization: FAIL (56.9% of 1.840 mm2 free, 0.873 mm2 of cells x 1.200 growth, target 52.0 +- 3.0)

The macros keep their places at the core edges, so the added width falls between them. Cell area
in 100 um bins of the placed databases (release 1.1 at 2816 um, this trial at 2864 um) shows where
it went. The southwest region between the west core edge and the southeast block was the most
crowded (60 to 71% per bin). Its easternmost bin column beside the southeast block held 12 to 33%
before and holds 45 to 55% now, so the new width carries logic and is not an empty strip. The other
bins of the region and the middle band stay between 50 and 70%.

Trial
-----

The flow ran from synthesis on eight threads to global route at commit ``c2a0313``::

    check utilization: pass (52.2% of 1.840 mm2 free, 0.873 mm2 of cells x 1.100 growth, target 52.0 +- 3.0)
    stage 5_1_grt func slow: setup 0.304 ns (total 0.00), hold 0.251 ns (total 0.00), 54897 cells (9449 buffers and delay cells), 0.950 mm2 of cells
    stage 5_1_grt func fast: setup 2.394 ns (total 0.00), hold 0.056 ns (total 0.00), 54897 cells (9449 buffers and delay cells), 0.950 mm2 of cells

.. list-table::
   :header-rows: 1

   * - at global route
     - release 1.1, 2816 um
     - 2864 um
   * - placed cell area
     - 0.873 mm2
     - 0.873 mm2
   * - cells, area
     - 54,847, 0.950 mm2
     - 54,897, 0.950 mm2
   * - setup, func, slow
     - +0.099 ns
     - +0.304 ns
   * - hold, func, fast
     - +0.065 ns
     - +0.056 ns
   * - overflow
     - 0
     - 0

The wider die costs no cell area at global route and gives 0.2 ns more setup margin. The release
run of this outline is recorded in "Release run of release 1.2".
