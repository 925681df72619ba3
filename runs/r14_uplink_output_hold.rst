Uplink output hold
==================

Release run of the earlier pass (commit ``1078d9c``), 5 pF board load::

    slack output_hold/func/fast_1p32V_m40C fail -0.18279 ns, u_core.u_uplink_framer.ul_valid$_DFF_PN0_/Q
      to ul_valid; 7 of 9 endpoints miss

Cause
-----

The forwarded ``ul_clk`` and the data leave on paths that do not track. The clock leaves from the
link tree's root through four tree buffers and the rise of its pad (1.61 ns at 5 pF, fast); the
data leave a leaf register and may fall (1.10 ns). At the fast corner the data's edge reaches the
pin before the clock's::

     2 5000.0000    0.9403    1.1009    2.0707 v u_pad_e09_ul_valid/pad (sg13g2_IOPadOut16mA)
     2 5000.0000    0.9784    1.6084    2.2329 ^ u_pad_e08_ul_clk/pad (sg13g2_IOPadOut16mA)
                                       -0.1828   slack (VIOLATED)

The flow's repair could not see it: with both corners loaded the forwarded clock takes the slow
corner's latency (ul_valid read -2.7 ns of hold in such a session). Timed one corner at a time on
the same layout, with the pad's specified 2 pF load, the margin shrank further: hold -0.40 ns at
the fast corner and -0.20 ns at the slow one, setup +4.5 ns and more.

Fix
---

The uplink data and ``ul_valid`` leave the core through three ``sg13g2_dlygate4sd3_1`` each (RTL
``output_delay``, commit ``3192e78``), held through the flow's buffer removal and repairs. Each
delay cell takes about 0.30 ns at the fast corner and 0.65 ns at the slow one, so the change at
the pins moves after the clock edge at every corner while the setup window keeps margin. The
interface document states the board's view.

.. list-table::
   :header-rows: 1

   * - run
     - output hold, fast
     - typical
     - slow
   * - release run, earlier pass (5 pF)
     - -0.183 ns
     - -0.049 ns
     - pass
   * - same layout at 2 pF, one corner a session
     - -0.40 ns
     -
     - -0.20 ns
   * - closure trial (2 pF, commit ``db6a291``)
     - +0.567 ns
     - +1.044 ns
     - +1.988 ns

The uplink setup at the pins passed in the trial with 1.47 ns at the slow corner (``ul_data[0]``),
3.13 ns at typical and 4.02 ns at fast.
