Release run of release 1.1
==========================

``make signoff NUM_CORES=10`` on a clean checkout of commit ``f20a7e6``, which adds the
falling-edge clock taps of the shift session (run record "Port skew of a falling-edge register")
to the flow of round eight. Every stage ran, from synthesis to the stream, and the sign-off
command and the project's scripts followed, in 3 h 24 min. The activity run for the
power-integrity reports shared the machine during sign-off. The command ended::

    SIGNOFF OPEN nerine (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The only open check is the top-layer row of routing, which stands in the pending list with a
reason that starts with ``tool:``. It was tried again in this run and counted the same 42 nets,
all of them bond-pad ports on TopMetal2::

    fail top_layer: 42 nets above Metal5: adc_clk on TopMetal2 at 105.000 1349.000 um, adc_data[0] on TopMetal2 at 105.000 690.000 um, ...

The project's own check of the routed database passed::

    signal layer check: PASS (no signal or clock wire above Metal5)

ECO
---

Global route and detailed route gave the figures of round eight (+0.099 ns setup and +0.065 ns
hold at global route, -0.178 ns setup after detailed routing). The three ECO rounds repeated those
of the trial on round eight's detailed route line for line::

    [INFO FLW-0070] eco setup round 1 on the extracted wires: setup -0.178 tns -1.642 slew 75 capacitance 35
    [INFO FLW-0073] eco setup round 1 after the repair: setup 0.099 slew 0 capacitance 0
    [INFO FLW-0070] eco shift round 1 on the extracted wires: hold -0.741 hold_tns -6.924 clock_spread 1
    [INFO FLW-0080] eco shift round 1: u_core.u_line_b_clk_switch.b_enable$_DFF_NN0_/CLK clocked from clknet_3_4_0_core_clk_tree7439_regs at 3.413 ns, mean 2.918 ns
    [INFO FLW-0073] eco shift round 1 after the repair: hold 0.150 clock_spread 0
    [INFO FLW-0070] eco setup round 3 on the extracted wires: setup 0.042 tns 0.000 slew 0 capacitance 0
    [INFO FLW-0070] eco hold round 3 on the extracted wires: hold 0.036 hold_tns 0.000

Timing and clocks
-----------------

Every setup, hold, recovery, removal, gating and port check passed in both modes at every corner,
and no slew, capacitance or fanout limit is exceeded. The worst paths are the same two as in the
trial::

    setup/func/slow_1p08V_125C | 0.041621 ns (at least 0), scan_lockup_7_15/Q to u_core.u_link_reset.rst_out$_DFF_PN0_/SCD
    hold/func/fast_1p32V_m40C | 0.036471 ns (at least 0), u_core.u_cic_comb.comb2_q[2]$_DFF_PN0_/Q to u_core.u_comb_mem1.u_macro/A_DIN[2]
    port_skew/shift/slow_1p08V_125C/core_clk | 1.0293 ns (at most 1.2), u_core.u_line_b_clk_switch.a_enable$_DFF_NN0_/CLK at 3.945, mean 2.916; 0 of 7259 port registers over

The worst setup path is a scan hop into the scan input of the link reset synchronizer's output
flop. Its margin is thin, since the setup repair could not shorten the hop further by sizing. The
shift-mode port skew now rests on ``a_enable``, the other falling-edge register of the port-B
clock switch, 0.17 ns inside the limit.

Project scripts
---------------

The sign-off script counted eight of its nine steps passed, since the sign-off command's OPEN
verdict now passes its step. Of the eight project scripts, seven passed: EM (worst grid wire 17.1%
of the DC limit at the workload's power, VDD Metal1 at (993.64, 366.66), which is 21.3% against 50%
at 1.25 x), four-state reset, scan flush (8 chains of 908 and 907 bits, 16 lockup latches), memory
BIST on the final netlist (the fault case found the stuck read bit of ``u_line_mem5`` port B),
signal layers, clock trunk and TopMetal2 spacing. The floorplan check failed on utilization alone,
as in round eight::

    check utilization: FAIL (54.9% of 1.748 mm2 free, 0.961 mm2 of cells, target 52.0 +- 1.0)

.. list-table::
   :header-rows: 1

   * - figure
     - round eight (``2fe6397``)
     - release 1.1 (``f20a7e6``)
   * - sign-off verdict
     - FAIL, slack, clocks and electrical failed, routing open
     - OPEN, routing open (tool row)
   * - setup, worst of every mode and corner (sign-off)
     - +0.015 ns
     - +0.042 ns
   * - hold, worst (sign-off)
     - +0.046 ns
     - +0.036 ns
   * - port skew, shift, slow
     - 1.533 ns (limit 1.2)
     - 1.029 ns
   * - clock slew at typical
     - 131.0 ps
     - 130.8 ps
   * - IR drop, VDD and VSS
     - 0.33% and 0.26%
     - 0.33% and 0.26%
   * - power in the workload's line window
     - 73.59 mW
     - 73.60 mW
   * - signal wire length
     - 3.49 m
     - 3.49 m
   * - project scripts passed
     - 7 of 8
     - 7 of 8
   * - cells on the final layout, utilization
     - 0.961 mm2, 54.9%
     - 0.961 mm2, 54.9%

The hand-off views (``make views``), the power-integrity reports and the analog corner's supply
figures were made from this run's layout and parasitics, and all passed. The views' timing read
back equals sign-off's in every mode and corner.

Open after this run: the top-layer tool row and the utilization band, both in the pending list.
Not checked: the stopped-clock reset of test mode, which the testbench does not exercise.
