First full pass
===============

The RTL with the port-B test clock mux was taken through the whole flow to a filled stream with
seal ring, and the sign-off command and the project's scripts were run on it. Global route missed
its own gate (setup -3.224 ns at the slow corner, hold -2.087 ns at the fast one, run record
"Repair at global route"), and the pass was taken on with the gate widened on the command line
(``make final ROUTE_GATE_SETUP_NS=-5 ROUTE_GATE_HOLD_NS=-3``) so that every remaining miss would
be known. The committed gate is unchanged.

Detailed routing took 25 minutes on 12 threads and its violations fell from 28,181 to 0 in eight
rounds. Extraction, metal fill, the stream with seal ring and analog abstract, and the front-end
and metal fill in tiles (46 s) followed. The sign-off run was ``signoff run signoff/nerine.toml
--record -j 10``, and the project's scripts ran beside it on the same files.

Project scripts
---------------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``scripts/scan_flush.sh`` on the final netlist
     - pass: 8 chains, 1,742 shift cycles, 6,968 bits compared, 0 errors
   * - ``scripts/reset_xcheck.sh`` on the final netlist
     - pass: 800 samples over 400 link cycles
   * - ``scripts/check_clock_trunk.tcl``
     - pass: 276.0 of 320.7 um on Metal5 (86.1%), 0.400 um wide, nothing within 5 um
   * - ``scripts/check_tm2_spacing.py``
     - pass
   * - ``make check-floorplan`` (placed database)
     - pass: 52.9% of the free area, chains 7 x 871 + 870
   * - ``scripts/em_check.py`` on the run's current files and the routed DEF
     - pass: 42,819 wires and 46,116 vias, worst 32.2% of the DC limit (VSS Metal1 rail at
       1,661.9 um, 1,330.6 um, 0.142 mA against 0.44 mA); worst via 3.4% (VDD TopVia2 at the
       west pads); limit 40% at the workload's power

Sign-off command
----------------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
   * - lock, design, bench, coverage, mutants, gatesim, size, placement, grid, macros, power,
       ir, lvs, drc, corners, parasitics, sdc, constrained, exceptions, goals
     - pass (gatesim 18 of 18 on the synthesized and final netlists; static drop 0.40% on VDD
       and 0.37% on VSS, limit 1.6%, at 74.05 mW; lvs 26 of 26, with the analog abstract,
       memories and pads as black boxes; drc 3 of 3 with the kit's main, extra and density rules,
       0 markers)
     -
   * - structure
     - fail: 9 lockup latches not listed
     - configuration; passes with ``[[allow]]`` (``--only structure``, same database)
   * - crossings
     - fail: 3,216 crossings with no entry
     - configuration; passes with the entries now listed (``--only crossings``)
   * - equiv, rtl
     - fail: ``ul_data`` differs
     - the chain ends feed ``ul_data`` in test mode; with ``test_mode`` held low as well, equiv
       (6 of 6) and rtl (6 of 6) pass (``--only equiv``, ``--only rtl``, same database)
   * - slack
     - fail: setup -5.38 ns (func, slow), hold -1.17 ns (func, slow) and -1.06 ns (fast),
       recovery -1.53 ns, shift hold -3.92 ns, shift removal -4.77 ns
     - merged write registers across both memory blocks; clock detours round the blocks; the
       shift mode is not repaired by the flow
   * - electrical
     - fail: 801 pins over slew (slow), 223 over capacitance
     - the merged write bus (9.1 ns at ``A_DIN[12]`` of ``u_line_mem4`` and ``u_line_mem6``)
   * - clocks
     - fail: port skew 0.65 ns (``link_clk``, uplink registers), 3.40 ns in shift mode; clock
       slew 437 ps at typical on five port-B read registers
     - clock detours round the memory blocks
   * - antenna
     - fail: 26 nets, worst ratio 302.5 against 200 (``net4446``, Metal3)
     - no room for diodes after detailed routing, with the filler cells in place
   * - routing
     - fail: 42 nets above Metal5
     - the die's ports, whose pins are the bond pads on TopMetal2; every signal wire is on
       Metal1 to Metal5

The run ended in 46 minutes with ``SIGNOFF FAIL``: 20 checks passed, and equiv, rtl, structure,
crossings, routing, antenna, slack, clocks and electrical failed. Its figures went to
``runs/signoff.csv``: die 7.728 mm2, core 4.235 mm2, 0.921 mm2 of cells, 3.79 m of signal wire,
74.05 mW on the workload, worst setup slack -5.38 ns and worst hold-side slack -4.77 ns (the
shift-mode removal). Four of the failures were configuration and pass on the same database since
(structure, crossings, equiv, rtl); the other five stand in ``signoff/pending``.

Not done in this pass: ``make signoff`` as one command from a clean checkout (the stages were run
by hand with the gate widened, and the project's scripts beside the sign-off run), repair of the
timing, electrical, clock and antenna misses, and the shift-mode repair in the flow.
