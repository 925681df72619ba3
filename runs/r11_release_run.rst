Release run
===========

``make signoff`` was run on a clean checkout of commit ``1078d9c``, with the route gate widened on
the command line (``ROUTE_GATE_SETUP_NS=-1.5 ROUTE_GATE_HOLD_NS=-1.0``), on 8 threads. It rebuilt
the design from the RTL to the filled stream with seal ring, ran ``signoff run
signoff/nerine.toml --record`` in both modes at every corner, and then the project's scripts. The
whole run took 104 minutes. The global route would have passed the committed gate as well (setup
-0.487 ns against -0.5, hold -0.095 ns against -0.1).

A first try of this run, from commit ``f4d526b``, was stopped in its sign-off run: the clock
preparation had given a net and a buffer the same name (``clock_mux_drive7712``), so the final
netlist could not be read back, and four clock nets had no parasitics. Added buffers and nets now
take different names.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement
     - 54.3% of the free area (0.882 mm2 of cells in 1.625 mm2), scan chains 6 x 907 + 2 x 906
   * - global route, slow
     - setup -0.487 ns (TNS -2.52), hold +0.158 ns, 0 overflow
   * - global route, fast
     - hold -0.095 ns (TNS -0.13, the uplink outputs), 56,280 cells, 0.945 mm2
   * - detailed route
     - 0 violations after 9 rounds (25,969 at the first); 31 antenna nets, 59 diodes, then 1 net,
       2 diodes, then none; 38 minutes in all

Sign-off command
----------------

``SIGNOFF FAIL``: 23 checks passed; crossings and antenna failed; routing, slack, clocks and
electrical are open under ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, equiv, placement, bench, grid, parasitics, corners, coverage,
       constrained, exceptions, sdc, macros, power, lvs, gatesim, rtl, ir, mutants, drc, goals
     - pass (lvs 26 of 26, gatesim 18 of 18, drc 3 of 3 with the main, extra and density rules;
       static drop 0.40% on VDD and 0.32% on VSS)
   * - antenna
     - fail on the configuration alone: no net is over, and the pending row had to go
   * - crossings
     - fail: the scan-input exception in the functional constraints made the checker take
       ``adc_data[7:0]`` as asynchronous, so the ADC input flops showed as 8 unlisted crossings.
       The exception was removed afterwards, and on the same layout ``signoff run --only
       crossings,constrained,exceptions,sdc`` passes (13 of 13 crossings)
   * - slack
     - open: setup -3.22 ns (func, slow, 258 endpoints), recovery -2.09 ns (func), output hold
       -0.18 ns (``ul_valid``, fast), shift recovery -5.18 ns and setup -1.31 ns from ``rst_n``,
       shift hold -2.98 ns (slow) from the scan inputs; no functional hold miss at any corner
   * - electrical
     - open: 546 pins over slew and 183 over capacitance (slow)
   * - clocks
     - open: clock slew 192.8 ps at typical on three ADC input flops; port skew passes
   * - routing
     - open: the top-layer limit counts the ports' bond pads on TopMetal2

The worst setup path runs through nets that the repairs left on weak drivers once routed::

     4  460.4994    1.4617    1.2605    4.8759 ^ u_core.u_cic_comb.word[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
     1  230.0301    3.0975    2.4192   13.1411 v _166427_/Y (sg13g2_nand3_1)
     1  116.0415    1.9642    2.6853   15.8264 ^ _166429_/Y (sg13g2_a22oi_1)
                                                 -3.2198   slack (VIOLATED)

The worst slew is on the port-B address: each bit leaves one ``sg13g2_buf_2`` (``fanout4374``) for
six memories in both blocks, 1.03 pF, and the design repair at global route did not buffer it,
although the same repair did in the run of the record "Clock entries into the memory channels".
Both point to a design repair after detailed routing, on the extracted wires, as the next step.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``scripts/em_check.py``
     - pass: worst wire 18.2% of the DC limit (VSS Metal1 at 981.6, 362.9 um), worst via 3.6%
       (VDD TopVia2 at 333.0, 463.1 um), limit 40% at the workload's power
   * - ``make check-floorplan``
     - pass: 54.3% of the free area, chains traced pad to pad
   * - ``scripts/reset_xcheck.sh``
     - pass: 800 samples over 400 link cycles
   * - ``scripts/scan_flush.sh``
     - pass: 8 chains, 1,814 shift cycles, 7,256 bits compared, 0 errors
   * - ``scripts/check_clock_trunk.tcl``
     - pass: 274.6 of 324.6 um on Metal5 (84.6%), 0.400 um wide, nothing within 5 um
   * - ``scripts/check_tm2_spacing.py``
     - pass: 195 lines wider than 5 um, 101 gaps under 5 um beside them, none over 50 um long

Figures went to ``runs/signoff.csv``: 0.946 mm2 of cells, 3.81 m of signal wire, 74.21 mW on the
workload.
