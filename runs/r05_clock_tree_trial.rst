Clock tree trial
================

The first clock-tree run took the repaired placement (comb macros then stacked at the east edge)
through ``make cts``: trees with the kit's fanout limit of 8 on clocks too, the core clock trunk,
then setup and hold repair on the built trees. Three problems stopped or spoiled the first
attempts.

The obstruction-aware tree builder treated each line-memory block with its pin channel as one
blockage and pushed the channel's leaf buffers outside the core::

    [ERROR DPL-0036] Detailed placement failed.   (52 cells: clkbuf_leaf_*, clkload*)

Building without obstruction awareness and legalizing the few buffers that land on a macro fixed
it (largest move 243 um). The core clock pad drove a 1.1 mm unbuffered wire to the tree root
across the southeast block (0.6 ns slew at the pad output). A trunk buffer is now placed in the
first row nearest the south pad and the pad-to-buffer net gets a non-default rule on Metal5 of
0.40 um width and 0.42 um spacing (twice the layer's minimum). The port-B clock switch's two
gates sat in the southeast channel, 1.3 mm from its output gate, so each branch ran a long wire
at 1.1 ns slew. The gates are now moved beside the output gate before the tree is built.

With both corners loaded in one session, the forwarded clocks took the slow corner's latency in
fast-corner checks (``ul_valid`` hold -2.9 ns in that session, +0.34 ns with one corner loaded),
so the flow reads the uplink outputs with one corner at a time.

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ns)
     - hold WNS (ns)
     - cells
     - area (mm2)
   * - slow
     - -0.069
     - +0.352
     - 56,049
     - 0.936
   * - fast
     - +2.733
     - +0.102
     - 56,049
     - 0.936

The tree has 2,115 clock buffers, 779 load cells that balance it and 1,019 hold cells. The macro
subtree reaches the SRAM clock pins 1.6 to 1.8 ns before the flops, which costs the SRAM input
paths setup and gives the read paths slack.

Global routing of that database did not converge and was stopped at the 24th extra iteration. The
floorplan's layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above) left about 3,900
overflowing gcell edges round the memory blocks after 15 rounds and sent nets out through the pad
ring, and the cell rails run on to the core ring fenced off the strip between core and pads on
Metal2 to Metal5. With the rails stopped at the core edge and the router given its own adjustments
(Metal2 and Metal3 at 0.3, Metal4 and Metal5 at 0.1), the next global route ended clean::

    Total          3042422        458379           15.07%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 4293684 um

Detailed routing has not been run yet.
