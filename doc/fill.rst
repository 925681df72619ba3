Fill and the analog abstract
============================

The stream of ``nerine`` that is signed off carries the kit's seal ring and fill on every layer
that has a density rule. The flow's own metal fill (2 x 5 um shapes, 1 um from other metal) covers
only the core box, and leaves Metal1 and Metal2 under their global minimum and several 800 um
windows under 25% on Metal1 to Metal4. The flow adds no Activ or GatPoly fill. The kit's filler
script fills only inside a seal ring, and its Activ and GatPoly step does not finish in useful time
on a die of this size. The remaining fill is therefore added to the streamed GDS by
``flow/tile_fill.py``, after the seal ring has been merged. Its shapes go into one cell,
``nerine_tile_fill``, placed once in the top cell, so that the top cell has no wrapper and no
device layer lies over a cell.

Fill is drawn on the kit's filler datatype (22) of each layer. A piece never touches drawn metal,
so extraction sees it as floating and LVS ignores it.

Front-end fill
--------------

Activ and GatPoly fill lies only outside cell outlines. An outline is the box of any cell placed in
the top cell that holds a front-end layer, a pad opening or a placement boundary: standard cells,
filler cells, pads, I/O fillers, bond pads, memories and the analog block. The seal ring is not an
outline, and the fill stays inside it. The clearances are:

.. list-table::
   :header-rows: 1

   * - From
     - Clearance (um)
     - Rules covered
   * - cell outline
     - 1.5
     - AFil.c, c1, d, e, i and GFil.d, e, f, for any shape inside the cell
   * - bond pad outline
     - 11.2
     - Pad.d1R
   * - inner edge of the seal ring
     - 4.9
     - Seal.b

The free area is cut into 4.4 um squares on a 5.65 um pitch and opened by 0.5 um, so that every
piece is 1 to 4.4 um wide (AFil.a1, AFil.a). GatPoly covers each Activ piece by 0.2 um on every
side (GFil.j asks for 0.18), which leaves at least 0.8 um between GatPoly pieces (GFil.c) and
makes them at most 4.8 um wide (GFil.a). In open areas the pattern gives 61% Activ and 72% GatPoly.

Metal fill
----------

Metal1 to Metal5 fill keeps 0.42 um (MFil.c) from any drawn metal, pin shape, slit and existing
fill of its layer. A larger clearance, such as the flow's 1 um, leaves too little room between the
signal wires of the logic for the 800 um windows. Metal fill stays out of the memories and bond
pads, whose marker layers change the metal rules. It keeps 1 um from TRANS and stays out of the
analog block, whose abstract carries the kit's no-fill datatype. Unlike the front-end fill, metal
fill is placed over standard cells and I/O cells, as the kit's filler places it. The pad ring
covers most of each corner window and carries almost no Metal2 of its own.

The free area of each layer is cut into boxes of a grid and opened by 0.5 um. The boxes run along
the layer's routing direction to catch the channels between wires:

.. list-table::
   :header-rows: 1

   * - Layer
     - Box across x along (um)
     - Gap (um)
   * - Metal1
     - 3.0 x 5.0
     - 0.8
   * - Metal2
     - 3.5 x 4.56
     - 0.44
   * - Metal3
     - 2.5 x 4.56
     - 0.44
   * - Metal4, Metal5
     - 2.0 x 4.0
     - 2.0

A box is at most 5 um long because MFil.a2 bounds the box around each fill polygon. The opening
is clipped to the free area, since it would square off a 45 degree corner, and a piece that keeps
such a corner (beside the rails of the corner pads) is dropped. An opened piece can still bend
around a via and leave a diagonal neck under 1 um, so a bent piece is split across its box into
rectangles that keep 0.44 um apart. Two pieces of one box that come within the spacing of each
other are both dropped.

The work is done in tiles of about 200 um whose size is a whole multiple of the grid pitch, so no
box is cut by a tile edge. On the 2.78 mm die the script takes about one minute with four threads
and 0.8 GB.

Analog abstract
---------------

The analog corner's block is a black box to the flow. ``flow/analog_abstract.py`` writes its GDS
abstract from ``views/nerine_analog.lef``, with the layer numbers of the kit's stream map:

.. list-table::
   :header-rows: 1

   * - Shape
     - Layer/datatype
   * - outline, the LEF's size (343.68 x 565.865 um)
     - 189/4 (prBoundary.boundary, as in the kit's memories)
   * - signal pins, Metal2 on the south edge
     - 10/0 and 10/2, with the pin name as text on 10/25
   * - VDD and VSS bars, TopMetal1
     - 126/0 and 126/2, with the pin name as text on 126/25
   * - LEF obstructions, Metal1 to Metal5
     - 8/23, 10/23, 30/23, 50/23, 67/23 (no-fill)

The obstructions are drawn on the no-fill datatype, which Magic reads as an obstruction, rather
than as metal, which would short the pins. The outline is not drawn on 189/0 because the density
deck takes that datatype as the chip area. The abstract holds no device layer, so sign-off compares
it by its pins. Alone, it passes the kit's main and extra KLayout decks and Magic's full rules with
no marker, and Magic extracts its 15 pins as ports.

Results
-------

Densities from the kit's density deck on a routed trial layout of the die (2.78 x 2.78 mm, seal
ring and the flow's metal fill), before and after ``tile_fill.py``:

.. list-table::
   :header-rows: 1

   * - Layer
     - Rule (%)
     - Streamed (%)
     - With tile fill (%)
   * - Activ
     - 35 to 55
     - 33.10
     - 40.87
   * - GatPoly
     - 15 or more
     - 10.80
     - 20.11
   * - Metal1
     - 35 to 60
     - 30.70
     - 47.93
   * - Metal2
     - 35 to 60
     - 23.64
     - 52.92
   * - Metal3
     - 35 to 60
     - 40.35
     - 56.91
   * - Metal4
     - 35 to 60
     - 42.75
     - 50.12
   * - Metal5
     - 35 to 60
     - 44.10
     - 50.86
   * - TopMetal1
     - 25 to 70
     - 48.84
     - 49.08
   * - TopMetal2
     - 25 to 70
     - 40.98
     - 40.98

The streamed figures are from the layout before the analog abstract was merged into it, whose
TopMetal1 bars account for the rise on that layer. The streamed layout broke AFil.g, AFil.g2 (3
windows), GFil.g, M1.j, M2.j, M1Fil.h (5 windows), M2Fil.h (19), M3Fil.h (4) and M4Fil.h (1). With
the tile fill the density deck reports no marker. The filler rules of the main deck (activfiller,
gatpolyfiller and metalnfiller tables), its grid and angle checks, and the filler rules of the
extra deck (AFil, GFil and MFil) report no marker on the fill either. The full main deck was not
run on the filled layout.

The tightest windows are those that hold the analog block, which has no metal and no Activ in its
abstract: about 26% on Activ and Metal2 against the 25% minimum. The block's own layout is
expected to bring its fill. If it does not, those windows are the first to fail.

Running
-------

::

    $PYTHON_EXE flow/analog_abstract.py views/nerine_analog.lef build/nerine/views/nerine_analog.gds
    $PYTHON_EXE flow/tile_fill.py build/nerine/final/6_final.gds build/nerine/final/nerine.gds

``tile_fill.py`` refuses a layout without a seal ring, a layout that already holds Activ or GatPoly
fill, and a top cell that places a cell with no layout, whose outline it cannot keep clear.
