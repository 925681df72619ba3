Signal layers
=============

The sign-off command's top-layer check fails on every port of the die::

    routing top_layer fail 42 nets above Metal5: adc_clk on TopMetal2 at 105.000 1349.000 um,
      adc_data[0] on TopMetal2 at 105.000 690.000 um, ... and 37 more

Each of the 42 nets named is a port, and on this die every port's pin is the bond pad of its pad
cell, on TopMetal2. The requirements put signal routing on Metal1 to Metal5 and the grid and its
pad connections on Metal5 to TopMetal2, so the command cannot judge the signal layers of a die
with its own pads. The pending row for it now starts with ``tool:``.

``scripts/check_signal_layers.tcl`` stands in: on the routed database it walks the wires and vias
of every signal and clock net, routed and special wiring alike, and fails on any shape above
Metal5; the pad cells' own pins and obstructions are not wiring and are not read. ``make signoff``
runs it.

On the earlier release layout (commit ``1078d9c``) it passed in 17 s: 56,190 signal and clock
nets, 56,148 of them with wires, none on TopVia1, TopMetal1, TopVia2 or TopMetal2, and Metal5 the
top layer used (12,175 segments). It failed, as it must, on three copies of that database made in
a scratch session: one with a 20 um TopMetal1 segment added to signal net ``_000071_``, one with a
TopVia1 via on the same net, and one with a TopMetal2 special wire on clock net ``net7726``.
