Port skew of a falling-edge register
====================================

The release run of closure round eight failed the port skew of the shift mode at one register
(run record "Release run of closure round eight")::

    fail port_skew/shift/slow_1p08V_125C/core_clk: 1.5326 ns (at most 1.2), u_core.u_line_b_clk_switch.b_enable$_DFF_NN0_/CLK at 4.45, mean 2.917; 1 of 7259 port registers over

``b_enable`` in the port-B clock switch is clocked on the falling edge, through a clock inverter
on a leaf of the core tree. Its clock path at the slow corner::

     1    0.043    0.243    1.221   21.221 v u_pad_s04_core_clk/p2c (sg13g2_IOPadIn)
     8    0.036    0.046    0.171   24.179 v clkbuf_leaf_392_core_clk_tree7439_regs/X (sg13g2_buf_8)
     1    0.003    0.036    0.047   24.227 ^ _168722__7446/Y (sg13g2_inv_1)

The pad's fall takes 1.221 ns where its rise takes 0.161 ns, so a register on the falling edge
stands about 1.06 ns after a register on the same leaf. The ECO's shift session moved only early
registers (buffers on their own branch), and it ran only when shift hold missed.

The shift session now measures every register's clock against the mean, with a falling-edge
register's arrival taken from its falling edge, and runs when a register is more than 1.1 ns off
even if hold is met. A register more than 1.1 ns late takes its clock from an earlier buffer of
its branch, one level at a time, through its own clock inverter where it has one, until it is
within 0.6 ns of the mean. The nets that it leaves and joins lose their wires and are routed
again with the round's other changes.

Trial
-----

A fourth ECO round with the change on the routed database of the release run of round eight
(five threads), then the final stage and the sign-off command's slack, electrical, clocks and
antenna checks::

    [INFO FLW-0070] eco shift round 4 on the extracted wires: hold 0.046 hold_tns 0.000 clock_spread 1
    [INFO FLW-0080] eco shift round 4: u_core.u_line_b_clk_switch.b_enable$_DFF_NN0_/CLK clocked from clknet_2_2_2_core_clk_tree7439_regs at 3.578 ns, mean 3.060 ns
    [INFO FLW-0073] eco shift round 4 after the repair: hold 0.121 clock_spread 0
    PASS  clocks       13 of 13 items passed, 138 s

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release run of round eight
     - with a fourth round and the change
   * - port skew, shift, slow / typical / fast
     - 1.533 / 1.277 / 1.077 ns
     - 1.021 / 0.957 / 0.871 ns (``a_enable``, the other falling-edge register)
   * - setup, worst
     - +0.015 ns
     - +0.016 ns
   * - hold, worst
     - +0.046 ns
     - +0.046 ns
   * - slew and capacitance pins over
     - none
     - none
   * - clock slew at typical
     - 131.0 ps
     - 131.6 ps

The slack and electrical checks of the trial failed only on the pending rows of its checkout,
which nothing under them failed.

The release flow's rounds
-------------------------

Synthesis through detailed routing repeats exactly from the same inputs, so the release flow with
the change differs from the run of round eight only in its ECO. The three ECO rounds of ``make
route`` (ten threads, as in the release run) were run again with commit ``f16e103`` from that
run's detailed route (``5_3_fillcell.odb``), then the final stage and the same four checks. The
first round's shift session moved ``b_enable``; the third round found nothing to repair and the
loop stopped::

    [INFO FLW-0080] eco shift round 1: u_core.u_line_b_clk_switch.b_enable$_DFF_NN0_/CLK clocked from clknet_3_4_0_core_clk_tree7439_regs at 3.413 ns, mean 2.918 ns
    [INFO FLW-0070] eco setup round 3 on the extracted wires: setup 0.042 tns 0.000 slew 0 capacitance 0
    [INFO FLW-0070] eco shift round 3 on the extracted wires: hold 0.036 hold_tns 0.000 clock_spread 0
    PASS  electrical   19 of 19 items passed, 66 s
    PASS  slack        54 of 54 items passed, 66 s
    fail pending/port_skew/shift/*: nothing fails under the pending row nerine:clocks:port_skew/shift/*: remove the row

Port skew in the shift mode was 1.029, 0.962 and 0.875 ns at the slow, typical and fast corners
(``a_enable``), setup +0.042 ns, hold +0.036 ns, clock slew at typical 130.8 ps, and no slew or
capacitance pin was over. The pending row of the port skew is removed.

Neither run started from a clean checkout, and DRC, LVS, IR, power and the project's scripts did
not run on their layouts. The next release run is expected to repeat the second one.
