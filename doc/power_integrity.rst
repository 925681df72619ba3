Power integrity
===============

The core of ``nerine`` runs from one 1.2 V supply that enters at six VDD and six VSS pads, two
pairs on each of the west, south and east edges. The grid that carries it is given in the
specification (section "Power grid"): a TopMetal1 and TopMetal2 ring round the core box, TopMetal1
straps north to south and TopMetal2 straps east to west at a pitch of 75.6 um, Metal5 straps across
each SRAM and the cells' Metal1 rails. The north arm of the L-shaped core, west of the analog
corner, has no supply pads. It is fed from the west edge's northern pair and across its joint with
the body.

The specification limits the static drop to 2% of the supply on each rail, and the current in
every core grid wire and via to 50% of the DC limit in the technology LEF, both at 1.25 times the
power of the peak workload. Drop and current scale linearly with power, so at the workload's own
power the limits are 1.6% and 40%. The sign-off configuration holds the drop to 1.6%, and the
project's EM check (``scripts/em_check.py``) holds each wire and via to 40%.

The figures below are those of release 1.3, the first release whose base layers carry spare cells
(49 groups, 833 cells, specification, section "Spare cells"), on the die of 2864 x 2780 um that
release 1.2 introduced. They come from its release run (run record "Release run of release 1.3"),
in which ``make signoff`` rebuilt every stage from synthesis on a clean checkout of commit
``70e4bf3``. They are read from its sign-off outputs in ``build/signoff/nerine`` and its final
layout in ``build/nerine/final``. The result tables are copied unchanged from the excerpts that
``make power-integrity`` writes to ``build/power_integrity/rst``, and the comment lines above each
in the source of this document name the run and the outputs it was made from. Later runs replace
these figures, and ``make power-integrity`` regenerates every table and picture. Release 1.4, a
metal-only ECO on this layout, has a sign-off of its own that repeats the power, static drop and EM
checks on the changed layout.

Summary
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit at 1.25 x
     - at the workload's power
     - at 1.25 x
     - from
   * - static drop, VDD
     - 2%
     - 0.330% (3.96 mV)
     - 0.413%
     - ``ir/VDD.log``, ``ir/VDD.voltage.csv``
   * - static drop, VSS
     - 2%
     - 0.259% (3.11 mV)
     - 0.324%
     - ``ir/VSS.log``, ``ir/VSS.voltage.csv``
   * - worst grid wire
     - 50% of the DC limit
     - 17.3% (VDD Metal1 rail)
     - 21.6%
     - ``ir/*.current.csv``, ``6_final.def``
   * - worst grid via
     - 50% of the DC limit
     - 3.5% (VDD TopVia2, south VDD pad)
     - 4.4%
     - ``ir/*.current.csv``, ``6_final.def``
   * - power, workload line window
     - reported
     - 72.83 mW (67.00 mW without the pads)
     -
     - ``report.json`` of the sign-off run (72.70 mW in ``power_runs.csv``)
   * - power, whole workload run
     - reported
     - 69.87 mW (64.21 mW without the pads)
     -
     - ``power_runs.csv`` of ``scripts/power_report.py``

Both rails and every grid wire and via are within the specification's limits with a wide margin.
The sign-off run solves the grid at the power of the workload's line window, which its
configuration names, and the memory BIST run draws more (see Power of the bench runs).

Peak workload
-------------

The requirements name the peak as every lane mixing full-scale noise on every element while the
line buffer fills and the uplink drains. The bench run ``test=workload`` drives that state. After
reset and the configuration packets it arms two lines of 8 points, starts a stream of full-scale
noise in all ten slots and arms the next line whenever a line packet starts, so that lines are
written back to back while the uplink sends the line before. The bench measures its line point
rate between the first bytes of the first and the last line packet. That interval is the line
window, and it is the steady peak. On the final netlist of the release run the port events fall at
these times (``ACTIVITY`` lines of the run's log).

.. list-table::
   :header-rows: 1

   * - event
     - time (us)
   * - ``rst_n`` released
     - 0.100
   * - first frame marker of the noise stream
     - 6.498
   * - line packet 0 starts, line window opens
     - 30.030
   * - line packet 1 starts
     - 55.630
   * - line packet 2 starts, line window closes
     - 81.230
   * - status packet, end of the run
     - 86.760, 86.935

The window lasts 51.2 us (5,120 core cycles). Lines 1 and 2 are written in it, and lines 0 and 1
are sent. Before the stream starts only the downlink receiver and the configuration registers
move. The tables compare that configuration phase (0 to 6.498 us) with the line window
(``unit_states.csv``). The toggles per register and cycle are the mean number of output changes of
a unit's registers in each core cycle, and the gated clock share is the fraction of core cycles in
which a unit's clock gates pass the clock.

.. release run of release 1.3, commit 70e4bf3
.. generated by scripts/power_report.py from build/nerine/activity and build/signoff/nerine; do not edit

.. list-table:: Register activity per unit, configuration against the line window
   :header-rows: 1

   * - unit
     - registers
     - toggles per register and cycle, configuration
     - gated clock share, configuration
     - toggles per register and cycle, window
     - gated clock share, window
   * - g_lane[0].u_cic_integrator
     - 1550
     - 0.000
     - 0.00
     - 0.418
     - 0.80
   * - g_lane[0].u_mixer
     - 116
     - 0.000
     - -
     - 0.423
     - -
   * - g_lane[0].u_nco
     - 185
     - 0.000
     - -
     - 0.039
     - -
   * - g_lane[0].u_phase_loop
     - 180
     - 0.000
     - -
     - 0.033
     - -
   * - g_lane[1].u_cic_integrator
     - 1539
     - 0.000
     - 0.00
     - 0.395
     - 0.80
   * - g_lane[1].u_mixer
     - 70
     - 0.000
     - -
     - 0.501
     - -
   * - g_lane[1].u_nco
     - 185
     - 0.000
     - -
     - 0.040
     - -
   * - g_lane[1].u_phase_loop
     - 180
     - 0.000
     - -
     - 0.033
     - -
   * - u_adc_capture
     - 330
     - 0.026
     - -
     - 0.079
     - -
   * - u_adc_reset
     - 2
     - 0.002
     - -
     - 0.000
     - -
   * - u_cic_comb
     - 764
     - 0.000
     - -
     - 0.017
     - -
   * - u_comb_mem0
     - 65
     - 0.000
     - -
     - 0.051
     - -
   * - u_comb_mem1
     - 65
     - 0.000
     - -
     - 0.026
     - -
   * - u_config_regs
     - 227
     - 0.002
     - -
     - 0.000
     - -
   * - u_core_reset
     - 2
     - 0.002
     - -
     - 0.000
     - -
   * - u_downlink_rx
     - 123
     - 0.070
     - -
     - 0.001
     - -
   * - u_frame_align
     - 29
     - 0.000
     - -
     - 0.344
     - -
   * - u_line_b_clk_switch
     - 8
     - 0.001
     - -
     - 0.000
     - -
   * - u_line_mem0
     - 107
     - 0.000
     - -
     - 0.002
     - -
   * - u_line_mem1
     - 107
     - 0.000
     - -
     - 0.002
     - -
   * - u_line_mem2
     - 106
     - 0.000
     - -
     - 0.002
     - -
   * - u_line_mem3
     - 106
     - 0.000
     - -
     - 0.002
     - -
   * - u_line_mem4
     - 107
     - 0.000
     - -
     - 0.002
     - -
   * - u_line_mem5
     - 106
     - 0.000
     - -
     - 0.002
     - -
   * - u_line_mem6
     - 106
     - 0.000
     - -
     - 0.002
     - -
   * - u_line_mem7
     - 106
     - 0.000
     - -
     - 0.002
     - -
   * - u_line_writer
     - 226
     - 0.000
     - -
     - 0.004
     - -
   * - u_link_reset
     - 2
     - 0.002
     - -
     - 0.000
     - -
   * - u_mbist
     - 94
     - 0.000
     - -
     - 0.000
     - -
   * - u_sense_if
     - 11
     - 0.000
     - -
     - 0.000
     - -
   * - u_switch_core_reset
     - 2
     - 0.002
     - -
     - 0.000
     - -
   * - u_switch_link_reset
     - 2
     - 0.002
     - -
     - 0.000
     - -
   * - u_uplink_framer
     - 451
     - 0.000
     - -
     - 0.013
     - -

.. list-table:: Memory enables, share of the time high
   :header-rows: 1

   * - memory
     - A_WEN, configuration
     - A_REN, configuration
     - B_REN, configuration
     - A_WEN, window
     - A_REN, window
     - B_REN, window
   * - u_core.u_comb_mem0
     - 0.116
     - 0.884
     - -
     - 0.100
     - 0.900
     - -
   * - u_core.u_comb_mem1
     - 0.116
     - 0.884
     - -
     - 0.050
     - 0.950
     - -
   * - u_core.u_line_mem0
     - 0.000
     - 0.000
     - 0.000
     - 0.006
     - 0.000
     - 0.006
   * - u_core.u_line_mem1
     - 0.000
     - 0.000
     - 0.000
     - 0.006
     - 0.000
     - 0.006
   * - u_core.u_line_mem2
     - 0.000
     - 0.000
     - 0.000
     - 0.006
     - 0.000
     - 0.006
   * - u_core.u_line_mem3
     - 0.000
     - 0.000
     - 0.000
     - 0.006
     - 0.000
     - 0.006
   * - u_core.u_line_mem4
     - 0.000
     - 0.000
     - 0.000
     - 0.006
     - 0.000
     - 0.006
   * - u_core.u_line_mem5
     - 0.000
     - 0.000
     - 0.000
     - 0.006
     - 0.000
     - 0.006
   * - u_core.u_line_mem6
     - 0.000
     - 0.000
     - 0.000
     - 0.006
     - 0.000
     - 0.006
   * - u_core.u_line_mem7
     - 0.000
     - 0.000
     - 0.000
     - 0.006
     - 0.000
     - 0.006

.. list-table:: Ports
   :header-rows: 1

   * - port
     - toggles per core cycle, configuration
     - share high, configuration
     - toggles per core cycle, window
     - share high, window
   * - adc_data[0]
     - 0.002
     - 0.000
     - 0.497
     - 0.505
   * - adc_data[15]
     - 0.000
     - 0.000
     - 0.509
     - 0.491
   * - adc_frame
     - 0.002
     - 0.000
     - 0.200
     - 0.100
   * - dl_strobe
     - 0.062
     - 0.400
     - 0.001
     - 0.005
   * - ul_valid
     - 0.000
     - 0.000
     - 0.001
     - 0.206
   * - ul_data[0]
     - 0.000
     - 0.000
     - 0.099
     - 0.099
   * - ul_data[7]
     - 0.000
     - 0.000
     - 0.094
     - 0.100

Each part of the named peak shows in these figures. The mixer registers of both lanes change on
about half of their bits in every cycle. The most significant ADC bit is high half of the time and
changes on every second sample, which is full-scale noise. The integrators' clock gates pass 8
cycles of 10, one for each element slot of a frame. Each line memory is written twice every 320
cycles (0.6% of the time), once for each lane, and read as often for the uplink, whose ``ul_valid``
is high for 20.6% of the window. The memory BIST, the sense interface and the configuration
registers are idle.

Power of the bench runs
~~~~~~~~~~~~~~~~~~~~~~~

The power of each of the bench's twelve runs is computed from its activity on the final netlist, in
the same way as the sign-off run computes the workload's: typical corner, the parasitics that the
sign-off run extracted, its port loads and its macro models (see Activity and power). For the
workload's line window this gives 72.70 mW, 0.13 mW below the 72.83 mW of the sign-off run's
``report.json``. The whole difference lies in the sequential cells, and it equals the power that the
sign-off run's instance list (``power/instances.tsv``) gives the 49 spare flip-flops, 2.72 uW each.
The line window of a run lies between the start of its first whole line packet and the start of its
last one before the next reset. The core power leaves out the pads, as the IR analysis does. The
table is also written as ``power_runs.csv``.

.. release run of release 1.3, commit 70e4bf3
.. generated by scripts/power_report.py from build/nerine/activity and build/signoff/nerine; do not edit

.. list-table:: Power of the bench runs on the final netlist (typical corner)
   :header-rows: 1

   * - run
     - whole run (us)
     - total (mW)
     - core (mW)
     - line window (us)
     - total (mW)
     - core (mW)
   * - test=bist
     - 517.7
     - 87.16
     - 82.75
     - 486.4
     - 89.47
     - 85.06
   * - test=registers
     - 76.0
     - 50.19
     - 45.47
     - 12.8
     - 73.03
     - 66.99
   * - test=test_mode_reset
     - 307.8
     - 45.54
     - 41.47
     - 3.2
     - 72.85
     - 67.47
   * - test=adc_phase
     - 88.6
     - 69.78
     - 64.13
     - 51.2
     - 72.71
     - 66.87
   * - test=workload
     - 86.9
     - 69.87
     - 64.21
     - 51.2
     - 72.70
     - 66.87
   * - test=loop
     - 117.7
     - 68.57
     - 62.95
     - 51.2
     - 71.36
     - 65.59
   * - test=lines
     - 2745.6
     - 70.41
     - 65.36
     - 1664.0
     - 69.39
     - 64.88
   * - test=arming
     - 215.4
     - 68.84
     - 64.15
     - 196.1
     - 69.66
     - 64.98
   * - test=bist_length
     - 425.8
     - 63.39
     - 59.21
     - -
     - -
     - -
   * - test=realign
     - 19.4
     - 63.09
     - 58.41
     - -
     - -
     - -
   * - test=overflow
     - 42.8
     - 61.76
     - 56.65
     - -
     - -
     - -
   * - test=resets
     - 697.4
     - 45.87
     - 41.62
     - -
     - -
     - -
   * - test=bist, 70.0 to 240.0 us
     - -
     - -
     - -
     - 170.0
     - 96.33
     - 92.13

Among the runs that do what the requirements name, the workload's line window is the peak. The
``registers`` and ``adc_phase`` runs stream the same noise, and the core power of their windows lies
within 0.2% of it. The ``test_mode_reset`` run streams it in the short case that follows each of its
sixteen test-mode resets. Its window holds only the two line packets of the first such case, 3.2 us
apart (14.59 to 17.79 us), and its core power of 67.47 mW is 0.9% above the workload's. That is the
usual excess of so short a window, since the workload's own slices of 3.2 us read 67.46 to 68.53 mW
from 9.6 us on (see below). The ``bist`` run does more: it keeps the noise stream and both lanes
running while the memory BIST walks all ten SRAMs on both ports, and over the whole run the macros
draw 17.0 mW instead of 1.4 mW. Inside its first BIST run (70 to 240 us) the ``bist`` run draws
96.33 mW, 92.13 mW of it in the core and 25.2 mW in the macros. That is 38% above the core power of
the workload's line window, more than the 1.25 x margin, in a state that the requirements do not
name as the peak. The phases of the workload run follow (``power_phases.csv``).

.. release run of release 1.3, commit 70e4bf3
.. generated by scripts/power_report.py from build/nerine/activity and build/signoff/nerine; do not edit

.. list-table:: Power of the workload's phases
   :header-rows: 1

   * - phase
     - from (us)
     - to (us)
     - total (mW)
     - core, no pads (mW)
   * - config
     - 0.000
     - 6.498
     - 40.10
     - 35.93
   * - fill
     - 6.498
     - 30.030
     - 71.13
     - 66.92
   * - lines
     - 30.030
     - 81.230
     - 72.70
     - 66.87
   * - tail
     - 81.230
     - 86.935
     - 79.92
     - 68.08
   * - busiest 3.2 us slice
     - 83.200
     - 86.400
     - 81.07
     - 68.53
   * - quietest 3.2 us slice
     - 3.200
     - 6.400
     - 39.38
     - 35.21

The run was also cut into 27 slices of 3.2 us (320 core cycles). From 9.6 us on, the core power of
every slice lies between 67.46 and 68.53 mW, and the total rises from about 72 mW to between 76 and
81 mW in the slices in which a line packet leaves, because the uplink pads drive their board loads.
A slice reads about 1 mW above a longer window. The 15 slices from 32 to 80 us average 67.86 mW in
the core, and the whole line window read as one file gives 66.87 mW, because the power tool weights
a cell's state-dependent energies by products of its pins' duty cycles, which is not linear in the
activity. The window averages are the figures used here, as they are in sign-off.

The sign-off configuration reads the power of the workload's line window, so the drop and the
currents below are at the sign-off run's 67.00 mW in the core. Over the whole workload run, reset
and configuration included, the core draws 64.21 mW, 4.0% less than the 66.87 mW of its line window.
Scaled by the core power of the two windows in the table (92.13 against 66.87 mW), the first BIST
run gives 0.455% on VDD (0.569% at 1.25 x) and 23.8% for the worst wire (29.8% at 1.25 x). These
scaled figures are estimates, since the current is not spread over the die in the same way in
another state, and in BIST more of it flows into the SRAMs.

Activity and power
~~~~~~~~~~~~~~~~~~

``make activity`` writes the switching activity of the workload's line window to
``build/nerine/views/workload.saif``, a backward SAIF 2.0 file with a time unit of 1 ps. Its top
scope is ``nerine_tb``, and the design is ``nerine_tb/dut``, with each cell of the final netlist
as an instance under it and each pin as a net, so that ``read_saif -scope nerine_tb/dut`` annotates
the netlist's pins. The file holds the counts of the window alone (``DURATION`` 51,200,000 ps).

``scripts/bench_activity.py`` builds the self-checking bench with Verilator around the final
netlist, the kit's cells modelled from their Liberty functions (as for the scan shift simulation),
the kit's SRAM models and the analog corner's model, and traces every signal to SAIF through
``scripts/activity_dump.sv``. That module also prints the port events above. Each run uses the seed
of the sign-off run's activity simulation and must end with ``BENCH PASS``. A window is made from
two runs cut short at its two ends: both are the same simulation up to the earlier cut, so every
toggle count and high time of the later file less that of the earlier one is exactly the count
inside the window. The script checks that the two files match line for line and that no count falls.
Each run takes one thread, and at most four run at a time. Most of the time of ``make activity``
goes to building the simulator.

``scripts/power_report.py`` reads each file into OpenROAD with ``scripts/power_runs.tcl`` and
fails when a file annotates fewer than 95% of the netlist's pins (190,785 of 191,111 for the
workload) or when the workload's line window departs from the sign-off run's figure by more than
1% (0.2% in this run).

Static drop
-----------

The sign-off run's ``ir`` check solves each rail with the kit's resistances, fed at the bond pads of
its six supply pads, with the power of each instance from its power check. The pads' own current is
left out, so the rails carry the core's 67.00 mW (72.83 mW less 5.83 mW of pads in ``report.json``),
which the solver's log (``ir/NET.log``) gives to three digits as 67.0 mW. ``scripts/ir_map.py``
reads the solver's voltage at every instance terminal (``ir/NET.voltage.csv``), checks that its
worst terminal agrees with the solver's log, and draws the maps below. The drop is shown per 10 um
square as the worst terminal in it. The hot spots in the second table lie at least 150 um apart and
leave out the fill, decap, tap and antenna cells, which draw no current.

.. release run of release 1.3, commit 70e4bf3
.. generated by scripts/ir_map.py from build/signoff/nerine/ir; do not edit

.. list-table:: Static drop per rail
   :header-rows: 1

   * - rail
     - power solved (mW)
     - worst drop (mV)
     - at the workload's power
     - at 1.25 x
     - limit at 1.25 x
   * - VDD
     - 67.00
     - 3.96
     - 0.330%
     - 0.413%
     - 2.0%
   * - VSS
     - 67.00
     - 3.11
     - 0.259%
     - 0.324%
     - 2.0%

.. release run of release 1.3, commit 70e4bf3
.. generated by scripts/ir_map.py from build/signoff/nerine/ir; do not edit

.. list-table:: Worst instances, one per hot spot
   :header-rows: 1

   * - rail
     - instance
     - cell
     - x, y (um)
     - place
     - drop (mV)
     - at 1.25 x
   * - VDD
     - ``clkbuf_4_9_0_u_core.g_lane[1].u_cic_integrator.gclk1``
     - sg13g2_buf_8
     - 581.2, 911.4
     - body, west
     - 3.965
     - 0.413%
   * - VDD
     - ``clkbuf_leaf_21_u_core.g_lane[1].u_cic_integrator.gclk1``
     - sg13g2_buf_8
     - 732.9, 948.3
     - body, west
     - 3.925
     - 0.409%
   * - VDD
     - ``_095446_``
     - sg13g2_nor2b_1
     - 435.0, 865.4
     - body, west
     - 3.811
     - 0.397%
   * - VDD
     - ``clkbuf_leaf_0_core_clk_tree7430``
     - sg13g2_buf_16
     - 741.4, 1160.0
     - body, west
     - 3.753
     - 0.391%
   * - VDD
     - ``clkbuf_leaf_42_core_clk_tree7430_regs``
     - sg13g2_buf_8
     - 894.7, 1206.3
     - body, west
     - 3.751
     - 0.391%
   * - VSS
     - ``clkbuf_4_14_0_u_core.g_lane[1].u_cic_integrator.gclk2``
     - sg13g2_buf_8
     - 771.8, 1201.7
     - body, west
     - 3.106
     - 0.324%
   * - VSS
     - ``clkbuf_4_14_0_u_core.g_lane[0].u_cic_integrator.gclk1``
     - sg13g2_buf_8
     - 948.0, 1247.7
     - body, west
     - 3.084
     - 0.321%
   * - VSS
     - ``clkbuf_leaf_26_u_core.g_lane[1].u_cic_integrator.gclk3``
     - sg13g2_buf_8
     - 627.8, 1156.4
     - body, west
     - 3.083
     - 0.321%
   * - VSS
     - ``_099839_``
     - sg13g2_a21oi_1
     - 689.1, 944.7
     - body, west
     - 3.020
     - 0.315%
   * - VSS
     - ``fanout4902``
     - sg13g2_buf_1
     - 879.8, 1096.4
     - body, west
     - 2.952
     - 0.308%

.. image:: ir_drop_vdd.png
   :alt: static drop on VDD over the die

.. image:: ir_drop_vss.png
   :alt: static drop on VSS over the die

The worst VDD instance is ``clkbuf_4_9_0_u_core.g_lane[1].u_cic_integrator.gclk1``
(``sg13g2_buf_8``), a buffer of the gated clock of lane 1's integrator, at (581, 911) um in the west
of the body. The next VDD hot spots lie in the west as well: a leaf buffer of the same gated clock,
the gate ``_095446_`` (``sg13g2_nor2b_1``) 75 um from the west core edge, and two leaf buffers of
the core clock tree. The worst VSS instance is
``clkbuf_4_14_0_u_core.g_lane[1].u_cic_integrator.gclk2`` (``sg13g2_buf_8``), a buffer of another
gated clock of lane 1's integrator, at (772, 1202) um in the west of the body. The other four VSS
hot spots lie in the west too: a buffer of the gated clock of lane 0's integrator, a leaf buffer of
a third gated clock of lane 1's, the gate ``_099839_`` (``sg13g2_a21oi_1``) and the buffer
``fanout4902``. The maps mark the worst terminal of any cell. On VDD that is the worst instance
itself, at 3.965 mV, which the solver's log rounds to 3.97 mV and the tables to 3.96 mV. On VSS it
is the filler cell ``FILLER_221_864`` at (777, 1202) um beside the worst instance, at the same 3.106
mV. The north arm, fed from the northern west pads and along the ring, drops less than the body, at
most 3.12 mV on VDD and 2.41 mV on VSS.

Supply electromigration
-----------------------

The sign-off run's ``ir`` check also writes the current in every segment of the solved grid
(``ir/NET.current.csv``), at the workload's power and as a magnitude. ``scripts/em_check.py`` maps
each segment onto the supply shapes of the routed DEF. For a wire it adds the currents of all the
segments that cross each cross-section of the shape, an upper bound because the directions are not
known, and takes the worst cross-section. For a via it charges each solver via to the nearest
placed via of its layers, whose cuts share the current. The limit of a wire is the layer's
``DCCURRENTDENSITY AVERAGE`` in the technology LEF times its width, and that of a via the cut
layer's value times its cuts. The check fails when a share exceeds 40% at the workload's power,
which is 50% at 1.25 x. Segments that lie on cell, macro or pad metal rather than the grid are
counted and left out.

.. list-table:: DC limits of the technology LEF
   :header-rows: 1

   * - layers
     - limit
   * - Metal1
     - 1 mA per um of width
   * - Metal2 to Metal5
     - 2 mA per um
   * - TopMetal1
     - 15 mA per um
   * - TopMetal2
     - 16 mA per um
   * - Via1 to Via4
     - 0.4 mA per cut
   * - TopVia1
     - 1.4 mA per cut
   * - TopVia2
     - 10 mA per cut

The check finds 45,776 grid wires and 47,578 grid vias. The worst twenty of each follow, with their
current and share at 1.25 x.

.. release run of release 1.3, commit 70e4bf3
.. generated by scripts/em_check.py from build/signoff/nerine/ir and build/nerine/final/6_final.def; do not edit

.. list-table:: Worst grid wires
   :header-rows: 1

   * - net
     - layer
     - width (um)
     - x, y (um)
     - place
     - current at 1.25 x (mA)
     - limit (mA)
     - share at 1.25 x
   * - VDD
     - Metal1
     - 0.44
     - 1069.81, 366.66
     - body, west of u_line_mem0
     - 0.0952
     - 0.4400
     - 21.6%
   * - VDD
     - Metal1
     - 0.44
     - 1067.03, 366.66
     - body, west of u_line_mem0
     - 0.0772
     - 0.4400
     - 17.5%
   * - VSS
     - Metal1
     - 0.44
     - 1871.88, 801.36
     - body, south of u_line_mem3
     - 0.0758
     - 0.4400
     - 17.2%
   * - VSS
     - Metal1
     - 0.44
     - 534.30, 914.76
     - body, west
     - 0.0735
     - 0.4400
     - 16.7%
   * - VSS
     - Metal1
     - 0.44
     - 1058.73, 362.88
     - body, west of u_line_mem0
     - 0.0733
     - 0.4400
     - 16.7%
   * - VSS
     - Metal1
     - 0.44
     - 1350.17, 1391.04
     - body, north
     - 0.0728
     - 0.4400
     - 16.5%
   * - VDD
     - Metal1
     - 0.44
     - 1815.02, 805.14
     - body, west of u_line_mem3
     - 0.0720
     - 0.4400
     - 16.4%
   * - VDD
     - Metal1
     - 0.44
     - 985.98, 517.86
     - body, southwest
     - 0.0692
     - 0.4400
     - 15.7%
   * - VDD
     - Metal1
     - 0.44
     - 977.42, 646.38
     - body, southwest
     - 0.0683
     - 0.4400
     - 15.5%
   * - VSS
     - Metal1
     - 0.44
     - 1055.43, 362.88
     - body, west of u_line_mem0
     - 0.0664
     - 0.4400
     - 15.1%
   * - VDD
     - Metal1
     - 0.44
     - 554.94, 1160.46
     - body, west
     - 0.0654
     - 0.4400
     - 14.9%
   * - VSS
     - Metal1
     - 0.44
     - 376.73, 876.96
     - body, west
     - 0.0637
     - 0.4400
     - 14.5%
   * - VSS
     - Metal1
     - 0.44
     - 451.80, 612.36
     - body, southwest
     - 0.0626
     - 0.4400
     - 14.2%
   * - VSS
     - Metal1
     - 0.44
     - 450.69, 710.64
     - body, southwest
     - 0.0608
     - 0.4400
     - 13.8%
   * - VDD
     - Metal1
     - 0.44
     - 2420.22, 835.38
     - body, south of u_line_mem3
     - 0.0603
     - 0.4400
     - 13.7%
   * - VDD
     - Metal1
     - 0.44
     - 1060.94, 1273.86
     - body, west
     - 0.0602
     - 0.4400
     - 13.7%
   * - VSS
     - Metal1
     - 0.44
     - 1585.19, 1451.52
     - body, south of u_comb_mem1
     - 0.0601
     - 0.4400
     - 13.7%
   * - VSS
     - Metal1
     - 0.44
     - 532.38, 1103.76
     - body, west
     - 0.0600
     - 0.4400
     - 13.6%
   * - VSS
     - Metal1
     - 0.44
     - 1883.18, 824.04
     - body, south of u_line_mem3
     - 0.0598
     - 0.4400
     - 13.6%
   * - VDD
     - Metal1
     - 0.44
     - 984.62, 525.42
     - body, southwest
     - 0.0592
     - 0.4400
     - 13.5%

.. release run of release 1.3, commit 70e4bf3
.. generated by scripts/em_check.py from build/signoff/nerine/ir and build/nerine/final/6_final.def; do not edit

.. list-table:: Worst grid vias
   :header-rows: 1

   * - net
     - layer
     - cuts
     - x, y (um)
     - place
     - current at 1.25 x (mA)
     - limit (mA)
     - share at 1.25 x
   * - VDD
     - TopVia2
     - 20
     - 1097.80, 322.44
     - south ring by u_pad_s03_vdd
     - 8.8436
     - 200.0000
     - 4.4%
   * - VDD
     - TopVia2
     - 20
     - 1776.41, 322.44
     - south ring by u_pad_s06_vdd
     - 7.0689
     - 200.0000
     - 3.5%
   * - VDD
     - TopVia2
     - 10
     - 333.00, 463.08
     - west ring by u_pad_w01_iovdd
     - 3.0225
     - 100.0000
     - 3.0%
   * - VDD
     - TopVia2
     - 10
     - 333.00, 1067.88
     - west ring by u_pad_w09_adc_data5
     - 2.9875
     - 100.0000
     - 3.0%
   * - VDD
     - TopVia2
     - 10
     - 2530.68, 1748.28
     - east ring by u_pad_e16_dl_data0
     - 2.5502
     - 100.0000
     - 2.6%
   * - VDD
     - TopVia2
     - 10
     - 2530.68, 765.48
     - east ring by u_pad_e04_ul_data0
     - 2.4971
     - 100.0000
     - 2.5%
   * - VDD
     - TopVia2
     - 10
     - 2530.68, 841.08
     - east ring by u_pad_e05_ul_data1
     - 2.4722
     - 100.0000
     - 2.5%
   * - VSS
     - TopVia2
     - 10
     - 349.00, 678.88
     - west ring by u_pad_w04_adc_data0
     - 2.4087
     - 100.0000
     - 2.4%
   * - VDD
     - TopVia2
     - 10
     - 333.00, 1143.48
     - west ring by u_pad_w10_adc_data6
     - 2.3975
     - 100.0000
     - 2.4%
   * - VDD
     - TopVia2
     - 10
     - 2530.68, 1370.28
     - east ring by u_pad_e11_ul_data5
     - 2.3821
     - 100.0000
     - 2.4%
   * - VDD
     - TopVia2
     - 10
     - 333.00, 2050.68
     - west ring by u_pad_w21_adc_data15
     - 2.3450
     - 100.0000
     - 2.3%
   * - VDD
     - TopVia2
     - 10
     - 333.00, 1370.28
     - west ring by u_pad_w12_adc_clk
     - 2.2037
     - 100.0000
     - 2.2%
   * - VDD
     - TopVia2
     - 10
     - 2530.68, 1219.08
     - east ring by u_pad_e10_ul_data4
     - 2.1683
     - 100.0000
     - 2.2%
   * - VDD
     - TopVia2
     - 10
     - 2530.68, 1823.88
     - east ring by u_pad_e16_dl_data0
     - 2.1382
     - 100.0000
     - 2.1%
   * - VDD
     - TopVia2
     - 10
     - 333.00, 1219.08
     - west ring by u_pad_w10_adc_data6
     - 2.1187
     - 100.0000
     - 2.1%
   * - VSS
     - TopVia2
     - 50
     - 871.00, 351.88
     - south ring by u_pad_s02_vss
     - 10.4436
     - 500.0000
     - 2.1%
   * - VDD
     - TopVia1
     - 18
     - 1141.60, 734.88
     - over u_line_mem0
     - 0.5219
     - 25.2000
     - 2.1%
   * - VDD
     - TopVia2
     - 10
     - 333.00, 1294.68
     - west ring by u_pad_w11_adc_data7
     - 2.0462
     - 100.0000
     - 2.0%
   * - VDD
     - TopVia2
     - 10
     - 2530.68, 1294.68
     - east ring by u_pad_e10_ul_data4
     - 2.0390
     - 100.0000
     - 2.0%
   * - VDD
     - TopVia2
     - 10
     - 333.00, 2277.48
     - west ring by u_pad_w23_vss
     - 2.0312
     - 100.0000
     - 2.0%

The worst wires are Metal1 rails. The first, second, fifth and tenth are pieces of the VDD and VSS
rails of the first row at the core's south edge, just west of the halo of ``u_line_mem0``, beside
the root and trunk buffers of the core clock (``core_clk_root7431`` and ``core_clk_trunk7430``, both
``sg13g2_buf_16``). Ten of the twenty lie in the southwest and west of the body, where the drop is
also highest. Three lie in the pin channel between ``u_line_mem1`` and ``u_line_mem3``, and a fourth
at its west end. Two lie in the north of the body under ``u_comb_mem1``, and none lies in the north
arm. The two worst vias are the 2 x 10 TopVia2 arrays where the TopMetal2 bars of the south VDD pads
land on their TopMetal1 bars (see Pad connections). Sixteen are the TopVia2 arrays where the
TopMetal2 straps land on the west and east sides of the ring, all but one of them on VDD. One is the
50-cut TopVia2 array where the TopMetal1 bar of ``u_pad_s02_vss`` meets the VSS ring, and one is a
TopVia1 array over ``u_line_mem0``.

Pad connections
~~~~~~~~~~~~~~~

The ring joins the pad ring's supply rails through short stubs. On the west and east edges each is a
TopMetal2 bar 13.33 um wide (20 um at two cells) from the ring to the I/O cell, which lands on an 18
um TopMetal1 pad over the cell's own stacked rails. The west edge has 23 such stubs for VDD and 25
for VSS, and the east edge 21 and 23. On the south edge the ring's sides are TopMetal2, and each
core supply pad has a 20 um bar of its own (specification, section "Power grid"). A VSS pad's bar is
TopMetal1 and runs from the pad's rail, under the VDD ring, to the VSS ring. A VDD pad's bar is
TopMetal2 and runs from its pin to just short of the VDD ring, where a 2 x 10 TopVia2 array joins it
to a TopMetal1 bar under the VDD ring. The north edge has no stub. A supply pad's current reaches
the core through its own stubs, the pad ring's rails and the stubs of its neighbours. The table
gives the current that leaves each pad's bond pad, the stubs within two I/O cells (160 um) of the
pad, the current they carry, and the worst grid wire between the pad ring and the core box in that
stretch, all at 1.25 x.

.. release run of release 1.3, commit 70e4bf3
.. generated by scripts/em_check.py from build/signoff/nerine/ir and build/nerine/final/6_final.def; do not edit

.. list-table:: Core supply pad connections at 1.25 x
   :header-rows: 1

   * - pad
     - edge
     - pad current (mA)
     - stubs
     - stub layers
     - stub current (mA)
     - worst grid wire within two I/O cells
     - share
   * - u_pad_e02_vss
     - east
     - 8.94
     - 5
     - TopMetal2
     - 6.42
     - TopMetal2 5.00 um at 2510.6, 527.7
     - 1.6%
   * - u_pad_e03_vdd
     - east
     - 9.32
     - 4
     - TopMetal2
     - 7.20
     - TopMetal1 10.00 um at 2530.7, 432.0
     - 1.5%
   * - u_pad_e14_vdd
     - east
     - 12.94
     - 4
     - TopMetal2
     - 6.32
     - TopMetal2 5.00 um at 2530.1, 1748.3
     - 1.3%
   * - u_pad_e15_vss
     - east
     - 14.06
     - 5
     - TopMetal2
     - 8.53
     - TopMetal2 5.00 um at 2510.6, 1510.5
     - 1.9%
   * - u_pad_s02_vss
     - south
     - 11.11
     - 1
     - TopMetal1
     - 10.44
     - TopMetal1 20.00 um at 871.0, 350.9
     - 4.2%
   * - u_pad_s03_vdd
     - south
     - 10.02
     - 1
     - TopMetal2
     - 6.13
     - TopMetal1 4.88 um at 1103.7, 322.4
     - 10.8%
   * - u_pad_s06_vdd
     - south
     - 7.78
     - 1
     - TopMetal2
     - 4.90
     - TopMetal1 4.88 um at 1782.3, 322.4
     - 8.6%
   * - u_pad_s07_vss
     - south
     - 6.16
     - 1
     - TopMetal1
     - 5.86
     - TopMetal1 20.00 um at 2004.6, 350.9
     - 2.4%
   * - u_pad_w02_vss
     - west
     - 15.21
     - 5
     - TopMetal2
     - 8.82
     - TopMetal2 5.00 um at 354.0, 678.9
     - 3.0%
   * - u_pad_w03_vdd
     - west
     - 14.24
     - 4
     - TopMetal2
     - 9.25
     - TopMetal2 5.00 um at 338.0, 463.1
     - 3.8%
   * - u_pad_w22_vdd
     - west
     - 15.49
     - 4
     - TopMetal2
     - 9.44
     - TopMetal2 5.00 um at 338.0, 2050.7
     - 2.9%
   * - u_pad_w23_vss
     - west
     - 14.30
     - 4
     - TopMetal2
     - 8.28
     - TopMetal2 5.00 um at 354.0, 2190.9
     - 2.4%

Every core supply pad feeds the ring. Each south pad delivers 6.16 to 11.11 mA at 1.25 x, against
8.94 to 15.49 mA for each west or east pad, so the two south pairs carry about a quarter of each
rail's current. Only bars that cross the pad's inner face count as stubs, so each south pad shows
its own bar alone, TopMetal2 for VDD and TopMetal1 for VSS. Every stub carries less than its pad
delivers. Beside each south VDD pad the worst grid wire is the strip of its TopMetal1 bar under the
2 x 10 TopVia2 array, 4.88 um deep, which the check reads as a wire of that width (10.8% and 8.6%
at 1.25 x).

North arm joint
~~~~~~~~~~~~~~~

The joint is taken as the line along the analog block's south edge (y = 1853.34 um), from the west
pad ring to the east one. Every wire of the solved grid that crosses it is listed in
``em_joint.csv``. The table sums them by kind at 1.25 x.

.. release run of release 1.3, commit 70e4bf3
.. generated by scripts/em_check.py from build/signoff/nerine/ir and build/nerine/final/6_final.def; do not edit

.. list-table:: Current across the north arm's joint at 1.25 x (y = 1853.34 um)
   :header-rows: 1

   * - net
     - crossing
     - layers
     - grid wires
     - current (mA)
     - worst grid wire
     - share
   * - VDD
     - core ring, west side
     - TopMetal1
     - 1
     - 0.79
     - TopMetal1 10.00 um at x 333.0
     - 0.5%
   * - VDD
     - straps
     - TopMetal1
     - 24
     - 5.14
     - TopMetal1 6.00 um at x 385.6
     - 0.8%
   * - VDD
     - core ring and stubs, east
     - TopMetal1
     - 2
     - 4.07
     - TopMetal1 18.00 um at x 2575.0
     - 1.2%
   * - VDD
     - pad ring, west
     - Metal3 Metal4 Metal5 TopMetal1
     - -
     - 3.19
     - -
     - -
   * - VDD
     - memory and cell pins
     - Metal4
     - -
     - 1.32
     - -
     - -
   * - VDD
     - pad ring, east
     - Metal3 Metal4 Metal5
     - -
     - 0.69
     - -
     - -
   * - VSS
     - core ring, west side
     - TopMetal1
     - 2
     - 3.97
     - TopMetal1 18.00 um at x 309.0
     - 1.2%
   * - VSS
     - straps
     - Metal4 TopMetal1
     - 104
     - 6.57
     - TopMetal1 6.00 um at x 449.2
     - 0.7%
   * - VSS
     - core ring and stubs, east
     - TopMetal1
     - 1
     - 0.17
     - TopMetal1 10.00 um at x 2514.7
     - 0.1%
   * - VSS
     - pad ring, west
     - Metal3 Metal4 Metal5
     - -
     - 0.70
     - -
     - -
   * - VSS
     - pad ring, east
     - Metal3 Metal4 Metal5 TopMetal1
     - -
     - 3.85
     - -
     - -

The arm is fed across the joint on 24 TopMetal1 straps of each rail and the TopMetal1 sides of the
ring, each at 1.2% of its limit or less, and along the TopMetal2 straps and the ring from the west
pads. VSS also crosses on 80 Metal4 pieces of the grid, at 0.5% or less. The Metal4 current counted
under memory and cell pins is that of the supply pins that cross the line.

Layers at the pad connections and the joint
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pad connections use TopMetal1 and TopMetal2, and the grid crosses the joint on TopMetal1, with
Metal4 pieces for VSS. No supply strap runs on Metal5 outside the SRAMs: the Metal5 straps stop at
the macro edges, and the grid has not been widened at the pads or at the joint. The supply Metal5
inside the line memories' pin channels is the landing of the cell rails' via stacks alone.

.. release run of release 1.3, commit 70e4bf3
.. generated by scripts/em_check.py from build/signoff/nerine/ir and build/nerine/final/6_final.def; do not edit

.. list-table:: Supply Metal5 in the line memories' pin channels
   :header-rows: 1

   * - net
     - channel x, y (um)
     - Metal5 (um2)
     - of the channel
     - shapes
     - longest (um)
   * - VDD
     - 1112.2 to 1797.7, 748.2 to 850.5
     - 889
     - 1.27%
     - 351
     - 5.62
   * - VSS
     - 1112.2 to 1797.7, 748.2 to 850.5
     - 889
     - 1.27%
     - 351
     - 5.62
   * - VDD
     - 1817.8 to 2503.2, 748.2 to 850.5
     - 954
     - 1.36%
     - 390
     - 5.62
   * - VSS
     - 1817.8 to 2503.2, 748.2 to 850.5
     - 889
     - 1.27%
     - 351
     - 5.62
   * - VDD
     - 420.0 to 1105.5, 1931.4 to 2033.6
     - 889
     - 1.27%
     - 351
     - 5.62
   * - VSS
     - 420.0 to 1105.5, 1931.4 to 2033.6
     - 889
     - 1.27%
     - 351
     - 5.62
   * - VDD
     - 1125.6 to 1811.1, 1931.4 to 2033.6
     - 889
     - 1.27%
     - 351
     - 5.62
   * - VSS
     - 1125.6 to 1811.1, 1931.4 to 2033.6
     - 959
     - 1.37%
     - 390
     - 5.62

What the figures leave out
--------------------------

- The drop and the currents are solved at the typical corner and at the power of the workload's
  line window, which the sign-off configuration names. The BIST run's figures above are scaled
  estimates.
- The analysis is static. Current peaks within a cycle, and the drop they cause, are not computed.
- The pads' own current is left out of the rails, and the metal inside the pad cells and the pad
  ring's rails is the kit's, so its current is counted but not held to a limit.
- Wire currents add the magnitudes of every segment that crosses a cross-section, so a strap that
  carries current both ways reads high.
- The technology LEF gives one DC limit per layer, with no dependence on width or length, and that
  value is applied as it stands. No AC or peak current limit is checked.
- Power is the typical corner's (1.2 V, 25 °C), and the grid's resistances are the kit's nominal
  sheet and via resistances, with no correction for temperature.
- The SRAMs' power comes from their Liberty models, and the analog corner's Liberty view gives it
  no power.
- Activity from simulation has no glitches, and state-dependent energies are weighted by duty
  cycles taken as independent.

Regenerating the results
------------------------

``make activity`` writes ``build/nerine/views/workload.saif`` from ``build/nerine/final/6_final.v``.
``make power-integrity`` runs every bench run on the final netlist, cuts the workload's phases and
slices and the window of the first BIST run, computes their power, draws the drop maps and runs the
EM check with its tables, from the outputs of the last sign-off run in ``build/signoff/nerine``. It
writes CSV files, reStructuredText excerpts of the tables above (``rst/``) and the pictures to
``build/power_integrity``. The ``lines`` run and its cut at 1.67 ms are the longest of its
simulations. The pictures in this document are copies of ``build/power_integrity/ir_drop_vdd.png``
and ``ir_drop_vss.png``.

Each script fails, with a line that starts ``EM FAIL``, ``IR MAP FAIL``, ``ACTIVITY FAIL`` or
``POWER REPORT FAIL``, when an input is missing or cannot be read. ``scripts/em_check.py`` also
fails when a grid wire or via is over its limit, and its exit status is what ``make signoff``
counts.
