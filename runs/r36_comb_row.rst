Comb row under the northwest block
==================================

The release run of closure round seven ended with setup -0.257 ns at one functional endpoint,
``u_cic_comb.current[45]``, at the slow corner::

    Startpoint: u_core.u_cic_comb.word[1]$_DFFE_PN0P_
    Endpoint: u_core.u_cic_comb.current[45]$_DFFE_PN0P_
         8  239.1458    1.2358    0.9571    5.7712 v fanout9665/X (sg13g2_buf_1)
         3  218.1338    0.6231    0.9404    6.7116 ^ _108228_/Y (sg13g2_inv_4)
         1  114.5528    1.0823    1.0271   11.0240 v _150623_/Y (sg13g2_nand2_1)
         1   91.7618    1.2963    1.5150   12.5390 ^ _150631_/Y (sg13g2_a22oi_1)
                                           -0.2568   slack (VIOLATED)

The comb memories stood side by side one halo above the southeast block, pins north, and the
row (866 to 2455 um in x, 1258 to 1323 um in y) reached 200 um west of that block. Of the comb's
512 staging flops, 389 were placed in the southwest logic, many of them under that end of the
row, while ``current`` and the memory pins were north of it. The path above runs from the word
register at (1400, 1402) um to the row's west end, south under it to the staging select gates at
y = 998 to 1217 um, and back north to ``current[45]``. Vertical layers cannot cross a memory, so
every such net was routed round the row's end, and the repair's Steiner trees run straight
through it. Each ECO round repaired this path on its own estimate and the route of its changes
undid it.

The row now lies under the northwest block, flush with its west edge (420 um), with its pins
south and one halo shared with the block. The middle band below it is open from the west core
edge to the east, and the row's east end (2024 um with its halo) leaves 430 um of the band open
up to the analog corner on the 2816 um die. The plan's floorplan and the floorplan check (comb
pins south) follow.

Trial
-----

The flow to global route on eight threads, with the synthesized netlist of the release run of
round seven. The floorplan check failed on the supplies::

    [WARNING PSM-0038] Unconnected shape on net VDD at (424.260um, 1504.545um) - (427.070um, 1523.440um), layer: Metal4.
    [ERROR PSM-0069] Check connectivity failed on VDD.
    check supplies: FAIL (1 faults {VDD: PSM-0069})

In this orientation VDDARRAY! covers the upper 18.9 um of each comb memory (45.5 to 64.4 um
above its lower edge), and the line memories' Metal5 strap grid put the comb's VDD straps at 10.5
and 40.5 um, both below it. The comb memories have a strap grid of their own with a 10 um larger
offset, which puts their VDD straps at 20.5 and 50.5 um, one across each of VDD! and VDDARRAY!. The
floorplan stage with that grid left no unconnected shape (128 before).

.. list-table::
   :header-rows: 1

   * - figure at global route (stage report, func)
     - release run of round seven
     - trial
   * - setup, slow
     - +0.010 ns
     - +0.099 ns
   * - hold, slow and fast
     - +0.184 and +0.021 ns
     - +0.215 and +0.065 ns
   * - cells, buffers and delay cells
     - 55,530 and 9,900
     - 54,847 and 9,394
   * - cell area
     - 0.961 mm2
     - 0.950 mm2

The trial did not go past global route, and its strap grid was the old one. The release run of
closure round eight takes the change through the ECO to sign-off.
