Release 1.4, metal-only ECO
===========================

The downlink error count of release 1.4 (interface specification, section Downlink packets) was
made on release 1.3's layout without new base masks. The ECO ran on the checkout of release 1.3's
release run, moved to commit ``80eab67`` once that run had ended: ``make eco-layout`` (the digest
check, the patched copy, its synthesis, the logic patch and the layout, 7 minutes), then the ECO
steps of ``make signoff``, which run ``signoff run signoff/nerine_eco.toml --record`` and the
project scripts on the ECO's layout. The command ended::

    SIGNOFF OPEN nerine_eco (not signed off): 28 passed; open: routing, constrained; not applicable: rebuilt, levels, faults, record

with the same two ``tool:`` checks open as release 1.3 and nothing else. Frozen passed 14 of 14
items (ports, pins, pin order, outline, placement, clock tree, base layers, and Cont, Via4,
Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 unchanged), the goals 6 of 6 (no cell added,
removed, moved or resized), and equivalence proved the routed netlist equal to the patched
synthesis. The gate-level bench on the ECO's final netlist passed 24 of 24 runs, with the error
count's new cases in them.

Logic
-----

The logic step found the eight ``crc_errors`` registers as the only changed points (the other
21,799 proven unchanged) and one net of the base, the count's increment enable, that takes the
new function from five existing nets::

    rectification at   base net _074042_, truth table
      assign o0 = ~((i4) | (~i3) | (i1) | (i0 & ~i2));
    gates after mapping   4 (delay script): 1 sg13g2_a21oi_1, 1 sg13g2_inv_1, 1 sg13g2_nand2_1, 1 sg13g2_nor2_1

Two faults were found on the way, and both are fixed in the scripts:

* **Unreachable spare pins.** A spare's outputs are open in the base, so other nets' Metal2 runs
  over them. On group 42 the router ended with four markers, Metal2 shorts and spacing at the
  outputs of ``spare_g42_nand2_0`` and ``spare_g42_inv_0`` against a clock leaf and a framer net.
  The logic step now screens every pin of every unused spare gate for a Via1 landing on a track
  crossing whose Metal2 pad and spacing are clear of other nets (``eco/wires.py access``), and maps
  onto none with a blocked pin. On release 1.3, 189 of 1,764 pins are blocked, on 181 of 588 gates.
* **Wire length.** Spares were first taken from the group nearest the changed registers. The nets
  that the new logic reads come from the packet logic 330 um further north, and each changed net
  is routed again whole, so on Metal1 to Metal3 a ``nor4_2`` output (``_040285_``) grew from 492
  to 1,134 um and its slew at the slow corner reached 2.56 ns against the Liberty limit of
  2.51 ns (a sign-off trial on an earlier candidate layout failed electrical on the same net,
  2.585 ns). The group is now chosen by the sum of its distances to the nets it reads and the pins
  it drives: group 45, 360 to 375 um from the registers, 1,559 um in all.

Layout
------

Held to Metal1, Metal2 and Metal3, group 45 still left ``_040285_`` at 2.56 ns, because two of
the nets run 300 um on Metal4 in the base and had to come down. With Metal4 and Via3 named as
well the slew is 1.81 ns (base 1.10 ns), so Metal1 to Metal4 and Via1 to Via3 are the fewest
layers that work. The layout record::

    wires: 55718 nets held as special, 12 changed, 11 to route
    eco-layout: router DRC markers: 0
    compare: 55717 unchanged nets equal, 0 differ; 12 changed nets
    compare: changed statements by layer: Metal1 53, Metal2 287, Metal3 288, Metal4 128, Via1 47, Via2 85, Via3 67
    compare: changed fill by layer: Metal2 7, Metal3 1, Metal4 116
    compare: PASS, nothing differs outside Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4

The changed masks, from the per-layer XOR of the two streams (``make eco-masks``), are Metal1,
Via1, Metal2, Via2, Metal3, Via3 and Metal4, each with the fill of its metal redone near the new
wiring; 62 layers were compared and the other 51 are equal::

    mask_xor: PASS, 11 layers differ, all of them in Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4

Every difference lies between (2159.9, 1498.8) and (2369.6, 1836.1) um, the area of the
downlink receiver and of group 45.

Digest of the start
-------------------

``make eco-base`` passed on this checkout (``57a7c015...``, the digest of release 1.3's run
record). A ``make signoff`` on a clean checkout of commit ``2f20631``, started before the two
faults above were fixed, rebuilt release 1.3 in about two hours with the same digest, and was
stopped after its ``eco-base`` line, because its ECO step predated the fix::

    eco-base: PASS, /var/cache/.../build/nerine/final/6_final.def is the released base (57a7c015e1849466841dd2e79ddfcccf59ec1b14b8957af6a1972d7d3fb93ea4)

The same check stops on the final DEF of a candidate made before the last constraint change
(``5f11173c...``). A ``make signoff`` on a clean checkout of commit ``80eab67``, which would
rebuild, check, patch and sign off in one run, has not run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup, func slow / hold, shift fast
     - +0.315 / +0.075 ns
     - +0.315 / +0.075 ns
   * - slowest slew on a changed net (slow corner, own timing)
     - 1.10 ns (``_040285_``)
     - 1.81 ns, Liberty limit 2.51 ns
   * - wire length
     - 3,379,633 um
     - 3,381,022 um
   * - power on the line window, IR drop VDD / VSS
     - 72.83 mW, 0.33% / 0.26%
     - 72.84 mW, 0.33% / 0.26%
   * - coverage (lines, branches), mutants
     - 99.60%, 99.47%; 29 of 30, 20 of 20
     - 99.60%, 99.58%; 29 of 30, 20 of 20 (patched bench)
   * - spare cells in use
     - 0 of 833
     - 4 gates of group 45 (and their two tie nets shortened)

The project scripts on the ECO's layout all passed (``signoff scripts: 11 passed, 0 failed``,
66 minutes with the sign-off): EM (worst wire 17.3% of its limit), the floorplan check at 52.7%,
the four-state reset check, the scan flush of all 8 chains with the scan-enable proof, March C-
on every memory port of the final netlist with its stuck-bit fault found, the signal layers, the
clock trunk, TopMetal2 spacing, the spare table (4 spare cells used) and the mask XOR.
