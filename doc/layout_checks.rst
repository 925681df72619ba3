Layout checks
=============

Two targets of the specification are measured on the final layout by the project's own scripts,
because the sign-off command does not cover them: the width and spacing of the core clock trunk,
and the spacing beside wide TopMetal2 lines. Each script prints its figures and the worst case
found, and exits non-zero on a breach or when it cannot take the measurement.

Core clock trunk
----------------

The trunk is every net from the ``p2c`` pin of the ``core_clk`` pad to the input of the first
clock buffer (``core_clk_trunk``, ``sg13g2_buf_16``), including any net behind a repair buffer
(``wire``) that timing repair has put in ahead of it. The pad is found from the ``core_clk`` port.
Each trunk net must have exactly one load, and the walk stops at the ``core_clk_trunk`` buffer.
Buffers after it, such as a repair buffer on its output, belong to the clock tree and are not
measured.

The trunk must run at twice the minimum width and spacing of the technology LEF, on Metal5 or
TopMetal1. The flow's non-default rule gives it twice the width and spacing on Metal2 to
TopMetal1.

.. list-table::
   :header-rows: 1

   * - layer
     - LEF width (um)
     - LEF spacing (um)
     - trunk width (um)
     - trunk spacing (um)
   * - Metal2 to Metal5
     - 0.20
     - 0.21
     - 0.40
     - 0.42
   * - TopMetal1
     - 1.64
     - 1.64
     - 3.28
     - 3.28

The spacing is the smallest entry of each layer's spacing table. The script reads both minima from
the database, so the table only restates them.

The pad pin lies on Metal2 and Metal3 at the inner edge of the pad, and the buffer pin on Metal1
in the first row, about 49 um further north. The flow draws the trunk with a via stack at each
pin, Metal5 for the short steps and the run, and TopMetal1 for the climb from the pad (plan, Clock
tree). The via landings at the two pins are excepted from the width and spacing measurement: every
via, patch and wire that lies within 1 um of a pin shape. Everything else is measured on the layer
it is on.

The checks are:

- the trunk can be traced from the pad to the buffer, every trunk net is routed, and a trunk
  shape overlaps every trunk pin on one of the pin's layers,
- the layer of every wire outside the pin landings, which must be Metal5 or TopMetal1 (the share on
  those layers and each other wire's reach from its nearest pin are printed as well),
- the width of every wire and patch outside the pin landings, on every routing layer,
- the distance from every trunk shape outside the pin landings, via pads included, to every other
  shape on the same layer within 5 um: wires, vias and patches of other nets, supply wires and
  vias, pins and obstructions of instances, block obstructions, ports and metal fill.

The script prints the measured length on each layer, the narrowest segment and the closest shape.
Distances are Euclidean between rectangles, so a corner counts as well as a side. Patches (``RECT``
in DEF) are read from the wire's own operand list, because the database's path iterator skips
them. The script reads an OpenDB database, or a DEF when the flow's ``TECH_LEF``, ``SC_LEF`` and
``ADDITIONAL_LEFS`` are set in the environment::

   CHECK_DB=build/nerine/results/ihp-sg13g2/nerine/base/6_final.odb \
     openroad -no_init -no_splash -exit scripts/check_clock_trunk.tcl

It takes about 45 s on the full die. The last line is ``clock trunk check: PASS`` or
``clock trunk check: FAIL``.

TopMetal2 spacing
-----------------

A TopMetal2 line wider than 5 um must keep 5 um from any TopMetal2 shape that runs beside it over
a parallel length of more than 50 um (the kit's recommended rule TM2.bR). Power straps, rings and
pad connections are included. The rule applies whether or not the neighbour is wide itself.

The script flattens layer 134 of the final stream and merges the drawing (134/0), pin (134/2) and
filler (134/22) datatypes, since all three are metal on the mask. The die has no inductor, so no
region is excluded. The wide parts are found by an opening of 2.5 um (shrink, then grow), which
keeps exactly the parts wider than 5 um. The gaps under 5 um between any metal and a wide part are
then found edge to edge, measured square to the edges. The pieces of one gap are merged before its
length is taken, so that a neighbour whose edge is broken by a joining shape still counts as one
run. Gap area covered by metal is removed, and a piece that does not touch a wide part lies behind
a nearer shape and is dropped. A gap whose merged length exceeds 50 um is a breach.

Shielding is off in the edge search. With shielding on, the coincident edges of a wide part and
its own metal hide the gap between two wide lines. The kit's own rule deck, run with the rule
enabled, passes two 10 um lines 3 um apart over 100 um for this reason.

The script runs with the KLayout Python module::

   $PYTHON_EXE scripts/check_tm2_spacing.py build/nerine/results/ihp-sg13g2/nerine/base/6_final.gds

It reads the 2.8 mm die in about 4 s. The stream must have a single top cell, or the cell is named
with ``--cell``. The last line is ``TopMetal2 spacing check: PASS`` or
``TopMetal2 spacing check: FAIL``.

Exit status
-----------

.. list-table::
   :header-rows: 1

   * - status
     - clock trunk check
     - TopMetal2 spacing check
   * - 0
     - trunk within the rule
     - no breach
   * - 1
     - breach, or the trunk cannot be found or measured
     - breach
   * - 2
     -
     - stream unreadable, TopMetal2 drawing layer missing or empty, or no single top cell

Clock slew
----------

The constraints set no slew limit on clock paths (no ``set_max_transition -clock_path``), so the
project has no clock-slew script of its own. Clock slew is judged by the sign-off command's clock
check at the typical corner (150 ps), which the first full pass missed at five port-B read
registers (437 ps).

Results on the release run
--------------------------

Both scripts passed on the routed and filled layout of release 1.6 (run record "Release run of
release 1.6"). The trunk runs 279.2 um, 242.7 um on Metal5 at 0.400 um and 36.5 um on TopMetal1 at
3.280 um, with no wire off those layers outside the pin landings, and its nearest other shape is the
pad's own obstruction, 1.5 um from the Metal5 rise. Of the 106 gaps under 5 um beside wide
TopMetal2 lines none runs over 50 um. The sign-off command's clock check found 93.8 ps of clock slew
at typical.

Signal layers
-------------

Signals and clocks route on Metal1 to Metal5, and Metal5, TopMetal1 and TopMetal2 carry the grid
and its pad connections. The sign-off command's top-layer check counts the die's ports, and every
port's pin on this die is a bond pad on TopMetal2, so it cannot judge the signal layers here.
``scripts/check_signal_layers.tcl`` reads the routed database and walks the wires and vias of
every signal and clock net, routed wiring and special wiring alike, and fails on any shape on
TopVia1, TopMetal1, TopVia2 or TopMetal2. The one exception is the core clock trunk, whose nets carry
the ``clock_trunk`` rule and may use TopVia1 and TopMetal1 as the trunk target allows. The script
lists them with their shape counts, and it was seen to fail on the trunk's TopMetal1 segment once
the rule was taken off the net. The pad cells' own pins and obstructions belong to their
masters and are not wiring, so they are not read. It prints the shape count per layer and the
first offending nets, and exits non-zero on a breach or a database that cannot be read. It was
seen to fail on copies of the release database with a TopMetal1 segment, a TopVia1 via and a
TopMetal2 special wire added to signal and clock nets, and it takes about 20 s.

Utilization
-----------

The floorplan check of CI measures utilization on the placed design and accepts 52% +- 3, because
the clock trees, hold buffers and repairs that follow add about 7% to the cell area. ``make
signoff`` runs the same check on the final layout, after the post-route ECO, with the band of
52% +- 1 that the specification sets. Cell area counts every standard cell but fill cells, and the
free area is the core box less the macros, their halos and the analog corner.
