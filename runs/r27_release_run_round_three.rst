Release run of closure round three
==================================

``make signoff NUM_CORES=12`` in a checkout of the release run of commit ``b987142``, moved to
commit ``5aae93d``. The stages up to the clock trees were kept, since their inputs' digests did
not change, and global route onward ran with the fitted layer RC and the ECO on global-route
estimates (run record "Layer RC and the ECO's estimates"). The ECO stopped before its detailed
route on the core clock trunk's guides (``DRT-0218``); the checkout was moved to commit
``9522f0e``, which draws them again, and the ECO loop of the route target was run again from its
setup session on the same detailed route, followed by ``make signoff``. The global and detailed
route do not read the ECO script, so the layout is the one that ``make signoff`` builds at
``9522f0e``. The checkout has no ``../shared`` beside it, so the command's lock check read not
applicable; the lock was checked in the project checkout.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - global route, first repair round
     - from -5.77 ns setup on the fitted layer RC; 107 slew and 133 capacitance misses, 209
       buffers in 144 nets
   * - global route, second round and antennas
     - gate report -0.405 ns setup (slow, TNS -0.79), -0.003 ns hold (fast), 55,529 cells,
       0.961 mm2; gate passed
   * - detailed route
     - 0 violations
   * - ECO setup session
     - -1.093 ns (TNS -4.73), 86 slew and 16 capacitance misses extracted; -0.405 ns on the
       estimate; 209 buffers, 597 cells changed
   * - ECO shift session
     - ``GRT-0183``, then on the extracted wires: -0.823 ns before, 5,588 hold buffers, 12,657
       cells
   * - ECO hold session
     - ``GRT-0116``, then on the extracted wires: -0.406 ns before, 67 hold buffers, 281 cells
   * - ECO recover session
     - ``GRT-0116``, then on the extracted wires: -0.174 ns before, 17 cells
   * - ECO detailed route
     - along the guides, trunk guides drawn again, 0 violations; antennas 2 nets, then 0

Sign-off command
----------------

``SIGNOFF OPEN nerine (not signed off): 24 passed; open: routing, slack, clocks, electrical``

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design, size, structure, placement, antenna, equiv, bench, crossings, grid, parasitics,
       corners, coverage, exceptions, sdc, constrained, macros, gatesim, rtl, power, mutants, ir,
       lvs, drc, goals
     - pass (gatesim 18 of 18, crossings 13 of 13, IR 0.49% on VDD and 0.32% on VSS, power
       78.03 mW over the workload's line window, 14 exceptions with 3,136 of 53,824 endpoints
       excepted, LVS 26 of 26, DRC 3 of 3); mutants 93.3% and 90% against their bars, with four
       survivors listed in the open items
   * - slack
     - open, 53 of 54: setup -1.006 ns (func, slow, 36 endpoints, 16.95 ns in all); hold passes at
       every corner and mode (0.100 ns worst, fast), shift setup, recovery, removal and the
       uplink pass
   * - electrical
     - open, 13 of 19: 11 slew and 6 capacitance pins over at the slow corner, 2 capacitance pins
       at typical, none at fast
   * - clocks
     - open, 10 of 13: clock slew 193.7 ps at typical on 4 flops of one integrator leaf; shift port
       skew 1.390 ns at one register (``u_line_mem4.b_read_done``)
   * - routing
     - open: the top-layer check counts the bond pads (``tool:`` row)

The worst setup paths at the slow corner::

    -1.0062 byte_count[4] to rd_addr_south[2]: hold15355 (shift session), fanout4385 sg13g2_buf_1 on 348 fF (1.56 ns), _120770_ sg13g2_inv_1 on 170 fF (1.88 ns)
    -0.6658 g_lane[0].u_mixer.mix_q[3] to u_cic_integrator.stage1_q[254]: hold15390 sg13g2_dlygate4sd3_1 on 97 fF (1.36 ns)
    -0.6491 u_adc_capture.rd_bin[1] to u_frame_align.smp_data[1]: _121080_ sg13g2_nand2_2 on 277 fF (1.04 ns)
    -0.6322 g_lane[0].u_nco.phase[24] to a_sin[9]: _106303_ sg13g2_nor2_1 on 128 fF (1.48 ns)

Each carries a cell of a later ECO session or a net that such a session changed, read there on
the extracted wires alone after the router's abort.

Project scripts
---------------

EM pass (worst wire 21.2% of its DC limit at the workload's power, 26.5% at 1.25 x), four-state
reset pass, scan flush pass (8 chains, 7,264 bits, 0 errors), memory BIST on the final netlist
pass (and the stuck bit in ``u_line_mem5`` port B found), signal layers, clock trunk (83.2% on
Metal5) and TopMetal2 spacing pass. The floorplan check fails on utilization, 60.5% (1.059 mm2 of
cells) against 52% +- 1; every other item passes.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release run of ``b987142``
     - release run of ``9522f0e``
   * - route gate, setup (slow)
     - +0.212 ns (platform layer RC)
     - -0.405 ns (fitted layer RC)
   * - ECO setup session, extracted
     - -2.293 ns, TNS -101.7, 290 slew, 118 capacitance
     - -1.093 ns, TNS -4.73, 86 slew, 16 capacitance
   * - sign-off setup (func, slow)
     - -1.861 ns, 132 endpoints, 83.65 ns in all
     - -1.006 ns, 36 endpoints, 16.95 ns in all
   * - slew / capacitance pins over, slow
     - 156 / 73
     - 11 / 6
   * - slew / capacitance pins over, typical
     - 10 / 43
     - 0 / 2
   * - clock slew at typical
     - 148.6 ps
     - 193.7 ps (4 pins over)
   * - checks passed
     - 23
     - 24
   * - cells, cell area
     - 1.055 mm2 (60.3%)
     - 61,771 cells, 1.059 mm2 (60.5%)

Not run on this layout: ``make power-integrity`` (its results are from the layout of ``b987142``).
``make views`` ran and read back all 11 views; the netlist with its SPEF and SDC read -1.006 ns of
setup at the slow corner, as sign-off did.

Next
----

* The shift and recover sessions abort in the router's incremental maze route on the same nets
  at every run (a write-data net in a memory channel, a core tree net); their repair needs
  estimates that do not depend on it, or the nets kept out of the increment.
* The shift session's 0.2 ns margin costs about 5,600 hold buffers; the scan hops between flops
  of one leaf need much less.
* A buffer after each lockup latch whose next flop is far away, at the scan stitch.
