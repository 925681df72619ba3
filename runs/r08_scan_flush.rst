Scan shift simulation
=====================

The shift simulation (``scripts/scan_flush.sh``) read every scan output as 0 on a correctly
stitched netlist. The kit's Verilog flops, latch and clock gate read their pins through the
``delayed_*`` nets of their ``$setuphold`` checks, and Verilator drops specify blocks
(``SPECIFYIGN``), so no sequential cell ever changed state. A single flop shifting 1, 0, 1 gave
Q = 0, 0, 0. With the delayed nets joined to the pins, chains 0 to 3 passed but chains 4 to 7
still failed, two bits early on chain 4, so the kit's sequential primitives were not used further.

The script now builds the cell models from the Liberty functions (``read_liberty`` in Yosys, typical
corner, standard cells and pads), with the clock gate ``sg13g2_slgcp_1`` written out because its
Liberty gives only a state table. Pad-ring cells without signal pins and the bond pads get empty
modules. The testbench gives each chain its own random stream and compares a full longest chain of
bits at every scan output (1,742 shift cycles, 6,968 bits). The C++ is compiled without
optimization, which took the build from 207 s to 84 s.

The same review found that the port-B clock switch leaves the port-B flops without a shift clock
after reset in test mode, and the RTL gained the test clock mux ``u_line_b_clk_mux`` (design review
table, "port-B clock in test mode").

.. list-table::
   :header-rows: 1

   * - netlist and chain list
     - result
   * - stitched placed netlist, kit models
     - FAIL, every output 0
   * - same, delayed nets joined to the pins
     - FAIL on chains 4 to 7
   * - same, Liberty models
     - PASS
   * - flow's placed netlist (8 chains of 871 and 870 flops, 9 lockup latches)
     - PASS (76 s)
   * - flow's clock-tree netlist with hold buffers
     - PASS (71 s)
   * - scan inputs of chains 2 and 6 swapped, chain 5's scan input tied to 0
     - FAIL, 453, 446 and 446 errors on chains 2, 5 and 6, none elsewhere
   * - chain list with one flop of chain 3 left out
     - FAIL, 430 errors on chain 3

The flush checks connectivity and length at zero delay, not hold timing, which the shift mode of
sign-off covers. Two flops swapped within one chain keep its length and pass the flush. The
floorplan check traces every chain from its scan-out pad back to its scan-in pad and compares the
order with the chain list, and it failed on a list with one flop of chain 3 left out ("traced 871
flops, listed 870").
