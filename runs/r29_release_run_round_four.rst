Release run of closure round four
=================================

``make signoff NUM_CORES=12`` in a checkout of commit ``38310dc``, moved to commit ``46a88fd``
before the sign-off command started (the bench's two new runs; no flow file differs). The build
folder held the files of the release run of closure round three, with older dates than every
source of the new checkout, so every stage ran again from synthesis. The checkout has no
``../shared`` beside it, so the command's lock check read not applicable; the lock was checked in
the project checkout.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis to clock trees
     - 09:12 to 09:19; the same netlist, placement and trees as the run of ``9522f0e``
   * - global route
     - gate report -0.405 ns setup (slow, TNS -0.79), -0.003 ns hold (fast), 55,529 cells,
       0.961 mm2; gate passed (17.7 minutes)
   * - detailed route
     - 0 violations (34.5 minutes)
   * - ECO setup session
     - 7 clock buffers made ``sg13g2_buf_16``; -1.093 ns (TNS -4.73), 86 slew and 16 capacitance
       misses extracted; 140 buffers in 170 nets, 524 cells; +0.297 ns on the estimate
   * - ECO shift session
     - hold -0.800 ns; 4 buffers on the clock branch of ``u_line_mem4.b_read_done``; 376 hold
       buffers, 1,217 cells; +0.150 ns
   * - ECO hold session
     - hold -0.529 ns; 7 hold buffers, 31 cells; +0.123 ns
   * - ECO recover session
     - setup +0.263 ns, 1 cell; +0.124 ns
   * - ECO detailed route
     - jumpers on the guides, 0 violations, antennas 1 net, then 0 (37 minutes)
   * - final stage and sign-off
     - fill and stream by 10:55; sign-off 10:55 to 11:52

The session figures are the same, to the digit, as those of the ECO tried on the detailed route of
``9522f0e`` (run record "ECO on the extraction"), since every stage before it gave the same
result.

Sign-off command
----------------

``SIGNOFF FAIL nerine (not signed off): 24 passed; failed: clocks; open: routing, slack, electrical``

The clocks check failed on its pending row alone: "nothing fails under the pending row
nerine:clocks: remove the row". Clock slew and port skew pass in both modes, so the row is gone.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design, structure, size, equiv, placement, antenna, bench, grid, parasitics, corners,
       crossings, exceptions, constrained, sdc, macros, coverage, mutants, rtl, gatesim, power,
       ir, lvs, drc, goals
     - pass (bench 16 of 16, gatesim 22 of 22, coverage 99.6% of lines and 99.5% of branches,
       mutants 96.7% and 95% with two survivors, IR 0.473% on VDD and 0.309% on VSS, power
       75.11 mW over the workload's line window, 14 exceptions with 3,136 of 53,824 endpoints
       excepted, LVS 26 of 26, DRC 3 of 3)
   * - clocks
     - 13 of 14: every clock slew and port skew item passes; the pending row had nothing under it
   * - slack
     - open, 53 of 54: setup -0.653 ns (func, slow, 14 of 16,009 endpoints, 2.856 ns in all);
       worst hold +0.082 ns; shift, recovery, removal and the uplink pass
   * - electrical
     - open, 13 of 19: 11 slew and 19 capacitance pins at the slow corner (21 in shift), 4
       capacitance pins at typical, none at fast
   * - routing
     - open: the top-layer check counts the bond pads (``tool:`` row)

The worst setup paths at the slow corner run through the repair's fanout buffers::

    -0.6530 u_cic_comb.phase[0] to current[45]: fanout9602, fanout4574, fanout3014 to 3012
            (sg13g2_buf_1, 0.52 to 0.80 ns each), _150631_ sg13g2_a22oi_1 on 101 fF (1.31 ns)
    -0.4772 g_lane[0].u_nco.phase[22] to a_cos[3]: fanout4596 sg13g2_buf_1 on 152 fF (0.96 ns),
            _106500_ sg13g2_nor2_1 on 130 fF (1.45 ns), _107051_ sg13g2_a21oi_1 (1.27 ns)

Capacitance scale
-----------------

The ECO's own timing of the routed layout read +0.053 ns with 3 slew and 4 capacitance misses at
the slow corner. The sign-off command extracts with the same rules and the same via resistances,
and its SPEF differs from the ECO's in one line::

    < *C_UNIT 1 PF
    > *C_UNIT 1.12 PF

The command reads the kit's nominal rules with their capacitance times 1.12 at the slow corner and
0.88 at the fast one. The final database, timed with the project's constraints, reads -0.653 ns
(TNS -2.86 ns), 11 slew and 19 capacitance misses with the command's SPEF and +0.053 ns, 3 and 4
with the ECO's. The first attempt at the cause, metal fill, was wrong: fill placed before the
extraction left it unchanged (-1.093 ns before the ECO, as without fill), because the extraction
does not read fill shapes. Commit ``195e1ea`` scales each corner's copy of the extraction in the
ECO, and the run record "ECO on the extraction" gives its trial on this run's detailed route.

Project scripts
---------------

``signoff scripts: 7 passed, 2 failed (signoff floorplan)``

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - EM
     - pass, worst wire VDD Metal1 at (994.3, 366.7) um, 21.7% of the limit at the workload's power
   * - floorplan
     - fail on utilization: 55.6% of 1.749 mm2 free, 0.972 mm2 of cells, against 52% +- 1; every
       other item passes
   * - reset x-check, scan flush, memory BIST on the final netlist, signal layers, TopMetal2
       spacing
     - pass (8 chains, 7,264 bits, 0 errors; March C- on every port, the stuck bit found)
   * - clock trunk
     - pass, 253.4 of 304.6 um on Metal5 or TopMetal1 (83.2%)

The final layout holds 1,843 delay cells (7,033 in the release run of closure round three), and
the cell area fell from 1.059 to 0.972 mm2.

``make views`` ran afterwards on this run's outputs and read back all 11 views (the netlist with
its SPEF and SDC times to -0.653 ns at the slow corner, as sign-off). ``make power-integrity`` ran
on this layout after the run (activity of every bench run on the final netlist, then the power,
drop and EM tables): power 75.11 mW in the workload's line window, 98.69 mW in the first BIST run,
worst grid wire 21.7% and worst via 3.5% of the DC limit at the workload's power, EM PASS.
