Closure trial
=============

``make final`` on a clean checkout of commit ``07098fe`` (8 to 10 threads), with the fixes of the
closure classes in the records "Setup and electrical misses after routing" to "Die outline and the
analog corner". The tree stage first stopped on the new ADC clock entries, which took a bond pad
on the same net for a pad cell (``invalid command name "NULL"``); with the fix (commit
``2a717be``) the stages were run again from the tree stage, and the ECO scripts of commits
``16b3d37`` and ``db6a291`` were taken in before the route stage reached them.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement
     - 50.0% of 1.749 mm2 free (0.875 mm2 of cells); chains of 909, 909 and 6 x 908 flops
   * - tree stage
     - setup -0.56 ns, hold +0.05 ns (flow report); shift-mode hold pass: 360 endpoints, worst
       -2.99 ns to +0.10 ns, 750 hold buffers, 10 minutes
   * - global route
     - setup -0.451 ns (TNS -0.86), hold +0.024 ns (fast), 55,904 cells, 0.955 mm2, gate passed
   * - detailed route
     - 0 violations, 33 minutes
   * - ECO, setup session
     - -2.724 ns (TNS -47.3), 173 slew and 111 capacitance misses before; 44 buffers, 37 resized
       by the design repair; setup repair reached -1.030 ns on its own wires
       (``u_line_mem4.b_dout_reg[9]``)
   * - ECO, hold session
     - -0.396 ns before, 125 hold buffers; the die routed again: 0 overflow, 0 routing
       violations, antennas 31, 2, then 1 net over after two rounds
   * - final report
     - stopped: ``PSM-0069`` on VDD, rail pieces floating between the comb memories

Sign-off on the routed database (``signoff run --only parasitics,slack,clocks,electrical``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -2.159 ns (func, slow, 71 endpoints), recovery -0.352 ns (func, slow, 40), hold
       -0.0008 ns (func, fast, 1), shift hold -1.415 ns (slow, 23); output hold +0.567 ns (fast);
       shift recovery +3.51 ns and removal +0.40 ns
   * - clocks
     - slew at typical 120.9 ps (pass); port skew in shift 1.341 ns against 1.2 (slow)
   * - electrical
     - 260 slew and 126 capacitance misses (slow); one clock pin (``u_comb_mem1`` ``A_CLK``,
       0.80 ns) at fast

What followed, each before the release run reached the stage: rows covered by keep-outs removed
(floorplan), the ECO's repairs with margins against the second routing, a shift session in the
ECO, and three antenna rounds (commits ``0449cbe`` to ``c160530``).
