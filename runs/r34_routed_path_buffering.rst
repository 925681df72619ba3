Buffering of routed paths in the ECO
====================================

In the release run of closure round six (commit ``2a73c51``) the ECO's setup repair stopped short
on its own extraction::

    [INFO FLW-0070] eco setup round 2 on the extracted wires: setup -0.480 tns -1.016 slew 2 capacitance 2
    [INFO FLW-0073] eco setup round 2 after the repair: setup -0.232 slew 0 capacitance 0

and sign-off found the same two paths at -0.226 and -0.130 ns. On the worse one the port-B read
hold mux's ``sg13g2_nand2_2`` drives 356 fF round a corner of the northwest block at a 1.74 ns
slew. No larger NAND exists, and the repair's buffering judges the net by its Steiner tree, on
which the net is short, so it adds nothing. The repair of slew and capacitance has the same blind
spot, and the ECO already buffers the pins that it leaves near their limits (run record
"Buffering of routed nets in the ECO"). The output slew of such a gate on the extraction shows the
long net, whatever the tree says.

Commit ``92996cb`` adds a step after the setup repair of the setup and recover sessions: on the
worst path of each endpoint that still misses setup, every gate whose output slews more than
0.5 ns at the slow corner gets an ``sg13g2_buf_8`` beside it that takes over its net, and an
``sg13g2_buf_1``, ``_2`` or ``_4`` there is made an ``sg13g2_buf_8``. Pads, port nets and clock
nets are passed over. The make flow runs three ECO rounds instead of two.

Trial
-----

A third ECO round with the new step on the routed layout of the release run of round six (six
threads), then the final stage and the sign-off command's slack, electrical, clocks and antenna
checks::

    [INFO FLW-0070] eco setup round 3 on the extracted wires: setup -0.226 tns -0.356 slew 0 capacitance 1
    eco: path driver _165029_/Y (sg13g2_nand2_2) buffered
    [INFO FLW-0079] eco: 2 endpoints missing setup after the repair, 1 slow drivers on their paths buffered or resized
    [INFO FLW-0073] eco setup round 3 after the repair: setup 0.302 slew 0 capacitance 0
    eco: round 3 routed incrementally after 376 cell changes

Two endpoints still missed after the setup repair, and the step buffered the one gate on their
paths that slewed over 0.5 ns, the NAND. The session's +0.302 ns after it rests on the placement
estimate of the new buffer's nets. The capacitance miss (``_110211_``) was taken by the slew and
capacitance repair in this round, since it was over its limit on the extraction. The shift
session then repaired -0.339 ns of shift hold (326 cells) and the hold session -0.528 ns of
functional hold (5 cells).

.. list-table::
   :header-rows: 1

   * - figure
     - release run of round six (two rounds)
     - with a third round and the new step
   * - setup, worst of every mode and corner
     - -0.226 ns, 2 endpoints
     - +0.050 ns (``u_adc_capture.rd_bin[1]`` to ``u_frame_align.smp_data[1]``)
   * - hold, worst
     - +0.058 ns (shift, fast)
     - +0.102 ns
   * - slew and capacitance pins over
     - 0 and 1 (func), 0 and 2 (shift), slow
     - 0 and 0 at every corner in both modes
   * - clocks, antennas
     - pass
     - pass

The trial shows that the layout can be closed by the ECO. It ran on a database that a release
run had left, not from a clean checkout, and the full sign-off (DRC, LVS, IR, power and the rest)
did not run on it. The next release run uses commit ``92996cb`` or later.
