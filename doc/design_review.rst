nerine-ddc design review
========================

Before design work began, the plan was checked against the requirements by working concrete cases
through it, and each fault that could be shown was fixed as listed below. The rows from "port-B
clock in test mode" on come from the reports of the full passes and from the review of release 1.1,
after RTL freeze, and were worked through the same way before the design was changed.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 30 14

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - ADC FIFO depth
     - At equal ADC and core clock rates the reader starts when its stale count shows four words
       while six or seven are held, and the writer's stale view of the read pointer reaches 8 to 10
       of an 8-entry FIFO. Full is asserted in steady state, two samples are lost at start-up and
       the next marker lands two slots early.
     - high
     - 16 entries with 5-bit Gray pointers and a start level of 4, so the writer sees at most about
       10 of 16 and the reader never fewer than 2. A dropped write sets the sticky overflow bit.
     - bench run test=adc_phase (phase swept over one period and back, a 6-cycle core pause, and a
       14-cycle pause that must set the overflow bit)
   * - drain order at 4 lanes
     - With lines back to back at 4 lanes and a drain in (point, element, lane) order, lane 0 of the
       next line rewrites point 0 80 core cycles after the toggle, before elements 4 to 7 of that
       point are read. They are sent with new data under a good CRC, and comparing points alone
       cannot see it.
     - high
     - The drain follows the write order (point, lane, element), the header is at most 32 bytes,
       and the overtake check compares (point, lane) positions.
     - bench run test=lines, link clock at 80 MHz and then at 100 MHz, at 2 lanes in sign-off and
       at 3 and 4 lanes by the lane-count bench script
   * - port-B BIST clock and BIST during traffic
     - With port B's BIST clock on ``core_clk`` and its functional clock on ``link_clk``, BIST reads
       are timed as a crossing and the 7.4 ns access is never checked. Raising ``B_BIST_EN`` while
       the framer holds ``B_MEN`` breaks the macro's rule, and a BIST during a fill overwrites about
       32 points of a line that is then sent with a good CRC.
     - high
     - Each port's BIST clock pin shares the port's clock net, and port B's clock is switched
       glitch-free to ``core_clk`` after the framer stops, with the enables low a cycle either side
       of each ``B_BIST_EN`` change. A start is refused while a line is busy or draining, and the
       comb memories are cleared after BIST.
     - bench run test=bist on RTL, and at sign-off on the final netlist, and sign-off timing
       (port-B BIST reads timed on ``port_b_core``, a copy of ``core_clk``)
   * - line length read live
     - A length of 64 written while a 256-point line drains at point 100 changes the framer's end
       compare in mid-line, can be seen half old and half new across the crossing, and below the
       writer's point leaves the line without an end.
     - medium
     - The length is captured at arm and travels with the line-ready toggle, together with the
       line number, as data held until the next line. The header carries it.
     - bench run test=arming
   * - drain position at a line end
     - At length 100 with lines back to back the drained point steps from 99 to 0, three Gray bits
       at once, so the core can capture a mixture and raise or miss the overtake flag.
     - medium
     - The drained count steps by one per unit and is never reset at a line end. Each side keeps
       the count at which its line began.
     - RTL assertion in ``line_writer`` that the synchronized drained count changes one bit per
       step, and bench run test=lines (two 100-point lines back to back, no overtake flag)
   * - lane count from the estimate
     - The plan's own figures give about 41,000 placed cells at 3 lanes and 29,500 at 2, so the
       rule of the count nearest 32,000 picks 2, and a die drawn for 3 lanes would be far below 52%
       utilization.
     - medium
     - None to the rule. ``LANES`` is set from the first synthesis count, and the floorplan and die
       are sized after it.
     - run record "First synthesis and the lane count" (cell counts at 2, 3 and 4 lanes, lanes
       chosen, placed count)
   * - utilization of the first outline
     - The 2.55 x 2.70 mm outline with a 280 um inset, the analog block and 20 um halos leaves
       1.65 mm2 free, so 0.8 mm2 of cells fills 48%, not 52%.
     - medium
     - Halos and pin channels are stated, and the die is derived from the measured cell area. The
       trial outline was replaced by a 2780 x 2780 um die with a 360 um inset, which leaves room
       for the bond pads and the core ring. Its 1.620 mm2 of free area holds the 0.848 mm2 of
       placed cells at 52.4%.
     - floorplan check in CI (utilization within 52% +- 3%), and run record "First placement of
       the full die"
   * - LO late with reference 1
     - A three-cycle PI filter puts the phase update in cycle 8 with reference 1, so a three-cycle
       LO is ready in cycle 12, after the next frame's slot 0 reaches the mixer in cycle 11.
     - low
     - The PI filter takes two cycles, so the phase is updated by cycle 7.
     - RTL assertion in ``phase_loop`` (no error or PI product in flight in the slot-7 cycle), and
       bench run test=loop
   * - northwest block at the ADC pads
     - Flush with the west core edge, the northwest line-buffer block faces ``adc_data[9:15]``,
       whose input flops would sit up to 540 um from their pads.
     - low
     - The block is set 60 um in from the west core edge, and each ADC input flop is fixed in the
       core row facing its pad before placement.
     - floorplan check in CI (ADC input flops within 100 um of their pads), and sign-off timing
       (ADC inputs)
   * - arm while a line fills
     - An arm that arrives while a line fills has no defined outcome, so its line may start at an
       unknown point or take the running line's length.
     - medium
     - There are two arming slots. A line holds one from its arm until its line-ready event, when
       the first word of its last unit is written, so one line may wait behind the running line
       with its own length and starts after it. Further arms are refused with ``arm_refused``.
     - bench runs test=arming (pending and refused arms, lengths written in a fill and a drain)
       and test=registers (third arm refused)
   * - arm during BIST
     - A line armed while memory BIST runs would fill with BIST patterns and comb values built from
       them, and be sent with a good CRC.
     - high
     - Arms are refused from the BIST start until the run, its comb clear and 96 frames of
       settling are done.
     - bench run test=bist
   * - scan capture across trees
     - Capture paths between the adc, link and core trees are never checked for hold while the
       three clocks are asynchronous in every mode, so capture can fail on silicon.
     - medium
     - The shift mode defines only ``core_clk``, reaching every flop through the test muxes, leaves
       ``scan_en`` free and declares no asynchronous groups, so capture paths are timed.
     - sign-off timing (shift mode, setup and hold)
   * - release of the synchronized reset
     - With the synchronized reset declared a false path, its release is untimed and parts of one
       domain can leave reset in different cycles.
     - medium
     - Only the path from the ``rst_n`` pin to the synchronizers is excepted, bounded to one period
       without a hold check. Recovery and removal are timed from each synchronizer.
     - sign-off timing (recovery and removal), and bench run test=resets
   * - phase update with reference 0
     - With reference 0 the phase was updated in cycle 6, so element 7 was mixed at the next
       frame's phase, and a ``REF_SEL`` change between slots 0 and 1 could lose a loop step.
     - medium
     - The phase is updated in cycle 7 for both references, the LO register loads only for slot 0,
       and the lane parameters are latched together at slot 0.
     - RTL assertion in ``phase_loop`` (no error or PI product in flight in the slot-7 cycle), and
       bench run test=loop
   * - overwrite before read at 4 lanes
     - At 4 lanes the next line writes its first unit 80 core cycles after the last unit of the
       line before. With the toggle sent after the comb's last word and the comb free to spread its
       words, the framer could find its first unit already rewritten.
     - high
     - The line-ready toggle is sent when the first word of the last unit is written, and the comb
       writes each decimation's eight words within 40 cycles.
     - bench runs test=lines (80 MHz link) and test=workload, built at 4 lanes by the lane-count
       bench script
   * - port-B clock in test mode
     - The port-B clock switch's enable flops stay out of the scan chains and reset to no clock.
       In test mode, with the reset synchronizers bypassed, the 257 port-B flops would have no
       clock until a capture cycle happened to open the switch, so their chains could not shift.
     - high
     - A test clock mux after the switch (``u_line_b_clk_mux``) gives port B ``core_clk`` in test
       mode, like the muxes at the roots of the adc and link trees.
     - scan shift simulation through every chain of the final netlist
   * - write bus across both blocks
     - The eight wrappers' write registers load every cycle and are equal, so synthesis merges them
       into one set beside the southeast block that drives the northwest block's pins directly
       (first full pass: setup -5.38 ns, 801 pins over their slew limit).
     - high
     - Each wrapper loads its write address and data only for its own memory's writes, so every
       memory keeps its register beside its pins.
     - sign-off slack and electrical checks of the release run; bench, coverage and mutants
   * - clock branches round the memory blocks
     - A tree buffer that lands over a block is legalized into its channel, and its loads outside
       the block are reached through the channel's mouth, since no layer crosses a block north to
       south (first full pass: 0.48 pF, 0.9 ns at the fast corner, hold -1.06 ns).
     - high
     - The pins inside each block take their clock from a buffer at the channel mouth with a
       subtree inside the channel, and clock buffers serving no pin inside a block are moved out.
     - stage reports at the tree and global route (run record "Clock entries into the memory
       channels"), sign-off clocks and slack checks
   * - test clocks behind a core leaf
     - In test mode the adc and link trees took the core clock from a leaf of the core tree, so in
       shift their flops were clocked up to 3.4 ns after the core flops (port skew in shift,
       hold misses from the scan inputs and between trees).
     - medium
     - The test muxes take the core clock beside the trunk buffer, ahead of the core tree's root.
     - sign-off slack and clocks checks in shift mode
   * - port-B read request across both blocks
     - The framer's port-B address and enables leave one register and one ``sg13g2_buf_2`` for six
       memories in both blocks (release run: 1.03 pF, 5.67 ns of slew at ``B_ADDR[8]``), and the
       repair at global route does not buffer them once its legalizer has moved its wire buffers
       off the northwest block.
     - high
     - The framer keeps one copy of the read request for each block (``rd_men_south``,
       ``rd_addr_south``, ``rd_men_north``, ``rd_addr_north``), held apart from synthesis's register
       merging, and each is placed at its block.
     - sign-off electrical and slack checks; bench, coverage and mutants
   * - uplink data against the forwarded clock
     - The forwarded ``ul_clk`` leaves through the rise of its pad while data may fall, and the
       data's pad edge overtakes the clock's at the fast corner (release run: output hold -0.18 ns
       at 5 pF, -0.40 ns at the pad's specified 2 pF on the same layout).
     - medium
     - The data and ``ul_valid`` leave through three delay cells each, so they change at the pins
       after the clock edge at every corner, inside the 0 to 4.0 ns budget; the board load is the
       pad's specified 2 pF.
     - sign-off port budgets and hold at every corner
   * - analog corner larger than the corner
     - The analog block's view (360 x 620 um) exceeded the northeast quarter-width, third-height
       corner (335 x 567 um inside the core box), and its keep-out took another 0.05 mm2 of core.
     - medium
     - The view is generated to the corner inside the floorplan's core box and placed as the
       keep-out, with a check of view, model and RTL instance against the corner.
     - ``make analog-views``, floorplan check
   * - comb row over the southeast block
     - The comb macros' row (1,589 um, pins north) sat one halo above the southeast block and
       reached 200 um west of it. The comb's staging registers were placed under that end, and the
       word select into ``current`` was routed round it (release run of closure round seven: setup
       -0.257 ns at ``current[45]``, through gates on 92 to 239 fF).
     - medium
     - The row lies under the northwest block, flush with its west edge and sharing its halo, with
       its pins south to the middle band, which is then open below it from the west core edge to
       the east. Its Metal5 straps sit where they cross both of its supply pins in that orientation.
     - floorplan check (pin sides, halos, supplies); sign-off slack and electrical checks
   * - outline from the placed cell area
     - The outline was derived at RTL freeze from the placed cell area (0.882 mm2), while the
       utilization target is measured on the final layout, which holds about 10% more after the
       clock trees, the hold cells of both modes and the post-route ECO. Release 1.1 ended at 54.9%
       of 1.748 mm2 (0.961 mm2 of cells), outside 52% +- 1.
     - medium
     - The width is derived from the final layout's cell area and the free area per um of width:
       2864 x 2780 um, 1.840 mm2 free. The placed design is held to the target at its cell area
       times the growth to the final layout.
     - floorplan check on the placed design in CI and on the final layout in ``make signoff``
   * - test-mode reset with the clock stopped
     - A tester resets the die before a scan load with ``test_mode`` high and ``core_clk`` stopped.
       The reset synchronizers are bypassed, so the reset ends without a clock edge, and a flop
       that misses its reset keeps its value from the traffic before. The bench applied no such
       reset, so the mixer's ``product_valid`` and the framer's ``read_done`` left unreset survived
       the mutant run.
     - medium
     - The specification states the reset, its ports and the return to operation. The bench stops
       every clock in each of 16 link cycles of a line packet, applies the reset in test mode,
       runs the clock in test mode and checks the ports, then returns to operation and compares a
       status packet and two lines with the model. The scan flush adds the same reset between a
       load and a shift-out and compares every chain bit with its flop's reset value. The unreset
       ``product_valid`` still survives. In a simulation probe its one stale pulse carried zero
       data into registers that were all at reset (not proven).
     - bench run test=test_mode_reset (in the mutant set, kills the unreset ``read_done``), scan
       flush on the final netlist
   * - run history in the flow scripts
     - The ECO script opened with 27 lines of closure rounds, and the Makefile's ECO paragraph cited
       commits and trial figures, so the scripts no longer said plainly what each step does and
       why, and the history was told twice.
     - low
     - Comments give the action and its reason. History, figures and commits are kept in the run
       records, with the few figures that only the comments held moved there.
     - a diff of every changed script with comments stripped is empty, and the release run
   * - README length
     - The README ran to 174 lines, most of it status narrative of earlier rounds, so the design,
       its status and what is open were hard to find.
     - low
     - The README holds the design, the layout picture, the target table with run and commit, how
       to build and check, and one line for each open item. The narrative is in the run records
       and the plan.
     - the README's sections against the list above
   * - frozen layers of the ECO
     - The frozen check compares only the layers that its configuration names. Naming the layers
       that the ECO changes would fail on the ECO's own wires, and the grid layers would go
       unchecked.
     - high
     - The ECO's frozen table names every routing and cut layer that must stay as in release 1.3:
       Via4 to TopMetal2 and each lower layer that the ECO does not change. The changed layers are
       set before the run and never include Metal5, TopMetal1 or TopMetal2.
     - the ECO's sign-off on release 1.3's layout (run record "Release 1.4, metal-only ECO"),
       frozen 14 of 14 items with the seven unchanged layers (Cont, Via4 to TopMetal2) listed; a
       trial with Metal2 listed failed
   * - twelve bench runs
     - The sign-off command takes at most twelve bench runs, and the bench already has twelve, so
       new runs for the error-count cases would stop the bench check.
     - medium
     - The cases for the error count go into the existing runs of the patched bench.
     - the patched bench in CI with twelve runs (3.2 s for all twelve), and in the ECO's sign-off
       (17 of 17 items, gate-level 24 of 24)
   * - spare flops as endpoints
     - A spare flop whose clock pin a tie cell holds could count as an unconstrained endpoint and
       fail the floorplan check in CI, or an exclusion by pattern could hide another unclocked
       register.
     - medium
     - The floorplan check lists the spare flops by name and fails on any other register whose
       clock pin carries no clock, and on any unconstrained endpoint.
     - the floorplan check with the spares in (release runs of release 1.3 and 1.4), seen to fail
       on one other unconstrained pin (``ul_valid`` without its output delay) and on a register
       whose clock pin was moved onto a tie net
   * - base of release 1.4
     - A rebuild of release 1.3 at another thread count gives other base layers, which the frozen
       check and the mask XOR would still accept against that rebuild.
     - high
     - The flow's thread count is fixed in the Makefile, the run record of release 1.3 holds the
       digest of its final DEF, and the ECO stops when the rebuilt start differs.
     - the digest check, seen to stop on a start with one cell moved by one site, and on a
       release-candidate layout made before the last change of the route ECO's constraints
   * - release run length
     - Signing off release 1.3 and the ECO in one run would take about 3.5 hours.
     - low
     - ``make signoff`` rebuilds release 1.3, checks its digest and signs off the ECO only. Release
       1.3's own sign-off has a target of its own and stays with its release run.
     - release 1.4's parts (run record "Release 1.4, metal-only ECO"): the rebuild of release 1.3
       to its digest check took 117 minutes beside two other runs, the ECO 7 and its sign-off with
       the scripts 66, about three hours together against 157 minutes for release 1.3 with its own
       sign-off; ``make signoff`` of the ECO's commit in one run has not been timed
   * - no spare cells
     - Release 1.2 has no spare cells, so any late change to the logic needs a new set of base
       masks.
     - high
     - Release 1.3 places 49 spare groups over every logic region (specification, section Spare
       cells).
     - the spare table script on release 1.3's release run (31 logic regions, 49 groups, farthest
       register 302 um) and on release 1.4 (4 spares used), seen to fail with one group taken out
