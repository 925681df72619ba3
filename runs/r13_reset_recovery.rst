Recovery from the domain resets
===============================

Release run of the earlier pass (commit ``1078d9c``)::

    slack recovery/func/slow_1p08V_125C fail -2.0868 ns, u_core.u_link_reset.rst_out$_DFF_PN0_/Q to
      u_core.u_uplink_framer.unit_words[176]$_DFFE_PN0P_/RESET_B; 197 of 7256 endpoints miss

Cause
-----

The path shows the release of the link reset reaching its flops through a hold delay cell and a
chain of small fanout buffers, each driving long wires::

     2  315.8829    1.9874    1.9606    4.3812 ^ hold8020/X (sg13g2_dlygate4sd3_1)
     4  794.2621    2.5216    1.9017    6.8510 ^ fanout2857/X (sg13g2_buf_2)
     4  278.5412    1.7516    1.4825   11.2022 ^ fanout2828/X (sg13g2_buf_1)
     8  283.0446    1.7833    1.6495   12.8518 ^ fanout2827/X (sg13g2_buf_1)

The tree was sized on the placement's wire estimate, and the link domain spans both memory blocks
(port-B read registers) as well as the framer, so the routed wires were far longer.

Fix
---

The reset trees are buffered like any other net, but now on the extracted wires: the ECO's setup
session repairs slew and capacitance and the recovery checks with the rest (20% slew and
capacitance margin, 0.3 ns of setup margin). Recovery and removal stay timed to every flop, and
no exception was added.

.. list-table::
   :header-rows: 1

   * - run
     - recovery, func, slow
     - removal, worst corner
   * - release run, earlier pass
     - -2.087 ns (link reset, 197 endpoints)
     - pass
   * - closure trial (commit ``db6a291``)
     - -0.352 ns (core reset to the integrators, 40 endpoints)
     - +0.304 ns (fast)

The trial's remaining miss is on the core reset's tree to ``g_lane[1].u_cic_integrator``. Staged
local copies of the release in the RTL were not needed for the link domain; whether the core
domain needs them is decided by the release run (record "Release run of the closure").
