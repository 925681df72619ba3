Seal ring at the die's outline
==============================

The release run of the closure failed DRC at all 24 east-edge pads and LVS with a short of VDD,
VSS and IOVDD at a filler of the top core row, and the read-back of its hand-off stream found a
bounding box of 2816 x 2816 um on a 2816 x 2780 um die.

Cause
-----

The kit's seal-ring script hands its ``width`` argument to the cell's ``w`` parameter, which the
cell draws along the Y axis (``l`` is its X axis). The ring was therefore 2780 um wide and 2816 um
tall. Its east side crossed the east pads at x = 2745 um, where the pads' own exit and enclosure
rules then failed, and the tile fill, which fills inside the ring, put front-end fill over the
east pads and metal fill beyond the top of the core. The earlier dies were square, so the swap
did not show.

::

    sealring_top box 0.000 0.000 2780.000 2816.000    (before)
    sealring_top box 0.000 0.000 2816.000 2780.000    (after)

Fix
---

The Makefile passes the die's height as ``width`` and its width as ``height``, and
``scripts/check_gds_box.py`` stops the build when the ring's box differs from the die (seen
failing on the swapped ring). The release layout (commit ``6979f2f``) was streamed again with the
new ring and filled, and the sign-off command's DRC and LVS were run on it alone
(``signoff run --only drc,lvs``).

.. list-table::
   :header-rows: 1

   * - check
     - release run
     - restreamed
   * - DRC (main, extra and density rules)
     - 3 of 11 items: Pad.fR_M1 to Pad.fR_TM2 and Pad.gR at the 24 east pads
     - pass (940 markers where a bond pad meets its own I/O cell are inside the kit's cells and
       not counted, as before)
   * - LVS
     - 24 of 26 items: supply short at ``FILLER_543_3089``, 24 fill shapes as devices at
       x = 2744.8 um
     - pass, 26 of 27 items; the last item failed only because the pending row was still listed

DRC took 54 minutes and LVS 30 on four threads beside other runs.
