Shift-mode reset
================

Release run of the earlier pass (commit ``1078d9c``)::

    slack recovery/shift/slow_1p08V_125C fail -5.1798 ns, rst_n to
      u_core.u_line_mem4.a_dout_reg[17]$_DFFE_PN0P_/RESET_B; 6280 of 7256 endpoints miss
    slack setup/shift/slow_1p08V_125C fail -1.3092 ns, rst_n to ANTENNA_288/A; 4 of 23279 endpoints miss

Cause
-----

The shift constraints bounded ``rst_n`` at 10 ns from the pin to every reset pin, ignoring clock
latency, and cut its hold. The pad, the bypass and the reset trees to 7,256 flops take more than
that at the slow corner, and the bound was the project's own, not the tester's: in test mode
``rst_n`` is a tester input like the others, and the sign-off configuration already gives it 0 to
10 ns at the pin in shift.

Fix
---

In ``constraints/shift.sdc`` ``rst_n`` now has input delays of 0 and 10 ns against ``core_clk``,
so recovery and removal are checked against the 40 ns shift clock at every flop, and the
maximum-delay bound and the hold cut are gone. The shift mode holds no exception from ``rst_n``
now; its remaining exceptions are those of the straps. The trees are buffered by the ECO with the
rest.

.. list-table::
   :header-rows: 1

   * - run
     - recovery, shift, slow
     - removal, shift, worst
     - setup from ``rst_n``
   * - release run, earlier pass
     - -5.180 ns (6,280 endpoints)
     - not checked
     - -1.309 ns
   * - closure trial (commit ``db6a291``)
     - +3.508 ns
     - +0.405 ns (fast)
     - pass (shift setup +4.02 ns, from a strap)

The number of excepted endpoints is given for the release in the record "Release run of the
closure".
