Spare cells, first release run
==============================

``make signoff`` on a clean checkout of commit ``ab9bcfe``, the first with spare cells
(specification, section Spare cells), 2 h 22 min. An earlier start of commit ``e292d7f`` stopped
in placement, because ``FIXED`` is no status of the database (the flow now sets ``FIRM``, which the
DEF writes as ``FIXED``), and one of ``61ca9e2`` stopped in the first shift session of the route
ECO (STA-2204), because the spare flops' clock pins have no arrival and entered the mean arrival of
the shift-mode clock. The ECO now takes the clocked registers only. The command ended::

    SIGNOFF FAIL nerine (not signed off): 18 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, slack, constrained; open: routing

The layout itself came through: DRC, LVS, antennas, placement, grid, clocks and electrical pass,
and the project's floorplan, signal-layer, clock-trunk, TopMetal2 and spare-table scripts pass.
Three causes account for every failure.

Tie nets named as their cells
-----------------------------

Each spare tie net had the name of its tie cell (``spare_g00_tie_0``). The database accepts that,
but Verilog does not, so every tool that reads the final netlist stopped::

    ERROR: Cannot add cell `\spare_g00_tie_0' because a signal with the same name was already created
    %Error: 6_final.v:195672:15: Unsupported in C: Instance has the same name as variable: 'spare_g11_tie_3'

That took out equivalence, rtl, structure, crossings, power, IR, gatesim on the final netlist and
the parasitics of the 196 tie nets, and the reset, scan and BIST simulations (EM failed for want of
IR's current files). Commit ``0491861`` names the nets ``spare_gNN_low_K``. The nets of this run's
final database were renamed the same way in a copy, and on it the command's equivalence, rtl,
crossings, parasitics, power (5 of 5), IR (2 of 2) and gatesim (24 of 24) passed, and so did the
reset x-check, the scan flush (8 chains, 49 spare flops listed as excluded) and BIST on the final
netlist.

Spare flops in the structure and constrained checks
---------------------------------------------------

With readable names, structure counts the 49 spare clock pins as undriven, and constrained counts
them as register clock pins without a clock, in both modes::

    fail undriven: 49 undriven nets and pins not listed under [[allow]] what = "undriven": spare_g00_dff_0.CLK, ...
    fail clock/func: 49 register clock pins have no clock: spare_g00_dff_0/CLK, ...

The clock pins are held low by tie cells by design. They are listed under ``[[allow]]`` as
undriven with that reason, and structure then passed on the renamed copy. The constrained items
have no list, so they stand in the pending list as ``tool:`` rows (spare cells are said to need no
entry), and the floorplan check's clocked item stands in: it lists the 49 spare flops by name and
failed on a copy of the placed design in which one register's clock pin was moved onto a tie net.

Scan hop into the framer
------------------------

One endpoint misses setup in the functional mode at the slow corner, by the same 0.072 ns in the
flow's last ECO round and in sign-off::

    fail setup/func/slow_1p08V_125C: -0.072331 ns (at least 0), scan_lockup_7_15/Q to u_core.u_uplink_framer.unit_words[96]$_DFFE_PN0P_/SCD

It is the scan hop of chain 7 from the port-B registers to the framer: the lockup latch opens on
the falling edge of the port-B clock, which arrives 3.7 ns after the link clock's capture edge
through the clock switch and the channel tree, and the data path is 0.74 ns. In release 1.2 the
same path had +0.365 ns, with one more buffer level in the framer's tree (capture at 12.26 ns
against 11.73 ns here). The route ECO found nothing to repair on it (one endpoint, no slow driver).
The SCD pin is read only with ``scan_en`` high, which the functional mode holds low, so the hop
matters in the shift mode alone, where it passes. It stays open.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - this run
   * - global route setup / hold
     - +0.304 / +0.056 ns
     - -0.070 / +0.058 ns (the scan hop)
   * - sign-off setup (func, slow) / hold
     - +0.354 / +0.041 ns
     - -0.072 / +0.075 ns
   * - port skew, clock slew
     - 0.929 ns, 102.8 ps
     - 0.684 ns, 117.6 ps
   * - standard cells, utilization (final)
     - 0.959 mm2, 52.1%
     - 0.970 mm2, 52.7%
   * - spare cells
     - none
     - 49 groups, 833 cells, 9,513 um2 (0.98%), 31 logic regions, farthest register 302 um

Power, IR and EM were not measured on this layout itself, since they stopped on the names. The
renamed copy's power and IR runs passed, and their figures are not taken into the documents.
