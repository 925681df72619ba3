Release run of closure round six
================================

``make signoff NUM_CORES=10`` on a clean checkout of commit ``2a73c51``, with the committed
settings and nothing on the command line besides the thread count. Every stage ran from
synthesis, from 19:33 to 21:45 (2 h 12 min). Against the release run of closure round five, the
commit adds a buffer at each scan lockup latch whose hop is longer than 250 um (all 16), and the
ECO's buffering of the nets that the repair leaves above 90% of their slew or capacitance limit.

The sign-off command ended::

    SIGNOFF OPEN nerine (not signed off): 26 passed; open: routing, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

and the project's scripts::

    signoff scripts: 8 passed, 1 failed (floorplan)
    check utilization: FAIL (55.6% of 1.749 mm2 free, 0.973 mm2 of cells, target 52.0 +- 1.0)

Stages
------

Global route left +0.010 ns of setup at the slow corner and +0.021 ns of hold at the fast one,
against -0.405 and -0.003 ns in round five, on 55,530 cells (0.961 mm2). The sign-off command's
router check finds no violation on the final layout. The ECO ran its two rounds::

    [INFO FLW-0070] eco setup round 1 on the extracted wires: setup -3.684 tns -28.220 slew 134 capacitance 45
    [INFO FLW-0078] eco: 18 slew and 35 capacitance pins above 90% of their limit after the repair, 32 buffers added
    [INFO FLW-0073] eco setup round 1 after the repair: setup -0.398 slew 0 capacitance 0
    [INFO FLW-0070] eco setup round 2 on the extracted wires: setup -0.480 tns -1.016 slew 2 capacitance 2
    [INFO FLW-0078] eco: 12 slew and 13 capacitance pins above 90% of their limit after the repair, 5 buffers added
    [INFO FLW-0073] eco setup round 2 after the repair: setup -0.232 slew 0 capacitance 0
    [INFO FLW-0070] eco recover round 2 on the extracted wires: setup -0.209 tns -0.209 slew 0 capacitance 0

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - round five (``5e0ae3b``)
     - round six (``2a73c51``)
   * - setup, func, slow
     - -0.276 ns, 3 endpoints, 0.363 ns in all
     - -0.226 ns, 2 of 16,008 endpoints, 0.356 ns in all
   * - hold, worst of every mode and corner
     - +0.109 ns
     - +0.058 ns (shift, fast)
   * - slew pins over, slow
     - 3
     - 0
   * - capacitance pins over, slow
     - 3 (both modes)
     - 1 in func, 2 in shift
   * - clock slew at typical; port skew func, shift
     - 136.0 ps; 0.38, 1.16 ns
     - 126.8 ps; 0.37, 1.18 ns
   * - power of the workload, typical
     - 75.18 mW
     - 75.01 mW
   * - static drop VDD, VSS (at the workload's power)
     - 0.377%, 0.251%
     - 0.367%, 0.250%
   * - cells on the final layout; utilization
     - 0.975 mm2; 55.7%
     - 0.973 mm2; 55.6%
   * - DRC, LVS, antennas, gate-level simulation
     - pass
     - pass (22 of 22 runs)
   * - project scripts
     - 8 of 9 (floorplan fails on utilization)
     - 8 of 9 (the same)

The two setup misses:

- ``u_line_mem4``'s ``B_DOUT[9]`` into ``b_dout_reg[9]`` (-0.226 ns), timed alike in both port-B clocks, the link clock of line readout and the core clock of BIST. The
  register and its hold mux were placed 440 um east of the memory's pin edge, and the mux's
  ``sg13g2_nand2_2``, the largest of its kind, drives 356 fF round the northwest block's corner
  at a 1.74 ns slew (1.17 ns of delay).
- the comb's ``phase[0]`` into ``current[45]`` (-0.130 ns), through four levels of fanout buffers
  and two select gates (``sg13g2_a21oi_2`` on 146 fF, ``sg13g2_a22oi_1`` on 97 fF) on either side
  of the comb row.

The capacitance misses are ``_110211_/Y`` (an ``sg13g2_inv_1`` at 321.8 fF) and, in the shift mode,
``fanout7249/X`` (305.7 fF). The inverter sits south of the comb row and drives loads 680 um north
of it, and its net took four antenna diodes in the last round's route, after the round's repair.

All of these nets cross a memory row. The comb memories lie side by side for 1,589 um across the
middle band with a 20 um gap, and the router takes such nets round the row's ends, which the
repair's Steiner trees do not see. Setup repair stopped at -0.232 ns in round 2 for that reason:
with the largest NAND already in place, it found no buffer worth adding on the estimated tree.
What followed is in the run record "Buffering of routed paths in the ECO".

Hand-off from this run: ``make power-integrity`` (activity during the sign-off run, reports after
it), ``make views`` and the layout picture ran on this checkout. The views read back (all 11; the
netlist with its SPEF and SDC times to -0.226 ns at the slow corner, as sign-off). ``make views``
depends on ``final``, whose recipe runs the fill and the stream merge again, so it rewrote the
stream after sign-off (a different checksum). The rewritten stream was read back but not
compared with the one that DRC and LVS checked.
