Release run of closure round five
=================================

``make signoff NUM_CORES=10`` on a clean checkout of commit ``5e0ae3b``, with an empty build
folder and the lock beside it. Every stage ran from synthesis. Against the release run of closure
round four the run has three changes: the ECO estimates the nets that it changes with the
platform's capacitance per unit length times 1.25 and times the corner's capacitance scale, it runs
two rounds instead of one, and the south core supply pads are joined to the core ring.

Estimate of changed nets
------------------------

In the trial of commit ``195e1ea`` the ECO's setup session ended at +0.298 ns, and sign-off read
-0.435 ns on the same paths once they were routed. The worst of them ran through a fanout buffer
that the session had added on the comb's phase select, an ``sg13g2_buf_1`` that the placement
estimate gave 127 fF and the extraction 144 fF (161 fF at the slow corner). The nets that existed
before the ECO extracted the same before and after it (median ratio 1.00 over 55,453 nets), so
the loss lay in the estimate of the new nets. ``scripts/fit_wire_estimate.py`` compares the
placement estimate of the routed layout with its extraction, net by net::

    estimate band (pF)  nets  sum ratio  median  p90
    0.000-0.005   37254      1.025   0.993  1.430
    0.005-0.020   11196      1.047   1.038  1.295
    0.020-0.050    3587      1.089   1.071  1.306
    0.050-0.100    1335      1.234   1.116  1.468
    0.100-0.200     657      1.278   1.152  1.885
    0.200-0.500     250      1.301   1.267  1.653

The long nets, which set their drivers, extract 1.23 to 1.30 times their estimate, mostly because
they detour round the memory blocks on Metal5. The ECO now scales the estimate per unit length by
1.25 and by the corner's capacitance scale (1.12 at the slow corner), so that buffer's net reads
178 fF at the slow corner.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis to clock trees
     - 13:56 to 14:06; the same netlist, placement and trees as the run of ``46a88fd``
   * - global route
     - gate report -0.405 ns setup (slow), -0.003 ns hold (fast), 55,529 cells, 0.961 mm2; gate
       passed (20 minutes)
   * - detailed route
     - 0 violations (34 minutes)
   * - ECO round 1
     - setup session: 9 clock buffers made ``sg13g2_buf_16``, -2.024 ns (TNS -15.1), 118 slew and
       36 capacitance misses extracted, -0.087 ns on the scaled estimate, 876 cells; shift session:
       hold -0.858 ns to +0.150 ns, 974 cells; hold session: -0.583 ns to +0.138 ns, 37 cells;
       recover session: +0.309 ns, no change; routed again after 1,887 cell changes (38 minutes)
   * - ECO round 2
     - setup session: -0.264 ns (TNS -0.35), 3 slew and 7 capacitance misses extracted, -0.086 ns
       after the repair, 138 cells; shift session: -0.033 ns to +0.150 ns, 261 cells; hold
       session: -0.239 ns to +0.131 ns, 11 cells; recover session: -0.085 ns extracted, -0.362 ns
       on the estimate after the repair, 12 cells; routed again after 422 cell changes (32 minutes)
   * - final stage and sign-off
     - fill and stream by 16:17; sign-off 16:17 to 16:52, project scripts to 17:00

Round 1 started from the same extraction as the single round of the trial of ``195e1ea``
(-2.024 ns, 118 and 36 misses) and, with the scaled estimate, left -0.264 ns and 3 slew and 7
capacitance misses after its routing, where the trial had left -0.435 ns and 5 and 8. Round 2 did
not gain: its repairs held on their own estimate, and sign-off read -0.276 ns on the same comb
paths.

Sign-off command
----------------

``SIGNOFF OPEN nerine (not signed off): 26 passed; open: routing, slack, electrical``

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design, structure, size, equiv, placement, antenna, bench, grid, parasitics, corners,
       crossings, exceptions, constrained, sdc, macros, coverage, mutants, rtl, gatesim, power,
       ir, lvs, drc, goals, clocks, lock
     - pass (bench 16 of 16, gatesim 22 of 22, mutants with the same two survivors, power
       75.18 mW over the workload's line window, 14 exceptions with 3,136 of 53,824 endpoints
       excepted, LVS 26 of 26, DRC 3 of 3, hold +0.109 ns)
   * - slack
     - open, 53 of 54: setup -0.276 ns (func, slow, 3 of 16,009 endpoints, 0.363 ns in all);
       shift, recovery, removal, hold and the uplink pass
   * - electrical
     - open, 15 of 19: 3 slew and 3 capacitance pins at the slow corner, the same in both modes;
       none at typical or fast
   * - routing
     - open: the top-layer check counts the bond pads (``tool:`` row)

The paths that miss at the slow corner::

    -0.2756 u_cic_comb.word[2] to current[45]: _108219_ sg13g2_inv_1 on 189 fF (1.15 ns),
            _150623_ sg13g2_nand2_1 on 140 fF (1.20 ns), _150631_ sg13g2_a22oi_1 on 89 fF
            (1.62 ns, 1.31 ns slew at the flop)
    -0.0683 scan_lockup_7_15 (port-B link clock) to u_uplink_framer.unit_words[38]/SCD: the
            latch (sg13g2_dllrq_1, x 2445 um) drives 111 fF (0.86 ns) to wire9550
            (sg13g2_buf_16, x 2121 um), which drives 149 fF to the flop (x 1423 um)
    -0.0189 two further paths into the comb's current word

The electrical misses are three ``A_BIST_ADDR`` pins of ``u_comb_mem1`` (0.774 ns against
0.595 ns), a hold cell's output (``hold7871``, 332 fF against 300 fF), the lane 1 NCO's
``freq_frame[22]`` output (314 fF) and one gate (313 fF).

The comb's current word is computed at the end of long nets, because its select and data
fanout trees spread across the comb's array, and some of them detour (the output of ``_150623_``
extracts 137 fF at the slow corner, where the scaled placement estimate gives 52 fF). Each round
routed the whole die again, and the trial in the run record "ECO with an incremental route" shows
what that cost: on the same repairs of round 1, routing only the changed nets left -0.034 ns for
round 2 to start from, where the whole-die routing had left -0.264 ns. The lockup latch sits beside the last flop of its chain
segment, a port-B read register of ``u_line_mem3`` at the east side, and the chain then hops
1,020 um west to the framer. The path is timed in the functional mode as well, because the scan
flop's data-to-scan-input arcs do not depend on the scan enable, and the repair left the latch
itself on 111 fF. Both are causes for the next round: a placement that keeps the comb's select
logic together, and chain hops after a lockup latch kept short by the stitcher.

Supply pads
-----------

The south pads now have bars of their own to the core ring (``flow/pdn.tcl``). LVS (26 of 26)
and DRC (3 of 3) pass with them, and the TopMetal2 spacing script finds the one new short run
(2.0 um over 13.33 um at the VSS pad ``u_pad_s02_vss``) within the rule. At the workload's power
the south pads deliver 5.6 to 8.8 mA each (0.7 to 1.4 mA before), and the static drop fell from
0.473% to 0.377% on VDD and from 0.309% to 0.251% on VSS.

Project scripts
---------------

``signoff scripts: 8 passed, 1 failed (floorplan)``

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - EM
     - pass, worst wire VDD Metal1 at (994.3, 366.7) um, 21.6% of the limit at the workload's
       power (27.0% at 1.25 x)
   * - floorplan
     - fail on utilization: 55.7% of 1.749 mm2 free, 0.975 mm2 of cells, against 52% +- 1; every
       other item passes
   * - reset x-check, scan flush, memory BIST on the final netlist, signal layers, TopMetal2
       spacing, clock trunk
     - pass (8 chains of 907 and 908 bits; March C- on every port, the stuck bit found)

A third ECO round was tried on this run's routed database, as a trial only (below).

``make views`` ran afterwards in the same checkout and read back all 11 views (the netlist with its
SPEF and SDC times to -0.276 ns at the slow corner, as sign-off). Its dependence on the final stage
merged and filled the stream again; the new stream equals the signed-off one record by record
apart from the dates in its library and structure headers. ``make power-integrity`` then ran on
this run's outputs (its activity step while sign-off ran): EM PASS, worst wire 21.6% of the DC
limit at the workload's power and worst via 3.6%, a VDD TopVia2 array of 20 cuts in the new bar at
``u_pad_s03_vdd`` (1094.2, 322.4 um).

Trial: a third round
--------------------

A third ECO round ran on a copy of this run's routed database (``ECO_ROUND=3``, five threads),
followed by the final stage and the sign-off command's slack, electrical and clocks checks alone.
Its setup session read -0.276 ns, 3 slew and 3 capacitance misses on the extraction, the same as
sign-off, and reached -0.068 ns with 43 cell changes, where the lockup latch's path stopped the
repair. The shift session found nothing, the hold session buffered 6 cells (-0.157 to +0.106 ns)
and the recover session changed none.

.. list-table::
   :header-rows: 1

   * - figure
     - release run (two rounds)
     - third round (trial)
   * - setup, func, slow
     - -0.276 ns, 3 endpoints, 0.363 ns in all
     - -0.183 ns, 3 endpoints, 0.328 ns in all
   * - worst paths
     - comb -0.276, lockup latch -0.068, line memory 4 port B -0.019
     - comb -0.183, lockup latch -0.081, line memory 4 port B -0.064
   * - slew and capacitance at the slow corner
     - 3 and 3
     - 3 and 2
   * - hold (fast)
     - +0.109 ns
     - +0.116 ns
   * - clocks
     - pass
     - pass

A third round gains 0.09 ns on the comb's path, and the same three endpoints stay open, so more
rounds of the same kind are not the fix. The repair stops at the lockup latch's path before it
has given the comb's paths their margin, and the routing that follows takes part of what it gave.
