ECO with an incremental route
=============================

Each post-route ECO session extracted the layout in its own OpenROAD session, and an incremental
detailed route after such a session stopped with::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(431.04, 1931.26) end=(431.52, 1932),
    layer Metal1 on net net2309

on 73 nets at the SRAM pin rows that no repair had touched, so the ECO routed the whole die again
after every round. The error comes from the extraction, not from the nets: ``extract_parasitics``
reorders every wire of the block (the database's wire ordering), and the detailed router's reader
then joins the two legs of a corner at a memory pin, where the last point is an extended point,
into one diagonal segment. A check written with the reader's logic finds no such wire before the
extraction and 670 after it. Without the extraction in the session, the router kept every routed
net and routed only the nets without wires: after 10 cells resized on the comb's paths, 11 moved
by legalization and one buffer added, it routed 59 nets and changed 14 others of 56,169 in six
minutes on four threads, and the unchanged long comb nets kept their capacitance (``comb2_i[0]``
277.384 fF before and after).

Commit ``ffb4862`` extracts in an OpenROAD process of its own (``flow/route_extract.tcl``; its SPEF
equals the in-session one apart from the date), removes the wires of the nets at resized cells as
well as at new and moved ones, and routes in detail only the nets without wires. Antenna diodes
are placed by the rounds after the route, as in the route stage.

Trial
-----

Two ECO rounds with the new script on the detailed route of the release run of closure round five
(its database before the ECO), six threads, then the final stage and the sign-off command's slack,
electrical, clocks and antenna checks alone. Round 1's repairs are those of the release run, since
the sessions before the route are unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - release run (whole die routed again)
     - trial (changed nets routed)
   * - round 2 setup session, on the extraction
     - -0.264 ns, 3 slew and 7 capacitance misses
     - -0.034 ns, 5 slew and 7 capacitance misses
   * - cells changed in round 2
     - 422
     - 475
   * - sign-off setup, func, slow
     - -0.276 ns, 3 endpoints, 0.363 ns in all
     - -0.033 ns, 1 endpoint (``scan_lockup_7_15`` to ``unit_words[38]`` scan input)
   * - sign-off slew and capacitance, slow
     - 3 and 3
     - 5 and 4 (BIST address inputs of ``u_comb_mem1``, up to 0.719 ns against 0.595 ns;
       up to 311 fF against 300 fF)
   * - sign-off hold, fast
     - +0.109 ns
     - +0.144 ns
   * - antennas, clocks
     - pass
     - pass
   * - time of the two rounds
     - 72 minutes on ten threads
     - 45 minutes on six threads

On the same repairs, the whole-die routing after round 1 had cost 0.23 ns on the comb's paths.
With the changed nets routed alone the comb meets timing, and what remains is the lockup latch's
hop of 1,020 um, which the repair cannot shorten, and electrical misses at one comb memory's BIST
address pins. The latch, an ``sg13g2_dllrq_1``, drives that hop into the framer at 0.78 ns, and
the port-B branch that clocks it runs 3.3 ns late. The trial did not run the full sign-off (DRC,
LVS, IR and the rest) and is not a release run.
