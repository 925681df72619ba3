Layer RC and the ECO's estimates
================================

The release run of closure round two passed the route gate at +0.212 ns and signed off at
-1.861 ns of setup with 156 slew and 73 capacitance misses. Its worst paths were long nets on
small drivers. This record finds why global route and the ECO did not see them, and tests the
changes on that run's databases before the next release run.

Cause
-----

The worst capacitance pin of the sign-off report is a ``sg13g2_nand2_2`` with one load::

    _156087_/Y                            600.000000  886.127319 -286.127289 (VIOLATED)

The driver sits at (1513, 1977) um and its load at (1568, 816) um, and both were there at global
route. The guide runs east to x = 2000 um, down to y = 1483 um, west to x = 691 um, down to
y = 756 um and east again, because no layer crosses a memory block north to south, and the routed
net follows it: 4,068 um of wire for 1,160 um of half-perimeter, 2,224 um of it on Metal5. The
global route had the path right, so the loss was in what a micron of each layer was taken to be.

A least-squares fit of the extracted totals of the routed release layout against each net's
routed length per layer (``scripts/fit_layer_rc.py``, the 3,830 nets longer than 200 um of
``build/nerine/final`` at commit ``b987142``; median error 9.4% in capacitance, 0.1% in
resistance) gives:

.. list-table::
   :header-rows: 1

   * - layer
     - platform capacitance (fF/um)
     - fitted capacitance (fF/um)
     - platform resistance (ohm/um)
     - fitted resistance (ohm/um)
   * - Metal2
     - 0.169
     - 0.163
     - 2.54
     - 0.440
   * - Metal3
     - 0.183
     - 0.203
     - 1.54
     - 0.441
   * - Metal4
     - 0.166
     - 0.157
     - 0.631
     - 0.438
   * - Metal5
     - 0.086
     - 0.202
     - 0.684
     - 0.440

Metal5, the horizontal layer of the detours round the memory blocks, was taken at less than half
its capacitance. At the platform's values the routed lengths of ``_073641_``, the net of
``_156087_``, come to 0.50 pF, where the extraction finds 0.80 pF, so the repair at global route
left it on its ``nand2_2``. With the fitted values the global route's estimate of the same net
reads 0.77 pF.

The ECO repaired on the extracted wires. Nets that a repair creates or moves have no wires, so
each later session read them as bare pins (``EST-0027``): ``wire9577``, a ``sg13g2_buf_1`` that
the setup session put on ``B_BIST_EN`` of two northwest memories, drives them 0.9 and 1.4 mm away,
and the hold session, with the fast corner alone, put ``hold9797`` on the worst setup path and
``hold9810`` on a 511 um net (2.65 ns at the slow corner).

Changes
-------

* ``flow/layer_rc.tcl`` sets the fitted resistance and capacitance of Metal2 to Metal5 for the
  global route's repair, the route gate's report and the ECO. Placement and the clock trees keep
  the platform's values per unit length.
* Every ECO session logs the extracted figures and then repairs on the global route's estimate,
  which follows the nets that the repair creates.
* A recover session at the slow corner follows the fast-corner hold session and repairs slew,
  capacitance and setup with the hold session's new cells kept.
* The router of the installed tools can abort an incremental route. A session that stops runs
  again from its input on the extracted wires alone, and a recover session that stops twice
  routes without its repair.

Trials on the release run's databases
-------------------------------------

The ECO's sessions were run on the release run's detailed route before its ECO
(``5_2_route.odb``), three threads each, and stopped before the detailed route.

.. list-table::
   :header-rows: 1

   * - session
     - extracted
     - estimate, fitted layer RC
     - result
   * - setup
     - -2.293 ns, 290 slew, 118 capacitance
     - -2.276 ns
     - 323 buffers in 274 nets, 87 resized; setup repair from -1.380 to -0.394 ns (one path left,
       ``scan_lockup_7_15`` to ``unit_words[38]/SCD``); 1,156 cells changed
   * - shift
     - hold -0.759 ns
     - hold -0.785 ns
     - ``GRT-0183`` on ``u_line_mem2.write_data[14]`` in the incremental route; on the extracted
       wires alone 5,658 hold buffers at 0.2 ns margin (8,412 endpoints under it), 12,907 cells
   * - hold, fast
     - -0.361 ns (TNS -5.13)
     - +0.067 ns
     - 4 hold buffers on the estimate, where the extracted wires alone asked for 52; the
       incremental route then ended over capacity (``GRT-0116``) with the estimate updated move by
       move
   * - hold, both corners
     - -1.962 ns (TNS -502)
     -
     - removal at the port-B read registers read -1.08 ns, against -0.10 ns with the fast corner
       alone: the generated clocks take the slow corner's latency, so the hold session keeps one
       corner
   * - recover, slow
     - -0.161 ns (TNS -0.72)
     - -0.998 ns
     - setup repair from -0.998 to -0.393 ns on the estimate, then ``GRT-0183`` on
       ``clknet_1_0_3_core_clk_tree7702_regs`` when the moved cells' nets were routed; on the
       extracted wires alone 5 endpoints repaired, then the detailed route started

Keeping the registers from resizing in the recover session, to keep the clock nets out of the
incremental route, stopped the setup repair instead (``RSZ-3006``, failed to insert a buffer
before loads), and was not kept.

Route gate
----------

The release run of commit ``5aae93d`` reused the stages up to the clock trees of the release run
of ``b987142`` (their inputs' digests are unchanged) and ran global route with the fitted values:

.. list-table::
   :header-rows: 1

   * - global route
     - ``b987142``
     - ``5aae93d``
   * - estimate before repair (slow)
     - -4.19 ns
     - -5.77 ns
   * - first design repair
     - 47 slew, 30 capacitance; 54 buffers in 35 nets
     - 107 slew, 133 capacitance; 209 buffers in 144 nets
   * - gate report, setup (slow)
     - +0.212 ns
     - -0.405 ns (TNS -0.79)
   * - gate report, hold (fast)
     - +0.049 ns
     - -0.003 ns
   * - cells, area
     - 55,487, 0.958 mm2
     - 55,529, 0.961 mm2

The gate now reads what extraction will find, so its figure is lower for the same layout. The
detailed route ended with 0 violations, and the ECO's setup session read -1.093 ns (TNS -4.73)
with 86 slew and 16 capacitance misses on the extracted wires, against -2.293 ns (TNS -101.7),
290 and 118 in the release run of ``b987142``.

ECO of the release run
----------------------

.. list-table::
   :header-rows: 1

   * - session
     - mode of repair
     - result
   * - setup
     - estimate (-0.405 ns)
     - 122 slew, 81 capacitance and 9 fanout misses on the estimate, 209 buffers in 191 nets;
       setup left at -0.405 ns on ``scan_lockup_7_15`` to ``unit_words[38]/SCD``; 597 cells
   * - shift
     - ``GRT-0183``, then extracted wires
     - 7,952 endpoints under the 0.2 ns margin, 5,588 hold buffers, 12,657 cells
   * - hold
     - ``GRT-0116``, then extracted wires
     - -0.406 ns extracted (+0.087 ns on the estimate); 67 hold buffers, 281 cells
   * - recover
     - ``GRT-0116``, then extracted wires
     - -0.174 ns extracted; 17 cells
   * - detailed route
     -
     - stopped before routing: ``[ERROR DRT-0218] Guide is not connected to design for net
       core_clk_trunk7701``

The setup session's incremental route on the estimate had rerouted the core clock trunk, whose
guides the route stage draws itself on Metal5 from the pad pin (``EST-0026``, missing route to
pin ``u_pad_s04_core_clk/p2c``, was logged when the estimate was made), and the new guides missed
the pad pin. The ECO now draws the trunk's guides again before the detailed route
(``flow/trunk_guides.tcl``), and the ECO of the release run was run again from the setup session
on the same detailed route.

The lockup latch path that the setup session could not repair is a half-cycle path: the latch
is clocked from the port-B subtree of the link clock (5.77 ns of latency at the slow corner) and
the next flop of chain 7 from the link tree (2.52 ns), and the latch, a ``sg13g2_dllrq_1``,
drives 242 fF to it (1.40 ns). It read -0.545 ns extracted. Functional mode times it because the
Liberty's setup check at ``SCD`` does not depend on the scan enable.

Open
----

* The shift session's incremental route aborts on a write-data net, so shift hold is repaired on
  the extracted wires alone, with 0.2 ns of margin and 5,658 hold buffers (about 0.1 mm2).
* The recover session's incremental route aborts on a core tree net, so it repairs on the
  extracted wires alone, which read -0.161 ns where the estimate reads -0.998 ns.
