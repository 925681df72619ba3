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

The figures below come from the release run of the last full pass, ``make signoff`` on commit
``1078d9c`` (run record "Release run"): its sign-off outputs in ``build/signoff/nerine`` and its
final layout in ``build/nerine/final``. Every table names the files it was made from. Later runs
replace these figures, and ``make power-integrity`` regenerates every table and picture.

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
     - 0.401% (4.81 mV)
     - 0.501%
     - ``ir/VDD.log``, ``ir/VDD.voltage.csv``
   * - static drop, VSS
     - 2%
     - 0.322% (3.86 mV)
     - 0.402%
     - ``ir/VSS.log``, ``ir/VSS.voltage.csv``
   * - worst grid wire
     - 50% of the DC limit
     - 18.2% (VSS Metal1 rail)
     - 22.8%
     - ``ir/*.current.csv``, ``6_final.def``
   * - worst grid via
     - 50% of the DC limit
     - 3.6% (VDD TopVia2, west ring)
     - 4.5%
     - ``ir/*.current.csv``, ``6_final.def``
   * - power, whole workload run
     - reported
     - 74.21 mW (64.43 mW without the pads)
     -
     - ``report.json`` of the sign-off run
   * - power, workload line window
     - reported
     - 77.17 mW (67.08 mW without the pads)
     -
     - ``power_runs.csv`` of ``scripts/power_report.py``

Both rails and every grid wire and via are within the specification's limits with a wide margin.
The sign-off run solves the grid at the average power of the whole workload run. The core power of
the line window is 4.1% higher, and the memory BIST run draws more than either (see Power of the
bench runs).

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
move. The table compares that configuration phase (0 to 6.498 us) with the line window. A toggle
rate is the mean number of output changes per register and core cycle, and the gated clock share
is the fraction of core cycles in which a unit's clock gates pass the clock.

.. list-table:: Register activity per unit (``unit_states.csv``)
   :header-rows: 1

   * - unit
     - registers
     - toggle rate, configuration
     - toggle rate, line window
     - gated clock share, line window
   * - ``g_lane[0].u_mixer``
     - 116
     - 0
     - 0.423
     -
   * - ``g_lane[1].u_mixer``
     - 70
     - 0
     - 0.501
     -
   * - ``g_lane[0].u_cic_integrator``
     - 1,550
     - 0
     - 0.418
     - 0.80
   * - ``g_lane[1].u_cic_integrator``
     - 1,539
     - 0
     - 0.395
     - 0.80
   * - ``g_lane[0].u_nco``, ``g_lane[1].u_nco``
     - 185 each
     - 0
     - 0.039, 0.040
     -
   * - ``g_lane[0].u_phase_loop``, ``g_lane[1].u_phase_loop``
     - 180 each
     - 0
     - 0.033, 0.033
     -
   * - ``u_frame_align``
     - 29
     - 0
     - 0.344
     -
   * - ``u_adc_capture``
     - 330
     - 0.026
     - 0.079
     -
   * - ``u_cic_comb``
     - 764
     - 0
     - 0.017
     -
   * - ``u_uplink_framer``
     - 440
     - 0
     - 0.014
     -
   * - ``u_line_writer``
     - 227
     - 0
     - 0.005
     -
   * - ``u_downlink_rx``
     - 123
     - 0.070
     - 0.001
     -
   * - ``u_config_regs``, ``u_mbist``, ``u_sense_if``
     - 227, 94, 11
     - 0.002, 0, 0
     - 0, 0, 0
     -

.. list-table:: Memories and ports in the line window
   :header-rows: 1

   * - signal
     - share of the time high
     - toggles per core cycle
   * - ``A_WEN`` of each line memory
     - 0.006
     -
   * - ``B_REN`` of each line memory
     - 0.006
     -
   * - ``A_WEN`` of ``u_comb_mem0``, ``u_comb_mem1``
     - 0.100, 0.050
     -
   * - ``adc_data[0]``, ``adc_data[15]``
     - 0.505, 0.491
     - 0.497, 0.509
   * - ``adc_frame``
     - 0.100
     - 0.200
   * - ``ul_valid``
     - 0.206
     - 0.001
   * - ``ul_data[0]``, ``ul_data[7]``
     - 0.099, 0.100
     - 0.099, 0.094

Each part of the named peak shows in these figures. The mixer registers of both lanes change on
about half of their bits in every cycle. The most significant ADC bit is high half of the time and
changes on every second sample, which is full-scale noise. The integrators' clock gates pass 8
cycles of 10, one for each element slot of a frame. Each line memory is written twice every 320
cycles (0.6% of the time), once for each lane, and read as often for the uplink, whose
``ul_valid`` is high for 20.6% of the window. The memory BIST, the sense interface and the
configuration registers are idle.

Power of the bench runs
~~~~~~~~~~~~~~~~~~~~~~~

The power of each run is computed from its activity on the final netlist, in the same way as the
sign-off run computes the workload's: typical corner, the parasitics that the sign-off run
extracted, its port loads and its macro models (see Activity and power). For the workload's whole
run this gives 74.22 mW, against 74.21 mW in the sign-off run's ``report.json``. The line window
of a run lies between the start of its first line packet and the start of its last one before any
reset. The core power leaves out the pads, as the IR analysis does.

.. list-table:: Power on the final netlist of the release run (``power_runs.csv``)
   :header-rows: 1

   * - run
     - whole run (us)
     - total (mW)
     - core (mW)
     - line window (us)
     - total (mW)
     - core (mW)
   * - ``test=bist``
     - 517.7
     - 90.75
     - 83.12
     - 486.4
     - 93.07
     - 85.44
   * - ``test=registers``
     - 76.0
     - 53.85
     - 45.75
     - 12.8
     - 77.65
     - 67.20
   * - ``test=workload``
     - 86.9
     - 74.22
     - 64.43
     - 51.2
     - 77.17
     - 67.08
   * - ``test=adc_phase``
     - 88.6
     - 74.11
     - 64.36
     - 51.2
     - 77.17
     - 67.09
   * - ``test=loop``
     - 117.7
     - 72.92
     - 63.20
     - 51.2
     - 75.80
     - 65.82
   * - ``test=lines``
     - 2,745.6
     - 74.33
     - 65.58
     - 1,664.0
     - 72.92
     - 65.11
   * - ``test=arming``
     - 215.4
     - 72.50
     - 64.37
     - 196.1
     - 73.30
     - 65.20
   * - ``test=realign``
     - 19.4
     - 66.89
     - 58.79
     -
     -
     -
   * - ``test=resets``
     - 697.4
     - 49.21
     - 41.89
     -
     -
     -
   * - ``test=bist``, first BIST run
     -
     -
     -
     - 170.0 (70 to 240)
     - 99.79
     - 92.52

Among the runs that do what the requirements name, the workload's line window is the peak. The
``registers`` and ``adc_phase`` runs stream the same noise, and the core power of their windows
matches it within 0.2%. The ``bist`` run does more: it keeps the noise stream and both lanes
running while the memory BIST walks all ten SRAMs on both ports, and over the whole run the macros
draw 17.0 mW instead of 1.4 mW. Inside its first BIST run (70 to 240 us) the ``bist`` run draws
99.79 mW, 92.52 mW of it in the core and 25.2 mW in the macros. That is 38% above the core power of
the workload's line window, more than the 1.25 x margin, in a state that the requirements do not
name as the peak.

.. list-table:: Power of the workload's phases (``power_phases.csv``)
   :header-rows: 1

   * - phase
     - from (us)
     - to (us)
     - total (mW)
     - core (mW)
   * - configuration
     - 0
     - 6.498
     - 43.38
     - 36.21
   * - fill, stream to the first line packet
     - 6.498
     - 30.030
     - 74.43
     - 67.16
   * - line window
     - 30.030
     - 81.230
     - 77.17
     - 67.08
   * - last line packet and status
     - 81.230
     - 86.935
     - 88.68
     - 68.24

The run was also cut into 27 slices of 3.2 us (320 core cycles). From 9.6 us on, the core power of
every slice lies between 67.7 and 68.7 mW, and the total rises from about 75 mW to 90 mW in
the slices in which a line packet leaves, because the uplink pads drive their board loads. A
slice reads about 1 mW above a longer window. The 15 slices from 32 to 80 us average 68.08 mW in
the core, and the same 48 us read as one file give 67.08 mW, because the power tool weights a cell's
state-dependent energies by products of its pins' duty cycles, which is not linear in the
activity. The window averages are the figures used here, as they are in sign-off.

The sign-off configuration sets no window for the power check, so the sign-off run takes the
average of the whole workload run, reset and configuration included: 64.43 mW in the core against
67.08 mW in the line window, 4.1% more. Scaled by core power, the worst drop at the line window's
power is 0.418% on VDD (0.522% at 1.25 x) and the worst wire carries 19.0% of its limit (23.7% at
1.25 x).
At the core power of the first BIST run the same scaling gives 0.576% on VDD (0.720% at 1.25 x)
and 26.2% for the worst wire (32.7% at 1.25 x). These scaled figures are estimates, since the
current is not spread over the die in the same way in another state, and in BIST more of it flows
into the SRAMs.

Activity and power
~~~~~~~~~~~~~~~~~~

``make activity`` writes the switching activity of the workload's line window to
``build/nerine/views/workload.saif``, a backward SAIF 2.0 file with a time unit of 1 ps. Its top
scope is ``nerine_tb``, and the design is ``nerine_tb/dut``, with each cell of the final netlist
as an instance under it and each pin as a net, so that ``read_saif -scope nerine_tb/dut`` annotates
the netlist's pins. The file holds the counts of the window alone (``DURATION`` 51,200,000 ps).

``scripts/bench_activity.py`` builds the self-checking bench with Verilator around the final
netlist, the kit's cells modelled from their Liberty functions (as for the scan shift
simulation), the kit's SRAM models and the analog corner's model, and traces every signal to SAIF
through ``scripts/activity_dump.sv``. That module also prints the port events above. Each run uses
the seed of the sign-off run's activity simulation and must end with ``BENCH PASS``. A window is
made from two runs cut short at its two ends: both are the same simulation up to the earlier cut,
so every toggle count and high time of the later file less that of the earlier one is exactly the
count inside the window. The script checks that the two files match line for line and that no
count falls. Each run takes one thread, at most four run at a time, and each simulates about 2.5 us
of the bench per second. ``make activity`` takes about seven minutes, six of them to build the
simulator.

``scripts/power_report.py`` reads each file into OpenROAD with ``scripts/power_runs.tcl`` and
fails when a file annotates fewer than 95% of the netlist's pins (189,197 of 189,522 for the
workload) or when the workload's whole run departs from the sign-off run's figure by more than 1%.

Static drop
-----------

The sign-off run's ``ir`` check solves each rail with the kit's resistances, fed at the bond pads
of its six supply pads, with the power of each instance from its power check. The pads' own current
is left out, so the rails carry 64.40 mW. ``scripts/ir_map.py`` reads the solver's voltage at every
instance terminal (``ir/NET.voltage.csv``), checks that its worst terminal agrees with the solver's
log, and draws the maps below. The drop is shown per 10 um square as the worst terminal in it.

.. list-table:: Static drop per rail (``ir/VDD.log``, ``ir/VSS.log``, ``ir/*.voltage.csv``)
   :header-rows: 1

   * - rail
     - power solved (mW)
     - worst drop (mV)
     - at the workload's power
     - at 1.25 x
     - limit at 1.25 x
   * - VDD
     - 64.40
     - 4.81
     - 0.401%
     - 0.501%
     - 2.0%
   * - VSS
     - 64.40
     - 3.86
     - 0.322%
     - 0.402%
     - 2.0%

.. list-table:: Worst instance of each hot spot, 150 um apart (``ir/*.voltage.csv``)
   :header-rows: 1

   * - rail
     - instance
     - cell
     - x, y (um)
     - place
     - drop (mV)
     - at 1.25 x
   * - VDD
     - ``clkbuf_6_0_0_core_clk_tree7721_regs``
     - sg13g2_buf_8
     - 496.8, 707.3
     - body, southwest
     - 4.813
     - 0.501%
   * - VDD
     - ``u_core.g_lane[1].u_cic_integrator.stage3_i[9]$_DFF_PN0_``
     - sg13g2_sdfrbpq_1
     - 708.5, 721.5
     - body, southwest
     - 4.787
     - 0.499%
   * - VDD
     - ``clkbuf_2_2_0_u_core.g_lane[1].u_cic_integrator.gclk2``
     - sg13g2_buf_8
     - 819.3, 828.3
     - body, southwest
     - 4.716
     - 0.491%
   * - VDD
     - ``clkbuf_leaf_47_u_core.g_lane[1].u_cic_integrator.gclk3``
     - sg13g2_buf_8
     - 814.0, 547.6
     - body, southwest
     - 4.707
     - 0.490%
   * - VDD
     - ``clkbuf_leaf_64_u_core.g_lane[1].u_cic_integrator.gclk2``
     - sg13g2_buf_8
     - 649.4, 547.6
     - body, southwest
     - 4.662
     - 0.486%
   * - VSS
     - ``wire7731``
     - sg13g2_buf_16
     - 1002.0, 876.6
     - body, west of u_line_mem2
     - 3.862
     - 0.402%
   * - VSS
     - ``core_clk_test7724``
     - sg13g2_buf_8
     - 1005.1, 377.7
     - body, west of u_line_mem0
     - 3.538
     - 0.369%
   * - VSS
     - ``clkbuf_6_2_0_core_clk_tree7721_regs``
     - sg13g2_buf_8
     - 718.0, 785.9
     - body, southwest
     - 3.428
     - 0.357%
   * - VSS
     - ``clkbuf_2_3_0_u_core.g_lane[0].u_cic_integrator.gclk3``
     - sg13g2_buf_8
     - 806.8, 922.0
     - body, west
     - 3.419
     - 0.356%
   * - VSS
     - ``clkbuf_4_15_0_u_core.g_lane[1].u_cic_integrator.gclk1``
     - sg13g2_buf_8
     - 856.8, 703.4
     - body, southwest
     - 3.401
     - 0.354%

.. image:: ir_drop_vdd.png
   :alt: static drop on VDD over the die

.. image:: ir_drop_vss.png
   :alt: static drop on VSS over the die

Both rails drop most in the southwest of the body, among the integrators of both lanes and the
clock buffers that feed them. VSS peaks beside ``u_line_mem2``, near the west mouth of the southeast
block's channel. The north arm, fed from the northern west pads and along the ring, drops less than
the body.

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

The check finds 42,814 grid wires and 46,116 grid vias. The worst twenty of each follow, with their
current and share at 1.25 x.

.. list-table:: Worst grid wires (``ir/*.current.csv``, ``6_final.def``)
   :header-rows: 1

   * - net
     - layer
     - width (um)
     - x, y (um)
     - place
     - current at 1.25 x (mA)
     - limit (mA)
     - share at 1.25 x
   * - VSS
     - Metal1
     - 0.44
     - 981.64, 362.88
     - body, west of u_line_mem0
     - 0.1003
     - 0.4400
     - 22.8%
   * - VDD
     - Metal1
     - 0.44
     - 995.66, 366.66
     - body, west of u_line_mem0
     - 0.0964
     - 0.4400
     - 21.9%
   * - VDD
     - Metal1
     - 0.44
     - 992.07, 374.22
     - body, west of u_line_mem0
     - 0.0921
     - 0.4400
     - 20.9%
   * - VSS
     - Metal1
     - 0.44
     - 541.50, 665.28
     - body, southwest
     - 0.0903
     - 0.4400
     - 20.5%
   * - VSS
     - Metal1
     - 0.44
     - 525.64, 665.28
     - body, southwest
     - 0.0820
     - 0.4400
     - 18.6%
   * - VSS
     - Metal1
     - 0.44
     - 529.98, 748.44
     - body, southwest
     - 0.0799
     - 0.4400
     - 18.2%
   * - VDD
     - Metal1
     - 0.44
     - 478.62, 449.82
     - body, southwest
     - 0.0794
     - 0.4400
     - 18.0%
   * - VSS
     - Metal1
     - 0.44
     - 466.22, 808.92
     - body, southwest
     - 0.0771
     - 0.4400
     - 17.5%
   * - VSS
     - Metal1
     - 0.44
     - 979.01, 362.88
     - body, west of u_line_mem0
     - 0.0746
     - 0.4400
     - 17.0%
   * - VSS
     - Metal1
     - 0.44
     - 456.06, 710.64
     - body, southwest
     - 0.0745
     - 0.4400
     - 16.9%
   * - VSS
     - Metal1
     - 0.44
     - 983.25, 378.00
     - body, west of u_line_mem0
     - 0.0739
     - 0.4400
     - 16.8%
   * - VSS
     - Metal1
     - 0.44
     - 451.57, 725.76
     - body, southwest
     - 0.0734
     - 0.4400
     - 16.7%
   * - VSS
     - Metal1
     - 0.44
     - 1801.61, 801.36
     - body, south of u_line_mem3
     - 0.0713
     - 0.4400
     - 16.2%
   * - VSS
     - Metal1
     - 0.44
     - 451.80, 461.16
     - body, southwest
     - 0.0709
     - 0.4400
     - 16.1%
   * - VSS
     - Metal1
     - 0.44
     - 458.46, 582.12
     - body, southwest
     - 0.0704
     - 0.4400
     - 16.0%
   * - VSS
     - Metal1
     - 0.44
     - 752.96, 1285.20
     - body, west
     - 0.0692
     - 0.4400
     - 15.7%
   * - VSS
     - Metal1
     - 0.44
     - 464.70, 740.88
     - body, southwest
     - 0.0691
     - 0.4400
     - 15.7%
   * - VSS
     - Metal1
     - 0.44
     - 527.56, 816.48
     - body, southwest
     - 0.0674
     - 0.4400
     - 15.3%
   * - VSS
     - Metal1
     - 0.44
     - 994.13, 876.96
     - body, west of u_line_mem2
     - 0.0673
     - 0.4400
     - 15.3%
   * - VSS
     - Metal1
     - 0.44
     - 533.34, 771.12
     - body, southwest
     - 0.0673
     - 0.4400
     - 15.3%

.. list-table:: Worst grid vias (``ir/*.current.csv``, ``6_final.def``)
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
     - 10
     - 333.00, 463.08
     - west ring by u_pad_w01_iovdd
     - 4.4512
     - 100.0000
     - 4.5%
   * - VSS
     - TopVia2
     - 10
     - 349.00, 678.88
     - west ring by u_pad_w04_adc_data0
     - 3.5425
     - 100.0000
     - 3.5%
   * - VDD
     - TopVia2
     - 10
     - 333.00, 1067.88
     - west ring by u_pad_w09_adc_data5
     - 3.4050
     - 100.0000
     - 3.4%
   * - VDD
     - TopVia2
     - 10
     - 2446.68, 765.48
     - east ring by u_pad_e04_ul_data0
     - 3.3037
     - 100.0000
     - 3.3%
   * - VDD
     - TopVia2
     - 10
     - 2446.68, 841.08
     - east ring by u_pad_e05_ul_data1
     - 3.1825
     - 100.0000
     - 3.2%
   * - VDD
     - TopVia2
     - 10
     - 2446.68, 1748.28
     - east ring by u_pad_e16_dl_data0
     - 3.1612
     - 100.0000
     - 3.2%
   * - VDD
     - TopVia2
     - 10
     - 2446.68, 1370.28
     - east ring by u_pad_e11_ul_data5
     - 2.9964
     - 100.0000
     - 3.0%
   * - VDD
     - TopVia1
     - 18
     - 2351.20, 1300.74
     - over u_comb_mem1
     - 0.7455
     - 25.2000
     - 3.0%
   * - VDD
     - TopVia2
     - 10
     - 333.00, 387.48
     - west ring by u_pad_w00_iovss
     - 2.8675
     - 100.0000
     - 2.9%
   * - VDD
     - TopVia2
     - 6
     - 385.60, 463.08
     - body, southwest
     - 1.7113
     - 60.0000
     - 2.9%
   * - VDD
     - TopVia2
     - 10
     - 2446.68, 1219.08
     - east ring by u_pad_e10_ul_data4
     - 2.8293
     - 100.0000
     - 2.8%
   * - VDD
     - TopVia2
     - 10
     - 2446.68, 1294.68
     - east ring by u_pad_e10_ul_data4
     - 2.8087
     - 100.0000
     - 2.8%
   * - VDD
     - TopVia2
     - 10
     - 333.00, 2050.68
     - west ring by u_pad_w21_adc_data15
     - 2.6850
     - 100.0000
     - 2.7%
   * - VSS
     - TopVia2
     - 10
     - 349.00, 754.48
     - west ring by u_pad_w05_adc_data1
     - 2.6688
     - 100.0000
     - 2.7%
   * - VSS
     - TopVia2
     - 25
     - 349.00, 351.88
     - west ring by u_pad_w00_iovss
     - 6.6513
     - 250.0000
     - 2.7%
   * - VDD
     - TopVia1
     - 18
     - 2351.20, 1270.74
     - over u_comb_mem1
     - 0.6591
     - 25.2000
     - 2.6%
   * - VDD
     - TopVia2
     - 10
     - 333.00, 1143.48
     - west ring by u_pad_w10_adc_data6
     - 2.6100
     - 100.0000
     - 2.6%
   * - VDD
     - TopVia2
     - 6
     - 2351.20, 765.48
     - body, north of u_line_mem1
     - 1.4350
     - 60.0000
     - 2.4%
   * - VDD
     - TopVia1
     - 18
     - 2351.20, 862.50
     - over u_line_mem3
     - 0.5904
     - 25.2000
     - 2.3%
   * - VDD
     - TopVia2
     - 10
     - 333.00, 2277.48
     - west ring by u_pad_w23_vss
     - 2.3213
     - 100.0000
     - 2.3%

The worst wires are the Metal1 rails of the first rows at the core's south edge west of
``u_line_mem0``, and rails in the southwest of the body, where the drop is also highest. The worst
vias are the TopVia2 arrays where the TopMetal2 straps land on the ring.

Pad connections
~~~~~~~~~~~~~~~

The ring joins the pad ring's supply rails through short stubs. Each is a TopMetal2 bar 13.33 um
wide (20 um at two cells) from the ring to the I/O cell, which lands on an 18 um TopMetal1 pad over
the cell's own stacked rails. The west edge has 23 such stubs for VDD and 25 for VSS, the east edge
21 and 23, and the south and north edges have none. A supply pad's current therefore
reaches the core through the pad ring's own rails and the stubs of its neighbours. The table gives
the current that leaves each pad's bond pad, the stubs within two I/O cells (160 um) of the pad,
the current they carry, and the worst grid wire between the pad ring and the core box in that
stretch, all at 1.25 x.

.. list-table:: Core supply pads at 1.25 x (``em_pads.csv``)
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
     - 13.88
     - 5
     - TopMetal2
     - 10.98
     - TopMetal1 10.00 um at 2430.7, 360.3
     - 2.2%
   * - u_pad_e03_vdd
     - east
     - 12.95
     - 4
     - TopMetal2
     - 10.46
     - TopMetal2 5.00 um at 2442.6, 765.5
     - 4.1%
   * - u_pad_e14_vdd
     - east
     - 15.73
     - 4
     - TopMetal2
     - 7.60
     - TopMetal2 5.00 um at 2442.6, 1748.3
     - 4.0%
   * - u_pad_e15_vss
     - east
     - 16.91
     - 5
     - TopMetal2
     - 10.15
     - TopMetal2 5.00 um at 2421.9, 1586.1
     - 2.5%
   * - u_pad_s02_vss
     - south
     - 1.19
     - 0
     - none
     - 0.00
     - TopMetal2 10.00 um at 1052.5, 351.9
     - 0.4%
   * - u_pad_s03_vdd
     - south
     - 1.75
     - 0
     - none
     - 0.00
     - TopMetal2 10.00 um at 1068.0, 335.9
     - 0.4%
   * - u_pad_s06_vdd
     - south
     - 1.12
     - 0
     - none
     - 0.00
     - TopMetal2 10.00 um at 1745.7, 335.9
     - 0.7%
   * - u_pad_s07_vss
     - south
     - 0.82
     - 0
     - none
     - 0.00
     - TopMetal2 10.00 um at 1731.7, 351.9
     - 0.8%
   * - u_pad_w02_vss
     - west
     - 19.48
     - 5
     - TopMetal2
     - 13.09
     - TopMetal1 10.00 um at 349.0, 358.3
     - 4.4%
   * - u_pad_w03_vdd
     - west
     - 18.05
     - 4
     - TopMetal2
     - 13.12
     - TopMetal2 5.00 um at 338.0, 463.1
     - 5.6%
   * - u_pad_w22_vdd
     - west
     - 17.51
     - 4
     - TopMetal2
     - 10.75
     - TopMetal2 5.00 um at 338.0, 2050.7
     - 3.4%
   * - u_pad_w23_vss
     - west
     - 14.83
     - 4
     - TopMetal2
     - 8.56
     - TopMetal2 5.00 um at 354.0, 2190.9
     - 2.4%

The south pads have no stub, so their current runs along the pad ring's rails to the corners and
the first stubs of the west and east edges. They deliver 0.65 to 1.40 mA at the workload's power,
against 10.4 to 15.6 mA for each west or east pad, and the die is in effect fed from eight of its
twelve core supply pads. The drop and the currents above include this.

North arm joint
~~~~~~~~~~~~~~~

The joint is taken as the line along the analog block's south edge (y = 1795.50 um), from the west
pad ring to the east one. Every wire of the solved grid that crosses it is listed in
``em_joint.csv``. The table sums them by kind at 1.25 x.

.. list-table:: Current across the north arm joint at 1.25 x (``em_joint.csv``)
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
     - 0.96
     - TopMetal1 10.00 um at x 333.0
     - 0.6%
   * - VDD
     - straps
     - TopMetal1
     - 24
     - 6.38
     - TopMetal1 6.00 um at x 385.6
     - 0.6%
   * - VDD
     - core ring and stubs, east
     - TopMetal1
     - 1
     - 1.35
     - TopMetal1 10.00 um at x 2446.7
     - 0.9%
   * - VDD
     - pad ring, west
     - Metal3 Metal4 Metal5 TopMetal1
     - -
     - 3.32
     - -
     - -
   * - VDD
     - memory and cell pins
     - Metal4
     - -
     - 2.36
     - -
     - -
   * - VDD
     - pad ring, east
     - Metal3 Metal4 Metal5 TopMetal1
     - -
     - 4.66
     - -
     - -
   * - VSS
     - core ring, west side
     - TopMetal1
     - 1
     - 0.62
     - TopMetal1 10.00 um at x 349.0
     - 0.4%
   * - VSS
     - straps
     - TopMetal1
     - 24
     - 5.39
     - TopMetal1 6.00 um at x 373.6
     - 0.6%
   * - VSS
     - core ring and stubs, east
     - TopMetal1 TopMetal2
     - 3
     - 5.73
     - TopMetal1 18.00 um at x 2471.0
     - 1.8%
   * - VSS
     - pad ring, west
     - Metal3 Metal4 Metal5 TopMetal1
     - -
     - 2.38
     - -
     - -
   * - VSS
     - memory and cell pins
     - Metal4
     - -
     - 2.10
     - -
     - -
   * - VSS
     - pad ring, east
     - Metal3 Metal4 Metal5
     - -
     - 0.84
     - -
     - -

The arm is fed across the joint on the 24 TopMetal1 straps and the TopMetal1 side of the ring, each
at under 1% of its limit, and along the TopMetal2 straps and the ring from the west pads. The
Metal4 current counted under memory pins is that of ``u_line_mem4`` and ``u_line_mem5``, whose
supply pins cross the line.

Layers at the pad connections and the joint
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pad connections use TopMetal1 and TopMetal2, and the joint is crossed on TopMetal1 alone. No
supply strap runs on Metal5 outside the SRAMs: the Metal5 straps stop at the macro edges, and the
grid has not been widened at the pads or at the joint. The supply Metal5 inside the line memories'
pin channels is the landing of the cell rails' via stacks alone.

.. list-table:: Supply Metal5 in the line memories' pin channels (``em_channels.csv``)
   :header-rows: 1

   * - net
     - channel x, y (um)
     - Metal5 (um2)
     - of the channel
     - shapes
     - longest (um)
   * - VDD
     - 1028.2 to 1713.7, 748.2 to 850.5
     - 889
     - 1.27%
     - 351
     - 5.62
   * - VSS
     - 1028.2 to 1713.7, 748.2 to 850.5
     - 889
     - 1.27%
     - 351
     - 5.62
   * - VDD
     - 1733.8 to 2419.2, 748.2 to 850.5
     - 889
     - 1.27%
     - 351
     - 5.62
   * - VSS
     - 1733.8 to 2419.2, 748.2 to 850.5
     - 950
     - 1.36%
     - 390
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

- The drop and the currents are solved at the typical corner and at the average power of the whole
  workload run, as the sign-off configuration sets no window. The line window's and the BIST run's
  figures above are scaled estimates.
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
slices and the window of the first BIST run, computes their power, draws the drop maps and runs
the EM check with its tables, from the outputs of the last sign-off run in
``build/signoff/nerine``. It writes CSV files, reStructuredText excerpts of the tables above
(``rst/``) and the pictures to ``build/power_integrity``. The whole target takes about 35 minutes on
four threads, most of it in the ``lines`` run and its cut at 1.67 ms. The pictures in this
document are copies of ``build/power_integrity/ir_drop_vdd.png`` and ``ir_drop_vss.png``.

Each script fails, with a line that starts ``EM FAIL``, ``IR MAP FAIL``, ``ACTIVITY FAIL`` or
``POWER REPORT FAIL``, when an input is missing or cannot be read. ``scripts/em_check.py`` also
fails when a grid wire or via is over its limit, and its exit status is what ``make signoff``
counts.
