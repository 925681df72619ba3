Release run of release 1.6
==========================

``make signoff`` on a clean checkout of commit ``fe91308``. Release 1.6 is a new layout of the
sources of release 1.5 with three changes to the flow and one mend of the RTL. In shift mode the
ADC input flops take the core clock through one delay cell beside the adc clock mux instead of
two. The route ECO routes again the nets that the extraction splits (moving a tie cell that drives
one), runs up to six rounds, and enlarges or splits the driver of a clock buffer whose input edge
is over 300 ps at the slow corner, halfway along the wire where every slow sink is a buffer input.
The uplink framer takes a packet's own last unit as written in the cycle in which it takes a later
line's ready event. The run took 152 minutes and ended::

    SIGNOFF OPEN nerine (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

and all ten project scripts passed (``signoff scripts: 10 passed, 0 failed``). Only the top-layer
item of the routing check is open, under its ``tool:`` row. The route ECO took the same rounds as
the rerun described under Buffer chain below and stopped at the fifth, which changed nothing
(``eco: hold round 5 clean, nothing changed``), after 1,308, 3, 115 and 14 changed cells in
rounds 1 to 4. The six pending rows of the third trial's misses were removed after this run, since
each item passed.

Trial runs
----------

Three trials led here, each ``make signoff`` on a clean checkout.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - minutes
     - verdict
     - what failed
     - fix
   * - first trial
     - ``4cd7dcb`` (``f53a25c`` from the route ECO on)
     - 123
     - ``SIGNOFF FAIL``, 26 passed
     - port skew 0.537 ns on ``adc_clk`` at slow, and the two stale pending rows of release 1.5's
       shift-mode hold miss
     - a clock buffer whose input edge is over 300 ps is repaired like one with slow register
       sinks (``2dbdcef``), the stale rows removed (``651f107``)
   * - second trial
     - ``651f107``
     - 162
     - ``SIGNOFF OPEN``, 28 passed
     - nothing but the top-layer item under its ``tool:`` row; every project script passed
     - none needed, but the framer mend that followed changes the RTL, so the die is laid out
       again
   * - third trial
     - ``ac3523a``
     - 190
     - ``SIGNOFF FAIL``, 25 passed
     - setup -0.152 ns, hold -0.028 ns, shift port skew 1.2007 ns and 322.8 fF, all in or after
       lane 1's integrator clock branch
     - the ECO's second buffer halfway along a slow wire (``fe91308``)

The first trial's checkout was moved to ``f53a25c`` during detailed routing, before the route ECO
started. The two commits differ only in ``flow/route_eco.tcl`` (the tie cell move) and the
specification, and the ECO script is read only by the ECO rounds, so that trial is the layout of
``f53a25c``. The third trial ran beside another checkout of the same sources, which was stopped,
so its 190 minutes are slower than a run alone.

ADC test clock
--------------

With two delay cells in the adc test clock, release 1.5's ADC input flops were the latest
registers of the die in shift mode, and their scan-mode inputs, timed from the core clock pad with
no input delay, needed about 1.7 ns of hold delay at fast, which lay on the functional ADC setup
paths at slow. The flow now inserts one cell.

.. list-table:: Shift-mode clock arrival of the 17 ADC input flops, sign-off parasitics
   :header-rows: 1

   * - corner
     - release 1.5 (two cells)
     - first trial (one cell)
   * - slow, ADC flops / mean of all registers
     - 3.64 to 3.78 / 2.95 ns
     - 2.97 to 3.28 / 2.91 ns
   * - fast, ADC flops / mean of all registers
     - 1.59 to 1.74 / 1.28 ns
     - 1.30 to 1.49 / 1.26 ns

The shift-mode hold repair after the tree inserted 322 hold buffers where release 1.5 inserted 338,
and the first ECO round's shift session started from -0.425 ns instead of -0.837 ns. Shift-mode
hold at ``adc_data[15]`` was +0.072 ns at fast in the first trial and +0.026 ns in the second.

Split nets
----------

Rerouting the four split tie-low nets of release 1.5's routed database, with every other wire in
place, joined ``spare_g35_low_1`` and left the other three split. A second reroute of those three
gave the same shapes and the same islands. With each net's tie cell moved two sites east first,
two of the three were joined, and ``spare_g20_low_0`` stayed split, where the island lay between
two of its gates rather than at the tie cell. In the first trial the first ECO round found three
split nets and moved their tie cells, the second found one and moved its tie cell again, and the
third found none. The parasitics check passed at every corner in all three trials.

Port skew on adc_clk
--------------------

The first trial failed one clock item::

    fail port_skew/func/slow_1p08V_125C/adc_clk: 0.53701 ns (at most 0.5), u_core.u_adc_capture.pad_data[14]$_DFF_PN0_/CLK at 1.964, mean 1.427; 2 of 17 port registers over

The flops of ``adc_data[14]`` and ``adc_data[15]`` take their clock from ``adc_input_clock_47466``,
whose driver ``clkbuf_1_1_2_u_core.adc_clk`` is an ``sg13g2_buf_8`` that also feeds a memory
block's channel buffer over a long detour (558 fF at slow). The input edge of
``adc_input_clock_47466`` was 0.71 ns at slow and that of ``channel_clock_57471`` 0.91 ns, while
the ECO's clock step looked only at register clock pins. The step now also takes every clock
buffer whose input edge is over 300 ps at slow. In the second trial the same port skew was
0.413 ns.

Buffer chain in the third trial
-------------------------------

In the third trial ``wire7574``, an ``sg13g2_buf_16`` at (1328.6, 1451.5) um, drove the root of the
tree of lane 1's gated integrator clock (``gclk1``) at (1853.3, 1984.5) um, about 1.1 mm away, and
the root's input edge was over 300 ps. The clock step split the driver and put the new
``sg13g2_buf_16`` at the centroid of its slow sinks, which for one buffer input is the sink itself.
The wire stayed as slow, so the next round found the new buffer's input over 300 ps and split again.
Each round from the second to the sixth added one buffer::

    [INFO FLW-0076] eco setup round 6: 1 clock buffers over 150 ps at a register or 300 ps at a buffer, 0 made sg13g2_buf_16 and 1 given a second buffer for their slow sinks

and the final netlist holds ``clock_slew_2_19764`` to ``clock_slew_6_19795``, five
``sg13g2_buf_16`` in a row about 12 um apart at the end of the wire. The ECO's setup slack fell
from +0.341 ns in round 3 to +0.143 ns in round 6 on the extracted wires, and the sixth round's
shift session, the last to run, changed 61 cells that no later round timed. Sign-off found::

    fail setup/func/slow_1p08V_125C: -0.15179 ns (at least 0), u_core.g_lane[1].u_cic_integrator.stage2_q[224]$_DFF_PN0_/Q to u_core.g_lane[1].u_cic_integrator.stage3_q[255]$_DFF_PN0_/D; 1 of 16032 endpoints miss, by 0.1518 ns in all
    fail hold/func/fast_1p32V_m40C: -0.028405 ns (at least 0), u_core.g_lane[1].u_cic_integrator.stage1_q[224]$_DFF_PN0_/Q to u_core.g_lane[1].u_cic_integrator.stage2_q[225]$_DFF_PN0_/D; 3 of 15971 endpoints miss, by 0.05975 ns in all
    fail port_skew/shift/slow_1p08V_125C/core_clk: 1.2007 ns (at most 1.2), u_core.g_lane[1].u_cic_integrator.stage2_q[5]$_DFF_PN0_/CLK at 4.055, mean 2.854; 2 of 7271 port registers over
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold9801/X 322.8 fF (at most 300)

Where every slow sink of a driver is a buffer input, the second buffer now goes halfway between the
driver and those sinks, which halves the wire on either side (``fe91308``).

To see the fix work before a release run, the ECO rounds were run again with it on the third
trial's routed database from before the ECO, in that trial's build and with the same thread count.
Round 1 gave two drivers a second buffer as before, rounds 2 and 3 gave two and one more, and round
4 found no clock buffer to repair. Round 5 changed nothing and ended the ECO::

    [INFO FLW-0070] eco setup round 5 on the extracted wires: setup 0.304 tns 0.000 slew 0 capacitance 0
    [INFO FLW-0070] eco shift round 5 on the extracted wires: hold 0.071 hold_tns 0.000 clock_spread 0
    [INFO FLW-0070] eco hold round 5 on the extracted wires: hold 0.071 hold_tns 0.000

These are the ECO's own figures on its extraction. That database was not taken through the final
stage or signed off, and the release run above took the same rounds from a clean checkout.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (``c909f62``)
     - first trial
     - second trial (``651f107``)
     - third trial (``ac3523a``)
     - release run (``fe91308``)
   * - setup, func slow
     - +0.183 ns
     - +0.232 ns
     - +0.198 ns
     - -0.152 ns
     - +0.304 ns
   * - hold, every mode and corner
     - -0.095 ns (shift, fast)
     - +0.072 ns
     - +0.026 ns (shift, fast)
     - -0.028 ns (func and shift, fast)
     - +0.071 ns (shift, fast)
   * - port skew, func / shift (slow)
     - 0.43 / 0.79 ns
     - 0.537 / 0.771 ns
     - 0.413 / 1.121 ns
     - 0.269 / 1.2007 ns
     - 0.268 / 0.909 ns
   * - clock slew at typical
     - 94.4 ps
     - 91.8 ps
     - 91.2 ps
     - 92.9 ps
     - 93.8 ps
   * - route ECO rounds, cells changed in the last
     - 5, 100
     - 3, 0
     - 6, 13
     - 6, 62
     - 5, 0
   * - power on the line window
     - 73.50 mW
     - 73.49 mW
     - 73.70 mW
     - 73.84 mW
     - 73.86 mW
   * - supply EM, worst wire
     - 20.7%
     - 21.0%
     - 20.8%
     - 19.1%
     - 19.1%

In every run the static IR drop stayed at 0.32% to 0.33% on VDD and 0.26% on VSS, DRC, LVS,
antennas, equivalence, crossings and parasitics passed, and the clock trunk check measured 279.2
um, all of it on Metal5 and TopMetal1. The gate-level bench passed 24 of 24 runs on both netlists
in each run, in the release run with the bench cases of the framer mend and of the settling. The
mutant run caught 29 of 30 and 19 of 20 in the release run, where the trials caught 18 of 20
control mutants. The workload activity, the power-integrity tables and the hand-off views were
made from the first trial and from the release run.

The views of the release run read back (``views: PASS``), and the netlist with its SPEF and SDC gave
sign-off's setup and hold slack in both modes at all three corners. The Liberty models written by
``write_timing_model`` did not reproduce the boundary. In the board design they gave the following
at the slow corner::

    board timing slow_1p08V_125C: setup -0.710 ns, hold 3.376 ns
    u_die/dl_data[0] (nerine)               3.79    4.50   -0.71 (VIOLATED)
    u_die/adc_data[13] (nerine)             4.59    5.00   -0.41 (VIOLATED)
    ul_data[0] (output)                     5.70    6.24   -0.54 (VIOLATED)

The netlist gives +0.49, +0.34 and +1.12 ns at these pins. Three causes were found. The board's
clocks were ideal, so OpenSTA took each edge as the arrival at the model's internal registers and
subtracted the model's clock insertion (``macro clock tree delay -1.57`` on ``dl_clk``).
``write_timing_model`` leaves the derates out of the arcs, so with propagated board clocks the
inputs read optimistic (``dl_data[0]`` +0.86 ns, since its setup constraint was 4.34 ns against
4.71 ns with the derates). The forwarded ``ul_clk`` was modelled by rising- and falling-edge arcs
from ``dl_clk``, through which the board's generated clock gave the uplink -7.5 ns.

The views scripts now set every check and output arc of the model from flat timing with the
derates in the same session, write a late and an early model per corner, model ``ul_clk`` as a
combinational arc, and time the board per corner with propagated clocks and no derate on the die.
Run again on the same release outputs, the read-back ends ``views: PASS`` with every port group
equal to the netlist to the printed 0.001 ns, except ``rst_n`` (2.888 against 3.168 ns at slow),
whose bound names cells inside the die::

    board ports slow_1p08V_125C downlink: setup 0.486 (netlist 0.486), hold 2.289 (netlist 2.289) ns
    board ports slow_1p08V_125C uplink: setup 1.122 (netlist 1.122), hold 2.110 (netlist 2.110) ns
    board ports fast_1p32V_m40C uplink: setup 3.911 (netlist 3.911), hold 0.600 (netlist 0.600) ns

The new comparison was seen to fail with the slow model's ``dl_data[0]`` setup constraint moved by
0.1 ns either way (``FAIL: downlink setup at slow_1p08V_125C is +0.100 ns off the netlist's``).
