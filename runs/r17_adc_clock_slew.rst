Clock slew at the ADC input flops
=================================

Release run of the earlier pass (commit ``1078d9c``)::

    clocks slew/func/typ_1p20V_25C fail 192.77 ps (at most 150),
      u_core.u_adc_capture.pad_data[15]$_DFF_PN0_/CLK; 3 of 7265 pins over

Cause
-----

The 17 ADC input flops are fixed in a column along the west core edge, beside their pads, from
y = 1266 to 2086 um. The tree builder drove the column from one ``sg13g2_buf_8`` at (506, 1520) um
whose net ran 820 um along the edge to five leaf buffers and two of the flops (330 fF); the flops
at the column's ends saw the slowest edges::

    net clknet_3_5_1_u_core.adc_clk
    clkbuf_3_5_1_u_core.adc_clk/X 506.4 1519.56 slew 0.173
    u_core.u_adc_capture.pad_data[15]$_DFF_PN0_/CLK 360.0 2086.56 slew 0.193
    u_core.u_adc_capture.pad_data[7]$_DFF_PN0_/CLK 360.0 1266.3 slew 0.180

Fix
---

Before the tree is built, each run of five neighbouring input flops gets an ``sg13g2_buf_16`` of
its own beside it (``adc_input_clock``, four for 17 flops), and the tree builder drives those
four. In the trial the clock slew at every register clock pin met the limit at typical (worst
120.9 ps, an ``u_mbist`` flop), and the ADC flops' port skew stayed at 0.14 ns (slow).

.. list-table::
   :header-rows: 1

   * - run
     - clock slew at typical
     - ADC port skew, slow
   * - release run, earlier pass
     - 192.8 ps (3 pins over)
     - 0.160 ns
   * - closure trial (commit ``db6a291``)
     - 120.9 ps (none over)
     - 0.144 ns

The change moved the ADC flops earlier in shift mode, where every flop takes the core clock: the
port skew of the shift mode at the slow corner rose to 1.34 ns against its 1.2 ns limit (ADC
input flop ``pad_data[3]`` at 1.77 ns against a mean of 3.12 ns; 1.16 ns in the earlier release
run). The ADC tree is fed beside the core clock's trunk in test mode and is shallower than the
core tree. A delay on the ADC test clock feed, which exists only in test mode, would lift the ADC
domain to the core tree's latency in shift without touching the functional timing; it needs the
tree stage again and is listed as open.

The trial also showed one clock pin over its slew limit at the fast corner: ``A_CLK`` of
``u_comb_mem1`` (0.80 ns against the macro's 0.38 ns), on a leaf buffer that drives both comb
memories' clock pins 784 um apart (468 fF). The tree builder clusters macros' clock pins apart
from the registers; a cluster of one macro each would give each comb memory its own leaf.

The shorter ADC tree also takes setup margin from the ADC bus at the pins: in the trial the worst
was +0.14 ns at ``adc_data[7]`` (func, slow), against +1.48 ns in the earlier release run. It
passes, with little to spare.
