Clock entries into the memory channels
======================================

The first full pass left two causes behind most of its timing misses (run record "First full
pass"): the eight wrappers' write registers merged into one set, and clock branches that reach
their sinks round the memory blocks. Both were fixed, the test clocks were moved ahead of the core
tree, and the flow was run to a detailed route on the new RTL. All figures are from the stage
reports, which read the committed constraints one corner at a time.

Write registers
---------------

The wrapper now loads its write address and data only when its own memory is written, so the
registers are no longer equal and synthesis keeps one set beside each memory. Bench, coverage and
mutants pass on the change (``signoff run --only lock,design,bench,coverage,mutants``). The
placed cell area rose from 0.859 to 0.882 mm2 (54.3% of the free area, floorplan check).

Clock trees
-----------

The first tree stage of this run showed why a branch detours. A tree buffer that lands over a
block is legalized into its channel, and its loads outside are reached through the channel's
mouth::

    clknet_7_85_0_core_core_clk_regs  drv clkbuf_7_85_0 in the SE channel, loads outside and inside
    net7343                           drv wire7344 (the core root's wire buffer) in the SE channel

``flow/clock_prepare.tcl`` now gives each clock net's pins inside a block a buffer of its own at
the channel mouth, so the tree builder builds a subtree inside the channel, and
``flow/clock_repair.tcl`` moves out of the blocks any clock buffer that serves no pin there
(the core root's wire buffer, three other buffers). A buffer of the builder's own list at the mouth
made it skip the whole core net (``CTS-0105``), so the entries are ``sg13g2_buf_16``.

On the first tree with the entries, the builder cloned the link clock mux and left the clone's
core clock input open (``clone_1_u_core.u_link_clk_mux.u_mux``, input ``A1`` on no net), a clock
cell whose sinks it saw in clusters far apart. Every test clock mux now drives its tree through a
buffer beside it, and no clone appears.

In shift mode the adc and link trees hung on a leaf of the core tree through their muxes, so their
flops took the core tree's latency on top of their own. The muxes' core inputs now take the clock
beside the trunk buffer, ahead of the core tree's root. At the fast corner the shift latencies
after the tree were 1.7 to 1.9 ns at the core registers, 1.3 to 1.8 ns at the adc registers and
1.9 to 2.6 ns at the framer. Each clock gate is placed at the middle of its registers before the
tree; before, one drove 160 fF to its tree's root at a slew of 1.0 ns.

.. list-table:: Flow to global route, stage reports
   :header-rows: 1

   * - stage
     - first full pass
     - this run
   * - tree, setup (slow)
     - not recorded
     - -0.208 ns (TNS -1.38)
   * - tree, hold (fast)
     - not recorded
     - -0.295 ns, the uplink outputs, which the flow does not repair
   * - global route, setup (slow)
     - -3.224 ns (TNS -28.94)
     - -0.778 ns (TNS -5.33)
   * - global route, hold (fast)
     - -2.087 ns (TNS -276.35)
     - -0.260 ns (TNS -1.51)
   * - global route, cells and area
     - 54,839, 0.921 mm2
     - 56,130, 0.944 mm2
   * - overflow
     - 0
     - 0 (17.3% usage)

The worst setup path at global route is a port-B read of ``u_line_mem4`` whose register the
placer left 400 um from its pin, outside the northwest block, behind two wire buffers::

     1    0.018    0.082    7.876   12.461 ^ u_core.u_line_mem4.u_macro/B_DOUT[23]
     2    0.527    0.161    0.206   12.667 ^ wire1892/X (sg13g2_buf_8)
     1    0.031    0.126    1.300   13.967 ^ wire1891/X (sg13g2_buf_4)
                                    -0.778   slack (VIOLATED)

The read-register move sees only two gates past the pin, so it missed this register.

Detailed route and antennas
---------------------------

The global route above was taken through detailed routing with the flow's scripts (0 violations
after eight rounds, 28,089 at the first, 23.6 minutes on 10 threads). 26 nets were over the antenna
ratio, with a margin of 50% in the repair at global route (20% in the first pass). The worst reached
a ratio of 480 against 200, on long segments that the router still ran on Metal2 and Metal3 below
the diodes. With the filler cells taken out, one more repair and routing pass on that database
inserted 52 diodes and left 1 net, with the router back at 0 violations (465 s). The flow now runs
up to two such rounds after detailed routing (``flow/route_antennas.tcl``).

Tries that were dropped
-----------------------

* Read registers found through the wire buffers: 982 cells moved into the channels (549 before),
  and the global route overflowed in the northwest channel while it dropped the tree's spacing
  rule from the channel subtrees one net at a time. With the buffers removed (154) and no spacing
  rule on clock nets, 828 cells moved and the route still overflowed there (1,084 edges after 30
  rounds). Moving only the registers behind wire buffers that lie over 300 um from their pins
  still moved 279 cells (154 buffers removed), and the route overflowed again (1,377 edges). The
  move is back to direct cones, and the tree no longer gets the spacing rule.
* A flow-only hold check of 1 ns on every crossing, in place of the shift mode's hold checks:
  2,288 hold cells, some on the FIFO read mux that core paths share, and setup fell to -1.85 ns
  (-0.70 ns on ``u_frame_align.smp_data``). Dropped. The shift mode's hold misses across the trees
  stay open.
* A full false path from the scan inputs to the SCD pins in func, so that the shift mode's hold
  delay would fit behind the 5 ns ADC input delay: sign-off's ``constrained`` check requires a
  bound on every crossing, and its limits allow no maximum delay over 10 ns. The scan inputs keep
  one period without a hold check, and the flow's hold check for them keeps that bound.

Not done in this run: the sign-off command on the routed database, hold repair after global
route, and the shift-mode hold repair.
