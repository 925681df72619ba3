Release run of closure round seven
==================================

``make signoff NUM_CORES=10`` on a clean checkout of commit ``92996cb``, which adds the buffering
of slow gates on the paths that still miss setup after the ECO's repair and runs three ECO rounds
(run record "Buffering of routed paths in the ECO"). Synthesis, placement, the clock trees, global
and detailed routing repeated the release run of round six exactly (+0.010 ns of setup at global
route on 55,530 cells), so the two runs differ from the ECO on. The run started at 21:54.

The ECO's rounds::

    [INFO FLW-0070] eco setup round 1 on the extracted wires: setup -3.684 tns -28.220 slew 134 capacitance 45
    eco: path driver _165029_/Y (sg13g2_nand2_2) buffered
    [INFO FLW-0073] eco setup round 1 after the repair: setup 0.252 slew 0 capacitance 0
    [INFO FLW-0070] eco setup round 2 on the extracted wires: setup -0.874 tns -1.362 slew 2 capacitance 2
    [INFO FLW-0073] eco setup round 2 after the repair: setup 0.312 slew 0 capacitance 0
    [INFO FLW-0070] eco setup round 3 on the extracted wires: setup -0.239 tns -0.239 slew 0 capacitance 0
    [INFO FLW-0073] eco setup round 3 after the repair: setup 0.313 slew 0 capacitance 0
    eco: round 3 routed incrementally after 7 cell changes

The sign-off command's slack and electrical checks::

    fail setup/func/slow_1p08V_125C: -0.25676 ns (at least 0), u_core.u_cic_comb.word[1]$_DFFE_PN0P_/Q to u_core.u_cic_comb.current[45]$_DFFE_PN0P_/D; 2 of 16008 endpoints miss, by 0.3255 ns in all
    fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst fanout7249/X 312.2 fF (at most 300)

.. list-table::
   :header-rows: 1

   * - figure
     - round six (``2a73c51``)
     - round seven (``92996cb``)
   * - setup, func, slow
     - -0.226 ns, 2 endpoints, 0.356 ns in all
     - -0.257 ns, 2 endpoints, 0.326 ns in all
   * - worst path
     - ``u_line_mem4`` ``B_DOUT[9]`` to ``b_dout_reg[9]``
     - the comb's ``word[1]`` to ``current[45]`` (and ``current[44]``, -0.069 ns)
   * - slew pins over
     - 0
     - 0
   * - capacitance pins over, slow
     - 1 in func, 2 in shift
     - 0 in func, 1 in shift (``fanout7249/X``)

The port-B read path of round six is closed. The comb's path is not: each round's setup session
repaired it on its own extraction (round 3 from -0.239 to +0.313 ns), and the route of the
round's changes undid it. On the final layout the path runs through fanout buffers of the comb's
word select (an ``sg13g2_buf_1`` on 239 fF at a 1.24 ns slew) and gates on 92 to 218 fF either
side of the comb row. Since the session read the path as met after its repair, the path
buffering had no missing endpoint to act on. The repair's estimate of the nets that it changes
does not see the detours round the comb row, so the last round's route decides the result.
``fanout7249`` drives a fanout tree north of the comb row. Its net is constant in the
functional mode, where the ECO's slew and capacitance sessions run, and is checked only in the
shift mode.

Next: a crossing through the comb row (the two comb memories are a 1,589 um wall across the middle
band with one 20 um gap), or the comb's select logic kept on one side of it; the routed-net
buffering run with the shift constraints as well.

Hold met at every corner in both modes, +0.033 ns at worst (shift, fast). The sign-off command
ended::

    SIGNOFF OPEN nerine (not signed off): 26 passed; open: routing, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

with DRC, LVS, antennas, IR, power (75.01 mW), gate-level simulation and the rest passing, 0.973
mm2 of cells, and routing open on its top-layer row alone. The project's scripts ended::

    signoff scripts: 8 passed, 1 failed (floorplan)
    check utilization: FAIL (55.6% of 1.749 mm2 free, 0.973 mm2 of cells, target 52.0 +- 1.0)

The hand-off views and power-integrity reports were not made from this run.
