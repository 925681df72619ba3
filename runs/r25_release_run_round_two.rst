Release run of closure round two
================================

``make signoff NUM_CORES=14`` on a clean checkout of commit ``b987142``, with the committed
settings and nothing widened on the command line. The checkout has no ``../shared`` beside it, so
the command's lock check read not applicable; the lock was checked in the project checkout.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - tree stage
     - 156 hold buffers and ADC setup skew 0.66 ns (843 and 1.50 ns with the lockup latches
       beside the receiving flops); shift pass 597 hold buffers
   * - global route, first repair round
     - from -4.19 ns setup and -0.30 ns hold to +0.07 ns; 47 slew and 30 capacitance misses
       repaired
   * - global route, second round and antennas
     - gate report +0.212 ns setup (slow), +0.049 ns hold (fast), 55,487 cells, 0.958 mm2; gate
       passed
   * - detailed route
     - 0 violations
   * - ECO setup session
     - -2.293 ns (TNS -101.7), 290 slew and 118 capacitance misses before; 550 cells changed
   * - ECO shift session
     - shift hold -0.761 ns before; 12,717 cells new, moved or resized
   * - ECO hold session
     - -0.437 ns before; 320 cells; detailed route along the guides from 79,850 violations to 0
       in about 60 minutes; antennas 78 nets, then 7, then 0

Sign-off command
----------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design, placement, antenna, size, structure, equiv, bench, parasitics, corners, grid, macros,
       coverage, exceptions, constrained, sdc, rtl, mutants, power, gatesim, ir, drc, lvs, goals
     - pass (gatesim 18 of 18, equiv 6 of 6, grid 11 of 11, IR 0.49% on VDD and 0.32% on VSS,
       power 77.94 mW over the workload's line window, 14 exceptions with 3,136 of 53,824
       endpoints excepted, DRC 3 of 3 and LVS 26 of 26)
   * - crossings
     - pass on the design; the check failed only on the pending row left from the last run
   * - slack
     - open, 53 of 54: setup -1.861 ns (func, slow, 132 endpoints); hold passes at every corner
       and mode, shift setup, recovery, removal and the uplink pass
   * - electrical
     - open, 7 of 19: 156 slew and 73 capacitance pins over at the slow corner; ``B_BIST_EN`` of
       two northwest memories 1.74 ns at typical against 1.0 ns
   * - clocks
     - open, 12 of 13: shift port skew 1.410 ns at one register (``u_line_mem4.b_read_done``)
   * - routing
     - open: the top-layer check counts the bond pads (``tool:`` row)

Against the release run of the closure (commit ``6979f2f``): setup -3.138 ns (200 endpoints) to
-1.861 ns (132), hold -0.046 ns (fast) and -0.012 ns (typical) to none, crossings fail to pass,
shift port skew 1.32 ns over 192 registers to 1.41 ns at one, the comb memory clock pin's slew at
fast closed; slew and capacitance misses at the slow corner 173 and 72 to 156 and 73.

Worst setup path
----------------

::

    u_core.u_adc_capture.rd_bin[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)   4.06
    _121080_/Y (sg13g2_nand2_2)     276 fF   1.06 ns                8.91
    wire9486/X (sg13g2_buf_1)       233 fF   1.31 ns               11.80
    hold9797/X (sg13g2_dlygate4sd3_1)        0.67 ns               14.55
    u_core.u_frame_align.smp_data[1]$_DFFE_PN0P_/D                  14.73
    slack                                                           -1.861

The global route read +0.21 ns. Two causes stand out. The ECO's hold session loads only the fast
corner, so its hold repair put a delay cell on a path that was already short of setup at the
slow corner. And small drivers still drive long nets after the second routing, the same family
as the electrical misses. The next round must let the hold session see the slow corner's setup
(a setup check after its repair, or the hold repair in the setup session with both corners but
the forwarded clock's checks left to a session of their own), and find why the ECO's repair at
the slow corner left these drivers in place.

Verdict: ``SIGNOFF FAIL``, 23 checks passed; failed: crossings (the pending row only); open:
routing, slack, clocks, electrical.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - EM (``scripts/em_check.py``)
     - pass: worst wire 21.1% of the DC limit (VDD Metal1 at 994.56, 366.66 um), 26.4% at 1.25 x;
       worst via 3.7% (VDD TopVia2, west ring)
   * - four-state reset, scan flush, memory BIST on the final netlist, signal layers, clock trunk,
       TopMetal2 spacing
     - pass; BIST passes on every port and finds the stuck read bit of ``u_line_mem5`` port B
   * - floorplan check
     - fail: utilization 60.3% (1.055 mm2 of cells) against 52% +- 1; every other item passes,
       the 17 ADC input registers included

The cell area rose from 0.958 mm2 at global route to 1.055 mm2 in the final layout. The ECO's
shift session, with 0.2 ns of hold margin, changed 12,717 cells; the margin is to be revisited
with the area it costs.
