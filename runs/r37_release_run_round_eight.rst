Release run of closure round eight
==================================

``make signoff NUM_CORES=10`` on a clean checkout of commit ``2fe6397``, with the comb row under
the northwest block (run record "Comb row under the northwest block") and the ECO's shift session
buffering routed nets near their limits. Every stage ran, from synthesis to the stream, in 2 h
57 min (a CI run and a trial shared the machine for part of it). The command ended::

    SIGNOFF FAIL nerine (not signed off): 25 passed; failed: slack, clocks, electrical; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Slack and electrical failed only on their pending rows, which nothing under them failed any more::

    fail pending/*: nothing fails under the pending row nerine:slack: remove the row
    fail pending/*: nothing fails under the pending row nerine:electrical: remove the row

Every setup, hold, recovery, removal, gating and port check passed in both modes at every corner.
The worst setup path is a scan lockup latch's hop into the link reset synchronizer (+0.015 ns,
func, slow). No slew, capacitance or fanout limit is exceeded at any corner. The two rows are
removed.

ECO
---

Detailed routing left -0.178 ns, where round seven's had left -3.684 ns, and the rounds went::

    [INFO FLW-0070] eco setup round 1 on the extracted wires: setup -0.178 tns -1.642 slew 75 capacitance 35
    [INFO FLW-0073] eco setup round 1 after the repair: setup 0.099 slew 0 capacitance 0
    [INFO FLW-0070] eco setup round 2 on the extracted wires: setup -0.645 tns -6.590 slew 0 capacitance 1
    [INFO FLW-0073] eco setup round 2 after the repair: setup 0.031 slew 0 capacitance 0
    [INFO FLW-0070] eco setup round 3 on the extracted wires: setup -0.002 tns -0.002 slew 0 capacitance 0
    [INFO FLW-0073] eco setup round 3 after the repair: setup 0.019 slew 0 capacitance 0

The setup repair stops short of its 0.3 ns margin at scan hops into the scan inputs of the link
reset synchronizer's output flop (``u_link_reset.rst_out``) and of the ADC input flops, which it
could not shorten further by sizing. The shift session's buffering of routed nets found 20 pins
above 90% of their limit in rounds one and two and passed over all of them (pads, port nets or
clock nets). In round three shift hold was met, so that session had nothing to do.

Clocks
------

The new failure is the port skew of the shift mode::

    fail port_skew/shift/slow_1p08V_125C/core_clk: 1.5326 ns (at most 1.2), u_core.u_line_b_clk_switch.b_enable$_DFF_NN0_/CLK at 4.45, mean 2.917; 1 of 7259 port registers over
    fail port_skew/shift/typ_1p20V_25C/core_clk: 1.2773 ns (at most 1.2), u_core.u_line_b_clk_switch.b_enable$_DFF_NN0_/CLK at 3.133, mean 1.855; 1 of 7259 port registers over

``b_enable`` is clocked on the falling edge of the core clock, so its clock takes the pad's fall,
1.221 ns at the slow corner against 0.161 ns for the rise (the pad cell ``sg13g2_IOPadIn`` with
the port's 1 ns input transition). In round seven the same register stood 1.168 ns after a mean
of 3.143 ns. The new floorplan shortened the tree to most registers (mean 2.917 ns), while this
register's branch stayed as long. The ECO's shift session handled only registers that came early.
The fix and its trial are in the run record "Port skew of a falling-edge register".

Project scripts
---------------

Seven of nine passed: EM (worst grid wire 17.1% of the DC limit, VDD Metal1, worst via 3.5%),
four-state reset, scan flush (8 chains of 907 and 908 bits), memory BIST on the final netlist
(with the stuck read bit of ``u_line_mem5`` port B found), signal layers, clock trunk and TopMetal2
spacing. The floorplan check failed on utilization alone::

    check utilization: FAIL (54.9% of 1.748 mm2 free, 0.961 mm2 of cells, target 52.0 +- 1.0)

.. list-table::
   :header-rows: 1

   * - figure
     - round seven (``92996cb``)
     - round eight (``2fe6397``)
   * - global route, setup slow / hold fast
     - +0.010 / +0.021 ns, 0.961 mm2
     - +0.099 / +0.065 ns, 0.950 mm2
   * - setup after detailed routing, before the ECO
     - -3.684 ns
     - -0.178 ns
   * - setup, worst of every mode and corner (sign-off)
     - -0.257 ns, 2 endpoints
     - +0.015 ns
   * - hold, worst (sign-off)
     - +0.033 ns
     - +0.046 ns
   * - slew and capacitance pins over
     - 0 and 1 (shift, slow)
     - 0 and 0
   * - port skew, shift, slow
     - 1.168 ns
     - 1.533 ns (limit 1.2)
   * - clock slew at typical
     - 127.1 ps
     - 131.0 ps
   * - DRC, LVS, antennas, IR
     - pass (IR 0.37% VDD)
     - pass (IR 0.33% VDD, 0.26% VSS)
   * - power in the workload's line window
     - 75.01 mW
     - 73.59 mW
   * - signal wire length
     - 3.71 m
     - 3.49 m
   * - cells on the final layout, utilization
     - 0.973 mm2, 55.6%
     - 0.961 mm2, 54.9%

The hand-off views, the power-integrity reports and the analog corner's supply figures were not
made from this run.
