Closure round two: trials
=========================

Changes taken from the release run of the closure, each at the cause that its report shows, and
the trials that tested them before the next release run. The trials ran beside each other on one
machine, so their times are not comparable.

Changes
-------

.. list-table::
   :header-rows: 1

   * - class
     - cause in the release run
     - change
   * - setup -3.14 ns
     - hold delay of the shift-mode repair on the scan input pads' nets, which also carry the ADC
       inputs, for chain heads far from their pads (``adc_data[5]`` to
       ``u_line_mem2.write_data[4]/SCD``, and ``pad_data[5]/D`` behind the same 12 delay cells)
     - each chain starts at the input flop of its own scan input pad
       (``flow/scan_stitch.tcl``)
   * - setup -2.85 ns
     - one write enable (``wr_men``) for the eight memories, fanned out to both blocks through one
       buffer tree, with a ``sg13g2_buf_1`` driving 643 fF
     - each memory takes its enable from its own one-hot bit (``rtl/line_writer.v``,
       ``rtl/nerine_core.v``); bench, coverage and mutants pass again
   * - setup -1.29 ns, port B of ``u_line_mem4``
     - its 32 read registers sit 1.2 mm from the memory behind four repair buffers, on the core
       tree, clocked 1.0 ns before the memory
     - read registers join their memory's channel subtree, traced through repair buffers
       (``flow/clock_prepare.tcl``)
   * - crossings
     - chain 0 left ``u_adc_reset.rst_meta`` through a lockup latch
     - every synchronizer first stage is moved ahead of a flop of its own clock net
   * - port skew 1.32 ns (shift)
     - the ADC tree is 1.3 ns shallower than the core tree in test mode (1.78 ns against a mean
       of 3.10 ns at the slow corner)
     - two delay cells on the ADC mux's test input
   * - clock slew at fast
     - both comb memories on one leaf, 805 um apart
     - a buffer beside each comb memory's clock pins
   * - hold -0.046 ns (shift, fast)
     - the second routing after a 0.1 ns margin
     - 0.2 ns in the ECO's shift session
   * - 173 slew, 72 capacitance
     - the ECO's new global route of the whole die took other paths round the memory blocks
     - changed nets routed globally in increments, the rest keep their guides, and the detailed
       route follows them
   * - DRC, LVS
     - the seal ring's axes swapped (run record "Seal ring at the die's outline")
     - ring drawn at the die's outline and checked

Release run at commit ``ee5589a``
---------------------------------

``make signoff NUM_CORES=12`` on a clean checkout, with the comb memory clock buffer (commit
``9f3800d``) pulled before the tree stage. Two earlier starts stopped in the floorplan: the
technology mapper now takes eight ``sg13g2_dlygate4sd2_1`` cells as buffers, and the check of the
27 uplink delay cells counted every delay cell; it now finds them by name.

The run stopped at its own gate after global routing::

    route gate slow: FAIL (setup at least -0.5 ns, hold at least -0.1 ns)
    u_core.g_lane[0].u_nco.a_cos[2]$_DFF_PN0_/D   11.91   13.70   -1.78 (VIOLATED)

The NCO logic of lane 0 stood in the northwest block's pin channel, and its net to ``a_cos[2]``
left the channel through its west mouth (``sg13g2_o21ai_1`` driving 0.35 pF). The repair on the
global route had not flagged it, because the net took that path only in the incremental route
after the repair. The port-B read of ``u_line_mem4`` read -0.50 ns.

Trial: channel density in global placement
------------------------------------------

A partial placement blockage held each memory channel to 35% of its sites during global
placement, and the read register moves traced through repair buffers. The channels then held
6,000 to 7,000 um2 of other units' cells after global placement (30,000 to 47,000 before), and
the read register script moved 1,526 registers and gates to their pins (333 before). Global
routing failed::

    [ERROR GRT-0116] Global routing finished with congestion.
    Total   3152756   779857   24.74%   7 / 7 / 3818

The overflow lay at the channel mouths and in the 60 um strip west of the northwest block, and
over the pad ring beside it, where the moved read registers' outputs leave the channel. Neither
change was kept; which of the two caused the overflow was not separated.

Trial: two repair rounds at global route
----------------------------------------

On the release run's placement, with the read registers traced through up to five gates:

.. list-table::
   :header-rows: 1

   * - point
     - setup (ns)
     - slew / capacitance misses
   * - before repair
     - -2.31
     - 115 / 36
   * - after the first round
     - -0.38
     - 3 / 2
   * - after the second round and antennas
     - -0.60
     -

The -0.60 ns was ``u_line_mem4.b_dout_reg[12]``, whose register was still on the core tree: the
path from its memory pin passed four buffers and two gates, one more than the trace followed.
The trace now passes any number of buffers, and all 32 of its registers join the channel subtree.

Trial: ECO along the guides
---------------------------

The new ECO ran on the release run's routed database (round 1 again, with the release run's
chains). Guides were kept for 43,769 of 56,098 nets; the shift session changed 12,591 cells on
this layout, whose chain heads were still far from their pads. The detailed route along the
guides started from 80,051 violations (26,746 with a new global route) and ended at 0, with one
antenna net repaired, in 95 minutes on six threads.

.. list-table::
   :header-rows: 1

   * - extracted, slow corner
     - before
     - after
   * - slew misses
     - 101
     - 45
   * - capacitance misses
     - 49
     - 12
   * - setup
     - -2.96 ns
     - -3.80 ns (the scan input and write-enable paths of the old layout, made worse by the
       shift session's hold buffers)

On the same layout the previous ECO went from 133 slew and 101 capacitance misses to 173 and 72
at sign-off.
