Repair at global route
======================

The route trial stopped at the flow's own gate on one port-B read path (setup -1.06 ns) and on
fast-corner hold misses of up to -0.31 ns. Each was traced to its cause in the reports before the
flow was changed.

Port-B read path
----------------

The slow-corner report at global route showed the path from ``u_line_mem4`` to
``b_dout_reg[30]`` with the hold mux split in two, one gate beside the pin and one beside the
register 460 um away::

     1    0.037    0.109    7.893   11.930 ^ u_core.u_line_mem4.u_macro/B_DOUT[30]
     2    0.284    2.655    1.910   13.847 v _166525_/Y (sg13g2_nand2_1)
     1    0.004    0.360    0.363   14.525 ^ _166526_/Y (sg13g2_o21ai_1)
                                   -1.064   slack (VIOLATED)

The placer pulls some read data registers towards their loads, the BIST compare and the read
pipeline, and the antenna diode added after the repair put the NAND over its slew limit. The flow
now moves a read data register that lies more than 100 um from its pin, with the gates between
them, into the pin channel beside the pin before legalization (``flow/read_registers.tcl``).
Moving every register (1,773 cells) filled the channels so far that three long-wire buffers of
the design repair at global route found no free row within the legalizer's reach
(``DPL-0036`` on ``wire7641``, ``wire7769``, ``wire7771``), so only the distant ones are moved.

Hold after global route
-----------------------

Hold at the fast corner fell from +0.07 ns after the tree to -0.31 ns at global route. The capture
clock of the worst paths arrived 0.9 ns after the launch clock::

     2    0.37    0.04    0.07    1.79 ^ clkbuf_6_34_0_core_core_clk_regs/X (sg13g2_buf_8)
     4    0.48    0.07    0.76    2.55 ^ clkbuf_7_68_0_core_core_clk_regs/X (sg13g2_buf_8)
     8    0.04    0.07    1.17    3.72 ^ clkbuf_leaf_364_core_core_clk_regs/X (sg13g2_buf_8)

The tree builder had put ``clkbuf_7_68_0`` over the southeast memory block, and the legalizer
moved it into the block's pin channel at y = 843 um, while two of its four loads lie above the
block at y = 1,340 um. No routing layer crosses a memory north to south (Metal4 is blocked by the
macro and Metal5 runs east to west), and the channel is closed at its east end, so the branch
runs out of the channel's west mouth and back (0.48 pF). The placement estimate does not see the
detour. An obstruction-aware tree was tried and stopped in the tree stage's legalization
(``DPL-0036``).

A hold pass in a session of the fast corner alone, after the two-corner repair, first stopped in
its incremental route (``GRT-0183``, heap underflow on ``u_core.rd_data[124]``). With a full
route instead, the routes of the clock branches changed and hold went from +0.004 ns after the
repair to -0.91 ns after the route. A hold pass in the global route's own session was tried next. That session holds both corners,
and the two generated clocks behind the port-B switch take the slow corner's latency at the fast
one there, so the flow now leaves them out after the tree: ``core_clk`` and ``link_clk`` both pass
the switch and their pairings at port B are timed like the other crossings. The stage reports and
sign-off read the committed constraints, with the generated clocks. With the router's parasitics
the pass managed about ten moves a minute on 684 endpoints and was stopped. With the router's
parasitics written out and read back over the placement estimate it ran quickly, but stopped at
-1.725 ns on setup (``RSZ-0064``, 7 buffers), and the incremental route after it crashed
(signal 11 in ``grt::GlobalRouter::addDirtyNet``). Hold is therefore not repaired at global
route. The misses come from the tree's detours round the memory blocks, and the cure belongs in
the tree.

Design repair at global route
-----------------------------

The design repair legalizes its buffers as it goes, within 500 sites and 100 rows. A long-wire
buffer on a lane register's net (``wire7618``) landed at y = 2,419 um over the northwest block,
which is flush with the core's north edge, so no free row lay within reach (``DPL-0036``). The
flow now catches that stop, legalizes with a reach of 3,000 sites and 500 rows, and runs the repair
again. It took three rounds, about 25 minutes in all.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ns, slow)
     - hold WNS (ns, fast)
     - note
   * - route trial, global route
     - -1.064
     - -0.314
     - port-B read path, clock detour
   * - hold pass in a fast-corner session, then a full route
     -
     - -0.91
     - clock routes changed after the repair
   * - design and setup repair without hold, committed constraints, each corner in its own session
     - -3.224 (TNS -28.94)
     - -2.087 (TNS -276.35)
     - 54,839 cells, 0.921 mm2, no overflow; taken past the gate for the first full pass

The worst setup paths at the slow corner after this repair were the northwest block's write
address and data (``u_line_mem6`` ``A_ADDR[8]`` at -3.22 ns) and its port-B address (``B_ADDR[4]``
at -1.39 ns against its crossing bound). Synthesis merged the eight wrappers' write registers into
one set in ``u_line_mem0``, which drives both blocks across the die, so the plan's write register
at each block's channel does not exist in the netlist. The worst hold paths at the fast corner
were the framer's payload word (-2.09 ns), the comb's clear address (-1.33 ns) and port-B read
registers in the southeast block (-1.09 ns), each captured by a clock that arrives 3.4 to 4.1 ns
after the edge at the pad.