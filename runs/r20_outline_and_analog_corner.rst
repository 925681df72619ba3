Die outline and the analog corner
=================================

The outline goal of the sign-off limits allows a die of at most 7,830,000 um2, derived from the
placed cell area at RTL freeze (0.882 mm2) at 52% of the free area. The analog block's view
(360 x 620 um) was larger than its corner (335 x 567 um inside the core box at 2780 um), and its
keep-out (380 x 644 um with the halo) took the difference from the core.

Changes
-------

* The analog view is generated to the corner (``scripts/analog_views.py``): a quarter of the die's
  width and a third of its height, ending at the core box that the flow fills with whole sites and
  rows. At W = 2816 um that is 343.68 x 565.865 um at (2112, 1853.335) um. The block is placed
  there and the keep-out is the corner, with no halo. ``make analog-views`` checks the LEF, the
  three Liberty files, the model and the RTL instance against each other and the corner (32
  items), and the floorplan check holds the block to the corner.
* The die is 2816 x 2780 um (7,828,480 um2), the widest that the goal allows.
* Constant macro pins share tie cells up to the fanout limit of 8 (1,368 tie cells fewer, about
  0.010 mm2). The floorplan's tie repair gave each constant pin its own tie cell, and the macros'
  bit masks and delay selects took 1,312 of them (0.012 mm2).
* Rows that keep-outs cover wholly are removed before the grid is built. At the new width the
  rail pieces in the gap between the comb memories got no via and floated (CI's floorplan check
  failed on it)::

      [WARNING PSM-0038] Unconnected shape on net VDD at (1653.120um, 1258.520um) - (1668.480um, 1258.960um), layer: Metal1.
      [ERROR PSM-0069] Check connectivity failed on VDD.

  The closure trial's final report stopped on the same error; 426 rows are removed now, and both
  supply nets pass ``check_power_grid``.

Utilization
-----------

.. list-table::
   :header-rows: 1

   * - layout
     - cells (mm2)
     - free area (mm2)
     - utilization
   * - release run of the earlier pass, placed, 2780 um
     - 0.882
     - 1.625
     - 54.3%
   * - release run of the earlier pass, final, 2780 um
     - 0.946
     - 1.625
     - 58.2%
   * - closure trial, placed, 2816 um
     - 0.875
     - 1.749
     - 50.0%
   * - closure trial, final, 2816 um
     - 0.958
     - 1.749
     - 54.8%

The final layout holds 8 to 9% more cell area than the placement (clock trees, the hold buffers
of both modes, repair and ECO buffers). 52% of the free area at the trial's final cell area needs
1.84 mm2 of free area, a die about 2,865 um wide (7.96 mm2), which the goal does not allow, so the
floorplan check's 52% +- 1 band on the final layout is missed by about 2 points. The goal was
derived from a placed area, and the band is measured on the final one. Closing the gap needs less
cell area after placement: the largest additions are the clock tree buffers (about 0.045 mm2 of
``sg13g2_buf_8``), the hold buffers of the shift mode (750 at the tree stage in the trial) and the
tie cells. This is listed in ``signoff/pending`` under ``floorplan``.
