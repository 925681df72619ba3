Shift-mode hold from the scan inputs
====================================

Release run of the earlier pass (commit ``1078d9c``)::

    slack hold/shift/slow_1p08V_125C fail -2.975 ns, adc_data[0] to
      u_core.g_lane[0].u_cic_integrator.stage1_i[93]$_DFF_PN0_/SCD; 32 of 23237 endpoints miss
    slack hold/shift/fast_1p32V_m40C fail -1.4135 ns, adc_data[5] to
      u_core.u_cic_comb.staging[137]$_DFFE_PN0P_/SCD; 39 of 23237 endpoints miss

Cause
-----

The tester drives the scan inputs against the ``core_clk`` pin with no hold margin, and the first
flop of each chain takes its branch's full latency, about 3 ns at the slow corner. The flow
repaired hold only with the functional constraints, in which these paths are ADC-to-core
crossings bounded like any other.

Fix
---

Two repairs with the shift constraints, both in sessions of their own so that the functional
constraints stay untouched:

* after the tree stage's functional repair, ``flow/shift_repair.tcl`` repairs hold in shift mode
  at both corners on the placement's estimate. In the trial it found 360 endpoints (worst
  -2.99 ns) and inserted 750 hold buffers, most of them on shifts between tree branches;
* after routing, the ECO's shift session repairs the same checks on the extracted wires. On the
  earlier release layout it found 129 endpoints (worst -2.87 ns) and inserted 281 hold buffers.

The second repair came after the trial: the tree-stage pass alone met the scan inputs on the
estimate, but the routed trial still missed::

    slack hold/shift/slow_1p08V_125C fail -1.4149 ns, adc_data[5] to
      u_core.u_line_mem2.write_data[4]$_DFFE_PN0P_/SCD; 23 of 23273 endpoints miss

.. list-table::
   :header-rows: 1

   * - run
     - shift hold, slow
     - fast
   * - release run, earlier pass
     - -2.975 ns (32 endpoints)
     - -1.414 ns (39)
   * - closure trial, tree-stage pass only (commit ``db6a291``)
     - -1.415 ns (23)
     - -0.984 ns (45)

The functional slack after these repairs is read at the global route's gate and at sign-off. The
ADC input registers stay where they are.
