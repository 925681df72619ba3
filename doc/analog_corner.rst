Analog corner
=============

The northeast corner of the die holds ``nerine_analog``, the bias and temperature-sense block of the
analog team. The digital flow treats it as a black box. Its LEF abstract and Liberty views are in
``views/``, its behavioural model is ``tb/nerine_analog_model.v``, and ``rtl/nerine_analog.v`` is
the port-only module that the RTL instantiates as ``u_core.u_analog``. Until the analog team
delivers its own views, ``scripts/analog_views.py`` writes the LEF and the three Liberty files for
the corner's outline. The figures below are those of release 1.3. Its die of 2864 x 2780 um, its
pads and its corner are those of release 1.2.

Outline and keep-out
--------------------

The corner is a quarter of the die's width and a third of its height, counted from the die's
northeast corner, and it ends at the core box. Its west edge is at 0.75 W = 2148 um, which lies on
the 0.48 um site and Metal2 track grid. Its south edge is at 2H/3 = 1853.333 um, rounded up to the
0.005 um manufacturing grid, 1853.335 um. The core box is inset 360 um from the die edge, and the
floorplan fills it with whole sites of 0.48 um and rows of 3.78 um counted from the die's origin,
so its northeast corner lies at (2503.68, 2419.20) and not at (2504, 2420).

.. list-table::
   :header-rows: 1

   * - item
     - lower left (um)
     - upper right (um)
     - size (um)
   * - die
     - (0, 0)
     - (2864, 2780)
     - 2864 x 2780
   * - core box
     - (360, 362.88)
     - (2503.68, 2419.20)
     - 2143.68 x 2056.32
   * - analog corner, block outline and keep-out
     - (2148, 1853.335)
     - (2503.68, 2419.20)
     - 355.680 x 565.865
   * - core ring, east lines on TopMetal1
     - VSS x 2509.68 to 2519.68
     - VDD x 2525.68 to 2535.68
     - 10 wide
   * - core ring, north lines on TopMetal2
     - VSS y 2425.20 to 2435.20
     - VDD y 2441.20 to 2451.20
     - 10 wide

The block is placed in orientation R0 (N) with its lower left corner on the corner's lower left
corner, and it fills the corner. Its area is 201,266.86 um2. The keep-out is the corner itself, so
no standard cell is placed over the block, and the rows of logic end at its west and south edges.
East of the block the core ring runs between the block and the pad cells, whose inner edge is at
x = 2544 um. The downlink pads face the block there, and their nets reach the core along the ring.

Pins
----

The signal pins are on Metal2 at the south edge, facing the logic. Each is 0.26 um wide and
reaches 0.6 um into the block from the south edge (die y 1853.335 to 1853.935 um). The centres lie
on the Metal2 tracks, which run at 0.48 um from the die's origin, so the block's origin is track
4475. The order is fixed.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - use
     - centre x in the block (um)
     - centre x on the die (um)
   * - ``clk``
     - input
     - clock
     - 19.20
     - 2167.20
   * - ``bias_en``
     - input
     - signal
     - 28.80
     - 2176.80
   * - ``temp_valid``
     - output
     - signal
     - 33.60
     - 2181.60
   * - ``temp_code[0]``
     - output
     - signal
     - 38.40
     - 2186.40
   * - ``temp_code[1]``
     - output
     - signal
     - 43.20
     - 2191.20
   * - ``temp_code[2]``
     - output
     - signal
     - 48.00
     - 2196.00
   * - ``temp_code[3]``
     - output
     - signal
     - 52.80
     - 2200.80
   * - ``temp_code[4]``
     - output
     - signal
     - 57.60
     - 2205.60
   * - ``temp_code[5]``
     - output
     - signal
     - 62.40
     - 2210.40
   * - ``temp_code[6]``
     - output
     - signal
     - 67.20
     - 2215.20
   * - ``temp_code[7]``
     - output
     - signal
     - 72.00
     - 2220.00
   * - ``temp_code[8]``
     - output
     - signal
     - 76.80
     - 2224.80
   * - ``temp_code[9]``
     - output
     - signal
     - 81.60
     - 2229.60

The supply pins are four bars on TopMetal1, 8 um wide, from y = 5 to 560.865 um in the block (die
y 1858.335 to 2414.20 um).

.. list-table::
   :header-rows: 1

   * - pin
     - use
     - x in the block (um)
     - x on the die (um)
   * - VDD
     - power
     - 30 to 38 and 190 to 198
     - 2178 to 2186 and 2338 to 2346
   * - VSS
     - ground
     - 110 to 118 and 270 to 278
     - 2258 to 2266 and 2418 to 2426

The LEF obstructs Metal1 to Metal5 over the whole outline, except that Metal2 is left open within
0.5 um on either side of each signal pin for the lowest 1.1 um, so that the router reaches every
pin from the south. The block's layout may use Metal1 to Metal5 and TopMetal1 anywhere inside its
outline. The floorplan puts a TopMetal1 obstruction of its own over the block, so the die's
TopMetal1 straps stop at its edges. The die's TopMetal2 straps cross the block, so the block must
draw no TopMetal2 and no TopVia2. The LEF states an antenna gate area of 0.2 um2 on each input and a
diffusion area of 0.4 um2 on each output. The die's antenna check sees only what the LEF states,
so the delivered LEF must give the block's real figures.

``bias_en`` high enables the block. ``temp_valid`` is high for one ``clk`` cycle with a new code on
``temp_code``, and both change on the rising edge of ``clk``. The die takes the code in any cycle in
which ``temp_valid`` is high. While ``bias_en`` is low both outputs are low. The model gives its
first code 1,000 cycles after ``bias_en`` rises and one every 64 cycles after that, always 0x2C3,
and the testbench expects that code 1,200 cycles after the bias is set.

Supply
------

The core grid of ``flow/pdn.tcl`` reaches the block on TopMetal2. Straps 5 um wide at a pitch of
75.6 um run east to west over the whole core, and seven straps of each net cross both bars of that
net. Each crossing holds an array of 2 x 4 TopVia2 cuts, 14 arrays and 112 cuts for each net. The
bars must run unbroken under every strap of their net. An eighth VSS strap, centred at y = 2417.68
um, covers the block's northernmost 4 um, passes above the ends of the bars and joins neither.

.. list-table::
   :header-rows: 1

   * - net
     - strap centres over the block, die y (um)
     - east end of the strap
   * - VDD
     - 1899.48, 1975.08, 2050.68, 2126.28
     - the east VDD bar (x 2346)
   * - VDD
     - 2201.88, 2277.48, 2353.08
     - the core ring (x 2535.68)
   * - VSS
     - 1888.48, 1964.08, 2342.08
     - the east VSS bar (x 2426)
   * - VSS
     - 2039.68, 2115.28, 2190.88, 2266.48
     - the core ring (x 2519.68)

The specification sets the limits at 1.25 times the die's peak workload power: a static drop of at
most 2% per rail, and at most 50% of the technology LEF's DC current limit in every core grid wire
and via. Drop and current scale linearly with power, so at the peak workload itself the limits are
1.6% of 1.2 V (19.2 mV) and 40%. The technology LEF gives 16 mA/um on TopMetal2 (80 mA for a 5 um
strap), 15 mA/um on TopMetal1 (90 mA for a 6 um strap) and 10 mA for each TopVia2 cut (80 mA for an
array at a bar).

The current that the grid can deliver to the bars was worked out as follows.

1. The flow built the floorplan of the 2864 x 2780 um die with the block in its corner and the
   grid of ``flow/pdn.tcl`` (``scripts/analog_supply.py`` on the floorplan of the release run of
   release 1.3).
2. OpenROAD's IR solver ran on that grid with each net fed at the bond pads of its six pads, the
   layer resistances of the technology LEF, and a probe current of 100 mA drawn by the block alone.
   The block's current enters through the TopVia2 arrays on its bars.
3. The block's drop and the current in every grid wire and via scale with the block's current, and
   they add to the core's own. The core's figures come from the sign-off run of release 1.3, on
   the layout of commit ``70e4bf3`` (run record "Release run of release 1.3"). Its worst drop
   on each rail, and its largest share of the DC limit on each layer, are taken to fall where the
   block's do, which gives a lower bound.
4. The allowed current is the smaller of the room left under 19.2 mV divided by the block's drop
   per ampere, and, over every grid wire and via, the room left under 40% divided by the block's
   share per ampere.

.. list-table:: Block current within the limits (estimates)
   :header-rows: 1

   * - figure
     - VDD
     - VSS
   * - drop at the block for 100 mA
     - 25.60 mV
     - 21.80 mV
   * - core's worst drop, release run
     - 3.97 mV
     - 3.11 mV
   * - current within the drop limit
     - 59.5 mA
     - 73.8 mA
   * - worst TopMetal2 strap for 100 mA
     - 17.2 mA, 21.5% of 80 mA
     - 13.8 mA, 17.3% of 80 mA
   * - worst TopVia2 array at a bar for 100 mA
     - 12.2 mA, 15.2% of 80 mA
     - 12.8 mA, 16.1% of 80 mA
   * - worst grid element for 100 mA
     - Metal1 rail at the block's southwest corner, 35.2%
     - Metal1 rail at the block's southwest corner, 25.9%
   * - core's largest Metal1 share, release run
     - 17.3%
     - 13.8%
   * - current within the EM limit
     - 64.4 mA
     - 101.3 mA

The block may draw at most 59.5 mA on each supply at the die's peak workload, a limit set by the
static drop on VDD. The current in the VDD Metal1 rail at the block's southwest corner would allow
64.4 mA. The figure is an estimate, because the core's drop and currents are placed at their
worst, where the block's are. The drop along the block's own bars is not included and is the
analog team's to hold. A bar's DC limit is 120 mA (8 um at 15 mA/um).

Timing
------

``clk`` is a leaf of the core clock tree, 100 MHz in functional mode and 25 MHz in scan shift.
``bias_en`` comes from a register of the core clock, and ``temp_code`` and ``temp_valid`` go to
registers of the core clock, so every path at the block's pins is a single-cycle path of that
clock. The constraints allow 300 ps of setup and 50 ps of hold uncertainty and derate cell and net
delays by 5% early and late. No timing exception applies to the block's pins.

The Liberty views give the following figures. Ranges run over the input transition (0.05 to 0.5 ns)
for the checks and over the load (0.001 to 0.1 pF) for the outputs.

.. list-table::
   :header-rows: 1

   * - figure
     - slow (1.08 V, 125 C)
     - typical (1.20 V, 25 C)
     - fast (1.32 V, -40 C)
   * - ``clk`` minimum pulse width, high and low (ns)
     - 1.000
     - 0.620
     - 0.450
   * - ``bias_en`` setup to ``clk`` rising (ns)
     - 0.300 to 0.340
     - 0.186 to 0.226
     - 0.135 to 0.175
   * - ``bias_en`` hold after ``clk`` rising (ns)
     - 0.100 to 0.140
     - 0.080 to 0.120
     - 0.070 to 0.110
   * - ``clk`` to ``temp_code`` and ``temp_valid`` (ns)
     - 0.800 to 1.300
     - 0.496 to 0.806
     - 0.360 to 0.585
   * - output transition (ns)
     - 0.050 to 0.650
     - 0.031 to 0.403
     - 0.023 to 0.293
   * - leakage (nW)
     - 2000
     - 150
     - 20

At every corner ``clk`` has 6 fF and a maximum transition of 0.5 ns, ``bias_en`` 4 fF and 1.0 ns,
and each output a maximum load of 0.1 pF.

On the layout of release 1.3, commit ``70e4bf3`` (run record "Release run of release 1.3"), with
extracted parasitics and the block in its corner, the block's pins had the following slack in
functional mode.

.. list-table::
   :header-rows: 1

   * - path
     - setup, slow (ns)
     - hold, slow (ns)
     - setup, fast (ns)
     - hold, fast (ns)
   * - register to ``bias_en``
     - 7.06
     - 1.72
     - 8.58
     - 0.67
   * - ``temp_code``, ``temp_valid`` to registers
     - 5.45
     - 1.02
     - 7.95
     - 0.40

A block whose clock-to-output is shorter than the Liberty's by more than the output hold slack
fails hold at the fast corner until the die is repaired again.

Delivery and re-verification
----------------------------

The analog team hands back the following views. Each keeps the outline, pin names, directions,
layers and positions of this document.

.. list-table::
   :header-rows: 1

   * - view
     - where it goes
     - requirements
   * - layout (GDS)
     - the stream of the die, in place of the abstract that ``flow/analog_abstract.py`` draws
     - top cell ``nerine_analog``, outline 355.680 x 565.865 um, pins and labels on Metal2 and
       TopMetal1 as in the LEF, no TopMetal2 or TopVia2, its own fill, clean in the kit's DRC
       decks alone
   * - LEF abstract
     - ``views/nerine_analog.lef``
     - size, pins, obstructions and antenna figures of the layout
   * - Liberty, three corners
     - ``views/nerine_analog_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - corners ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, the LEF's pins and
       directions, the outline's area, the peak supply current as power
   * - behavioural model
     - ``tb/nerine_analog_model.v``
     - Verilog module ``nerine_analog`` with the LEF's pins, compiled by Icarus Verilog

The density windows that hold the block are the tightest of the die, so the layout must bring fill
on every layer. A layout that holds devices is extracted by the die's LVS, which then needs the
block's netlist as well.

The die is re-verified with these targets.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
   * - ``make analog-views``
     - The LEF read by OpenROAD, the three Liberty files, the model compiled by Icarus Verilog, and
       the RTL's black box with its instance agree on every pin name and direction. The outline
       fills the corner, the pins lie on Metal2 tracks at the south edge in the order above, the
       bars lie on TopMetal1 inside the outline, the obstructions cover Metal1 to Metal5, and the
       Liberty area equals the outline's.
   * - ``make ci``
     - The testbench runs with the model, and the flow runs through placement with the floorplan
       check (keep-outs, macro pin sides, supplies).
   * - ``make signoff``
     - The flow runs to the filled stream, and the sign-off command checks DRC and LVS with the
       layout, the LEF against the layout, timing at every corner with the Liberty and the static
       drop. The project's EM check follows.
