Buffering of routed nets in the ECO
===================================

After the two ECO rounds of the trial of commit ``ffb4862`` the sign-off command found 5 slew and
4 capacitance pins over at the slow corner, and the ECO's own sessions had seen them before
routing: the setup session of round 2 reported::

    [INFO FLW-0070] eco setup round 2 on the extracted wires: setup -0.034 tns -0.034 slew 5 capacitance 7
    [INFO FLW-0073] eco setup round 2 after the repair: setup -0.034 slew 5 capacitance 5

so the repair had left them on its own extraction. The worst, ``u_comb_mem1``'s
``A_BIST_ADDR[5]`` at 0.719 ns against the macro's 0.595 ns, is on a net from an ``sg13g2_buf_4``
just north of the comb row to a buffer 520 um south of it. The comb memories lie side by side
across the middle band, 1,589 um with a 20 um gap, and their obstructions cover the vertical
routing layers, so the router took the net east round the end of the row (1.3 mm of wire, 323 fF
at the slow corner). The repair judges a net by its Steiner tree, which runs straight through the
row, and sees nothing to fix. The capacitance misses were gates and flops on nets of the same
kind (a ``sg13g2_nor2_2`` north of the row driving a fanout buffer south of it, 313 to 316 fF).

Commit ``e061cce`` adds a step to the setup and recover sessions, after the slew and capacitance
repair: each load pin still over its slew limit on the extraction gets an ``sg13g2_buf_4`` of its
own beside it, and each driver still over its capacitance limit an ``sg13g2_buf_8`` beside it that
takes over the net. Clock nets, port nets and pad cells are passed over. The same commit starts
each lockup latch's hop of more than 250 um at an ``sg13g2_buf_4`` beside the latch (all 16 hops
of the chains are longer; the stitcher's log reads ``16 lockup latches (16 with a buffer on a hop
over 250.0 um)``).

Trial
-----

A third ECO round with the new step on the layout that the trial of ``ffb4862`` left (eight
threads), then the final stage and the sign-off command's slack, electrical, clocks and antenna
checks. The stitcher's change is not in it, since the layout was placed before it::

    [INFO FLW-0070] eco setup round 3 on the extracted wires: setup -0.033 tns -0.033 slew 5 capacitance 4
    [INFO FLW-0078] eco: 5 slew and 4 capacitance misses left by the repair, 9 buffers added
    [INFO FLW-0073] eco setup round 3 after the repair: setup -0.033 slew 0 capacitance 0

.. list-table::
   :header-rows: 1

   * - figure
     - after round 2 (trial of ``ffb4862``)
     - after round 3 with the new step
   * - sign-off setup, worst of every mode and corner
     - -0.033 ns, 1 endpoint
     - +0.011 ns (the lockup latch's hop into ``unit_words[38]``)
   * - sign-off hold, worst
     - +0.144 ns
     - +0.148 ns
   * - slew pins over, slow
     - 5
     - 0
   * - capacitance pins over, slow
     - 4
     - 1 (``_110031_/Y``, 316 fF against 300 fF, both modes)
   * - clocks, antennas
     - pass
     - pass

The gate that remained was under its limit when the round's repair ran (313 fF in the release run,
under 300 fF on the round's extraction) and came back over it after the round's changes nearby
were routed. Commit ``cf95c45`` therefore acts on every pin above 90% of its limit. A setup
session of a fourth round on the same layout, run to see the step work, listed 10 slew and 15
capacitance pins above 90%, passed over the ten uplink pads (their 2 pF board load against the
pad's 2.1 pF) and added 5 buffers, among them one at ``_110031_``.

This was a trial on an old layout, not a release run, and the full sign-off (DRC, LVS, IR and the
rest) did not run on it.
