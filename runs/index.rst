Run log
=======

Each row is a run that decided something. Timing is at the slow corner for setup and the fast
corner for hold, with 5% OCV and the specification's uncertainty, from the flow's own reports
unless the sign-off command is named. Hold before the clock tree is with ideal clocks and is not
judged. Area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (mm2)
     - record
   * - first synthesis, ``LANES`` = 2
     - synthesis
     -
     -
     -
     -
     -
     - 0.69
     - First synthesis and the lane count
   * - mutant baseline
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - Mutant baseline failed on the RTL as Yosys reads it
   * - first placement
     - detailed placement
     - -3.97
     - -171.35
     - -0.54
     - 33 (estimate)
     -
     - 0.848
     - First placement of the full die
   * - placement with RTL fixes and setup repair
     - detailed placement
     - -0.016
     - -0.02
     - -0.21
     -
     -
     - 0.858
     - First placement of the full die
   * - ``make ci`` on a clean checkout (commit 9679171)
     - detailed placement
     - -0.25
     - -0.40
     - -0.52
     -
     -
     - 0.858
     - First placement of the full die
   * - clock tree trial
     - clock tree, global route
     - -0.069
     - -0.12
     - +0.102
     - 0 (after the capacity change)
     -
     - 0.936
     - Clock tree trial
   * - route trial past the gate (copy of an earlier global route)
     - detailed route, GDS
     - -3.26 (extracted)
     -
     - -0.31
     - 0
     - 0
     - 0.923
     - Route trial past the global-route gate
   * - global route after the RTL and flow changes, first tries
     - global route
     - -12.16 (before repair)
     -
     - -2.08 (before repair)
     - 0
     -
     -
     - Repair at global route
   * - scan shift simulation
     - clock-tree netlist
     -
     -
     -
     -
     -
     -
     - Scan shift simulation
   * - first full pass (commit 0a50114), gate widened
     - sign-off run on the filled stream
     - -5.38 (sign-off, func, slow)
     - -299.9
     - -1.06 (sign-off, fast)
     - 0
     - 0
     - 0.921
     - First full pass
   * - channel clock entries and per-memory write registers
     - detailed route
     - -0.778 (global route)
     - -5.33
     - -0.260 (global route)
     - 0
     - 0 (26 antenna nets, 1 after a repair round)
     - 0.944
     - Clock entries into the memory channels
   * - read registers found through wire buffers
     - global route, stopped on overflow
     - -0.004 (tree)
     -
     - -0.294 (tree)
     - 1,084
     -
     - 0.939
     - Clock entries into the memory channels
   * - release run (commit 1078d9c), ``make signoff`` on a clean checkout
     - sign-off run on the filled stream
     - -3.22 (sign-off, func, slow)
     - -264.9
     - -0.18 (sign-off, output hold, fast)
     - 0
     - 0
     - 0.946
     - Release run
   * - ECO trial on the earlier release layout, incremental route
     - ECO, stopped in detailed route (DRT-1010)
     - -2.174 (extracted, before)
     - -122.3
     -
     -
     -
     - 0.946
     - Setup and electrical misses after routing
   * - closure trial (commit ``db6a291``), 2816 um die
     - ECO and second routing; final report stopped (PSM-0069)
     - -2.159 (sign-off, func, slow)
     - -44.6
     - -0.0008 (sign-off, fast); shift -1.415 (slow)
     - 0
     - 0 (1 antenna net)
     - 0.958
     - Closure trial
   * - release run of the closure (``make signoff`` at commit ``6979f2f``)
     - sign-off run on the filled stream
     - -3.138 (sign-off, func, slow)
     - -232.5
     - -0.046 (sign-off, fast)
     - 0
     - pad rules at 24 east pads
     - 0.960
     - Release run of the closure
   * - seal ring at the die's outline, release layout of ``6979f2f`` restreamed
     - ``signoff run --only drc,lvs``
     -
     -
     -
     -
     - 0 (DRC and LVS pass)
     - 0.960
     - Seal ring at the die's outline
   * - release run at commit ``ee5589a``
     - global route, stopped at the gate
     - -1.78 (gate, slow)
     -
     - +0.04
     - 0
     -
     -
     - Closure round two: trials
   * - trial: channel density in global placement
     - global route, congestion (GRT-0116)
     -
     -
     -
     - 3,818
     -
     -
     - Closure round two: trials
   * - trial: two repair rounds at global route
     - global route
     - -0.60 (gate, slow)
     - -1.46
     - +0.05
     - 0
     -
     -
     - Closure round two: trials
   * - trial: ECO along the guides, release layout of ``6979f2f``
     - ECO and detailed route
     - -3.80 (extracted, slow)
     - -261.4
     -
     - 0
     - 0
     -
     - Closure round two: trials
   * - release run of closure round two (``make signoff`` at commit ``b987142``)
     - sign-off run on the filled stream
     - -1.861 (sign-off, func, slow)
     - -83.65
     - pass (sign-off, every corner)
     - 0
     - 0 (detailed route)
     - 0.958 (global route)
     - Release run of closure round two
   * - trial: ECO sessions on global-route estimates with the fitted layer RC, release layout of
       ``b987142`` before its ECO
     - ECO repair, no detailed route
     - -2.293 (extracted), -2.276 (estimate)
     - -101.67
     - +0.067 (estimate, hold session)
     -
     -
     -
     - Layer RC and the ECO's estimates
   * - release run of closure round three (``make signoff`` at commit ``9522f0e``)
     - sign-off run on the filled stream
     - -1.006 (sign-off, func, slow)
     - -16.95
     - +0.100 (sign-off, fast)
     - 0
     - 0 (detailed route)
     - 0.961 (global route), 1.059 (final)
     - Release run of closure round three
   * - trial: ECO on the extraction with placement estimates (commit ``38310dc``), detailed route
       of ``9522f0e`` before its ECO
     - ECO and its detailed route
     - +0.053 (extracted, unscaled, func, slow)
     - 0
     - +0.070 (extracted, unscaled, fast)
     - 0
     - 0 (detailed route)
     -
     - ECO on the extraction
   * - release run of closure round four (``make signoff`` at commit ``46a88fd``)
     - sign-off run on the filled stream
     - -0.653 (sign-off, func, slow)
     - -2.86
     - +0.082 (sign-off, fast)
     - 0
     - 0 (detailed route)
     - 0.961 (global route), 0.972 (final)
     - Release run of closure round four
   * - trial: ECO on the extraction with the sign-off's capacitance scale (commit ``195e1ea``),
       detailed route of ``46a88fd`` before its ECO
     - final stage; sign-off slack, electrical and clocks only
     - -0.435 (sign-off, func, slow)
     - -1.22
     - +0.072 (sign-off, fast)
     - 0
     - 0 (detailed route)
     -
     - ECO on the extraction
   * - release run of closure round five (``make signoff`` at commit ``5e0ae3b``)
     - sign-off run on the filled stream
     - -0.276 (sign-off, func, slow)
     - -0.36
     - +0.109 (sign-off, fast)
     - 0
     - 0 (detailed route)
     - 0.961 (global route), 0.975 (final)
     - Release run of closure round five
   * - trial: a third ECO round on the routed database of ``5e0ae3b``
     - final stage; sign-off slack, electrical and clocks only
     - -0.183 (sign-off, func, slow)
     - -0.33
     - +0.116 (sign-off, fast)
     - 0
     - 0 (detailed route)
     -
     - Release run of closure round five
   * - trial: ECO with extraction in its own process and an incremental route (commit
       ``ffb4862``), detailed route of ``5e0ae3b`` before its ECO
     - final stage; sign-off slack, electrical, clocks and antenna only
     - -0.033 (sign-off, func, slow)
     - -0.03
     - +0.144 (sign-off, fast)
     - 0
     - 0 (detailed route)
     -
     - ECO with an incremental route
   * - trial: a third ECO round with the routed-net buffering (commit ``e061cce``) on the layout
       of the trial of ``ffb4862``
     - final stage; sign-off slack, electrical, clocks and antenna only
     - +0.011 (sign-off, func, slow)
     - 0
     - +0.148 (sign-off, fast)
     - 0
     - 0 (detailed route)
     -
     - Buffering of routed nets in the ECO
   * - release run of closure round six (commit ``2a73c51``), ``make signoff`` on a clean checkout
     - sign-off run on the filled stream
     - -0.226 (sign-off, func, slow)
     - -0.36
     - +0.058 (sign-off, shift, fast)
     - 0
     - 0
     - 0.961 (global route), 0.973 (final)
     - Release run of closure round six
   * - trial: a third ECO round with the path buffering (commit ``92996cb``) on the routed
       database of ``2a73c51``
     - final stage; sign-off slack, electrical, clocks and antenna only
     - +0.050 (sign-off, func, slow)
     - 0
     - +0.102 (sign-off, fast)
     - 0
     - 0 (detailed route)
     -
     - Buffering of routed paths in the ECO
   * - release run of closure round seven (commit ``92996cb``), ``make signoff`` on a clean checkout
     - sign-off run on the filled stream
     - -0.257 (sign-off, func, slow)
     - -0.33
     - +0.033 (sign-off, shift, fast)
     - 0
     - 0
     - 0.961 (global route), 0.973 (final)
     - Release run of closure round seven
   * - trial: comb row under the northwest block (commit ``2fe6397`` without its strap grid)
     - global route
     - +0.099 (global route, func, slow)
     - 0
     - +0.065 (global route, fast)
     - 0
     -
     - 0.950 (global route)
     - Comb row under the northwest block
   * - release run of closure round eight (commit ``2fe6397``), ``make signoff`` on a clean checkout
     - sign-off run on the filled stream
     - +0.015 (sign-off, func, slow)
     - 0
     - +0.046 (sign-off, fast)
     - 0
     - 0
     - 0.950 (global route), 0.961 (final)
     - Release run of closure round eight
   * - trial: a fourth ECO round with the falling-edge clock taps on the routed database of
       ``2fe6397``
     - final stage; sign-off slack, electrical, clocks and antenna only
     - +0.016 (sign-off, func, slow)
     - 0
     - +0.046 (sign-off, fast)
     - 0
     - 0 (detailed route)
     -
     - Port skew of a falling-edge register
   * - trial: the three ECO rounds of the release flow at commit ``f16e103`` from the detailed route
       of ``2fe6397``
     - final stage; sign-off slack, electrical, clocks and antenna only
     - +0.042 (sign-off, func, slow)
     - 0
     - +0.036 (sign-off, fast)
     - 0
     - 0 (detailed route)
     -
     - Port skew of a falling-edge register
   * - release run of release 1.1 (commit ``f20a7e6``), ``make signoff`` on a clean checkout
     - sign-off run on the filled stream
     - +0.042 (sign-off, func, slow)
     - 0
     - +0.036 (sign-off, fast)
     - 0
     - 0
     - 0.950 (global route), 0.961 (final)
     - Release run of release 1.1
   * - trial: clock tree leaf buffers ``sg13g2_buf_4`` on the placed database of ``2fe6397``
     - global route
     - +0.048 (global route, func, slow)
     - 0
     - +0.029 (global route, fast)
     - 0
     -
     - 0.943 (global route)
     - Clock tree leaf buffers
   * - trial: die 2864 x 2780 um (commit ``c2a0313``), synthesis to global route
     - global route
     - +0.304 (global route, func, slow)
     - 0
     - +0.056 (global route, fast)
     - 0
     -
     - 0.873 (placed), 0.950 (global route)
     - Outline at the final cell area
   * - release run of release 1.2 (commit ``c1aba2c``), ``make signoff`` on a clean checkout
     - sign-off run on the filled stream
     - +0.354 (sign-off, func, slow)
     - 0
     - +0.041 (sign-off, fast)
     - 0
     - 0
     - 0.950 (global route), 0.959 (final)
     - Release run of release 1.2
   * - spare cells, first release run (commit ``ab9bcfe``), ``make signoff`` on a clean checkout
     - sign-off run on the filled stream (SIGNOFF FAIL)
     - -0.072 (sign-off, func, slow; the scan hop into the framer)
     - -0.07
     - +0.075 (sign-off, shift, fast)
     - 0
     - 0
     - 0.960 (global route), 0.970 (final)
     - Spare cells, first release run
   * - release 1.3 (commit ``70e4bf3``), ``make signoff`` on a clean checkout
     - sign-off run on the filled stream (SIGNOFF OPEN, ``tool:`` rows only)
     - +0.315 (sign-off, func, slow)
     - 0
     - +0.075 (sign-off, shift, fast)
     - 0
     - 0
     - 0.970 (final)
     - Release run of release 1.3
   * - release 1.4, metal-only ECO (commit ``80eab67``) on release 1.3's release-run checkout
     - ECO sign-off on the filled stream (SIGNOFF OPEN, ``tool:`` rows only)
     - +0.315 (sign-off, func, slow)
     - 0
     - +0.075 (sign-off, shift, fast)
     - 0
     - 0 (router and sign-off DRC)
     - 0.970 (final)
     - Release 1.4, metal-only ECO
   * - release 1.5, third trial (commit ``53324f1``), ``make signoff`` on a clean checkout
     - sign-off run on the filled stream (SIGNOFF OPEN, ``tool:`` rows only; the trunk check failed)
     - +0.400 (sign-off, func, slow)
     - 0
     - +0.057 (sign-off, shift, fast)
     - 0
     - 0
     - 0.970 (final)
     - Release run of release 1.5
   * - release 1.5 (commit ``c909f62``), ``make signoff`` on a clean checkout
     - sign-off run on the filled stream (SIGNOFF FAIL: parasitics, slack)
     - +0.183 (sign-off, func, slow)
     - 0
     - -0.095 (sign-off, shift, fast)
     - 0
     - 0
     - 0.967 (final)
     - Release run of release 1.5
   * - release 1.6, first trial (commit ``4cd7dcb``, ``f53a25c`` from the route ECO on), ``make
       signoff`` on a clean checkout
     - sign-off run on the filled stream (SIGNOFF FAIL: slack on stale pending rows, clocks)
     - +0.232 (sign-off, func, slow)
     - 0
     - +0.072 (sign-off, fast)
     - 0
     - 0
     - 0.967 (final)
     - Release run of release 1.6
   * - release 1.6, second trial (commit ``651f107``), ``make signoff`` on a clean checkout
     - sign-off run on the filled stream (SIGNOFF OPEN, ``tool:`` row only)
     - +0.198 (sign-off, func, slow)
     - 0
     - +0.026 (sign-off, shift, fast)
     - 0
     - 0
     - 0.968 (final)
     - Release run of release 1.6
   * - release 1.6, third trial (commit ``ac3523a``), ``make signoff`` on a clean checkout
     - sign-off run on the filled stream (SIGNOFF FAIL: slack, clocks, electrical)
     - -0.152 (sign-off, func, slow)
     - -0.152
     - -0.028 (sign-off, func and shift, fast)
     - 0
     - 0
     - 0.972 (final)
     - Release run of release 1.6
   * - release 1.6 (commit ``fe91308``), ``make signoff`` on a clean checkout
     - sign-off run on the filled stream (SIGNOFF OPEN, ``tool:`` row only)
     - +0.304 (sign-off, func, slow)
     - 0
     - +0.071 (sign-off, shift, fast)
     - 0
     - 0
     - 0.972 (final)
     - Release run of release 1.6

RTL freeze
----------

The RTL was frozen at commit ``cb9d9c3``. The changes since were each called for by a release
run's reports: the line-memory wrapper loads its write address and data only for its own writes
(commit ``114d94d``), the framer keeps one port-B read request per memory block, the uplink
outputs leave through a fixed delay (commit ``3192e78``), and each line memory takes its write
enable from its own one-hot bit (commit ``74a6fe3``). Release 1.5 adds the downlink error count
of release 1.4 (commit ``6f0baff``) and three mends of faults found against the specification
(commits ``0c35136`` and ``93fd0db``), each with a bench case that fails before it. Bench,
coverage and the mutant bars were met again after the last of them. The sources of release 1.6
add a fourth such mend in the uplink framer (commit ``ac3523a``, its bench case in ``45cd1eb``).

``make ci`` passed on clean checkouts of commits ``de15eb6``, ``1aeb3d0``, ``cb28ae7``,
``e969e29`` and ``c1aba2c``, the commit of release 1.2 (7 passed, 0 failed, 14 to 15 minutes
each), and on ``c909f62``, the commit of release 1.5 (7 passed, 0 failed, 17 minutes), and on
``977e444``, ``ac3523a`` and ``8d8078e`` (7 passed, 0 failed, 18, 24 and 18 minutes).
