Release run of the closure
==========================

``make final NUM_CORES=8`` on a clean checkout of commit ``0449cbe``, taking in the ECO and check
commits up to ``09c6a7c`` before the stages reached them, then ``make signoff NUM_CORES=14`` in the
same checkout at commit ``6979f2f``. The first ``make final`` completed its ECO, but the ECO loop
of the Makefile returned the failed search of its last round as the recipe's status, so the route
stage failed and its digest was not written; the following ``make signoff`` therefore cleaned and
ran the route stage again from the tree stage's database, with identical results (global route
-0.297 ns setup, +0.020 ns hold, 55,732 cells, 0.953 mm2). Settings are the committed ones, with
nothing widened on the command line.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - global route
     - setup -0.297 ns (TNS -0.51, slow), hold +0.020 ns (fast), gate passed
   * - ECO setup session
     - -2.539 ns (TNS -44.27), 133 slew and 101 capacitance misses before; 129 buffers in 212
       nets, setup repair to -0.907 ns on its own wires (``u_line_mem4.b_dout_reg[9]``)
   * - ECO shift session
     - shift hold -1.329 ns (TNS -19.8) before; 279 hold buffers, +0.100 ns after
   * - ECO hold session
     - -0.058 ns before, 2 hold buffers; die routed again after 1,357 cell changes; antennas
       46 nets, then 0

Sign-off command
----------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, antenna, structure, size, equiv, grid, placement, bench, parasitics, corners,
       macros, coverage, exceptions, constrained, sdc, mutants, rtl, power, gatesim, ir
     - pass (gatesim 18 of 18, equiv 6 of 6, grid 11 of 11, power over the workload's line window)
   * - slack
     - open, 49 of 54: setup -3.138 ns (func, slow, 200 endpoints) and -0.233 ns (typical, 1);
       hold -0.046 ns (func and shift, fast) and -0.012 ns (func, typical); recovery, removal,
       uplink output hold and setup and shift setup pass
   * - electrical
     - open, 7 of 19: 173 slew and 72 capacitance pins over (slow); ``u_comb_mem1`` ``A_BIST_CLK``
       0.65 ns at fast against 0.38
   * - clocks
     - open, 12 of 13: port skew 1.317 ns in shift (slow) against 1.2
   * - crossings
     - fail, 12 of 13: ``u_adc_reset.rst_meta`` feeds ``scan_lockup_0_0`` besides its second stage
   * - lvs
     - fail, 24 of 26: a short of VDD, VSS and IOVDD reported at ``FILLER_543_3089`` (1844.6,
       2417.3 um), and 24 fill shapes counted as devices at x = 2744.8 um
   * - routing
     - open: the top-layer check counts the bond pads (``tool:`` row)
   * - drc
     - fail, 3 of 11: the pad rules Pad.fR_M1 to Pad.fR_TM2 and Pad.gR at all 24 east-edge pads
       (x = 2745.9 to 2750.4 um); the other edges pass

The worst setup path is a scan input into a chain head in the southeast channel, through the
hold buffers that the shift-mode repairs added::

    5.0000    5.0000 v input external delay
    1.2829    6.2829 v u_pad_w09_adc_data5/p2c (sg13g2_IOPadIn)
    0.7356    7.0185 v hold9462/X (sg13g2_dlygate4sd3_1)
    ...
    1.0955   12.6875 v hold9467/X (sg13g2_dlygate4sd3_1)
             10.0000   max_delay
             -3.1378   slack (VIOLATED)

In the functional mode the path is an ADC-to-core crossing bounded to one period from the pin,
after the 5 ns input delay; in shift mode it needs about 3.5 ns of delay at the slow corner to hold
against the chain head's clock. A chain head in the channel, far from the west pads and late on
the core tree, leaves no delay that meets both. Starting each chain on a flop of the ADC domain
beside its scan-input pad would make both checks easy (the ADC tree is early in shift mode), and
is the next fix. The second family is the line writer's write enable to the northwest block's
write registers (-2.85 ns), a fan-out like the port-B address before it.

The constraints hold 14 exceptions, which except 3,132 of 53,871 timed endpoints (17,701 in the
earlier release run); the shift mode now holds only the straps' bound and hold cut, the ``rst_n``
exception being gone, and the sign-off run's exceptions report lists each with its endpoints. Power
on the workload's line window is 74.09 mW, and ``runs/signoff.csv`` holds the run's figures.


Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``scripts/em_check.py``
     - pass: worst wire 22.1% of the DC limit (VDD Metal1 at 993.6, 366.7 um) at the workload's
       power, 27.6% at 1.25 x against 50%
   * - floorplan check on the final layout
     - fail: utilization 54.9% (0.960 mm2 of cells in 1.749 mm2) against 52% +- 1; 12 of 17 ADC
       input registers traced from their pads; chains, supplies, keep-outs and the rest pass
   * - ``scripts/reset_xcheck.sh``
     - pass: 800 samples over 400 link cycles
   * - ``scripts/scan_flush.sh``
     - pass
   * - ``scripts/bist_netlist.sh``
     - pass: March C- passes on both ports of the eight line memories and on the two comb
       memories; a stuck read bit in ``u_line_mem5`` port B gives fail map 020 alone
   * - ``scripts/check_signal_layers.tcl``
     - pass: no signal or clock wire above Metal5
   * - ``scripts/check_clock_trunk.tcl``
     - pass: 0.400 um on Metal5, twice the minimum width and spacing
   * - ``scripts/check_tm2_spacing.py``
     - pass

``scripts/signoff.sh`` ended with 7 scripts passed and 2 failed (the sign-off run and the
floorplan check).

``make views`` in the same checkout wrote the views and failed its stream read-back: the stream's
bounding box is 2816 x 2816 um while the die and the LEF are 2816 x 2780 um. The seal ring is made
by the kit's generator with the die's width and height, and the earlier dies were square, so this
is the first run to show it; it is the likely cause of the east-edge pad DRC and was not analysed
further.
