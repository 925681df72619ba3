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

The figures below come from the release run of closure round two, ``make signoff`` on a clean
checkout of commit ``b987142`` (run record "Release run of closure round two"): its sign-off
outputs in ``build/signoff/nerine`` and its final layout in ``build/nerine/final``. Every table
names the files it was made from. Later runs replace these figures, and ``make power-integrity``
regenerates every table and picture.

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
     - 0.487% (5.85 mV)
     - 0.609%
     - ``ir/VDD.log``, ``ir/VDD.voltage.csv``
   * - static drop, VSS
     - 2%
     - 0.324% (3.89 mV)
     - 0.405%
     - ``ir/VSS.log``, ``ir/VSS.voltage.csv``
   * - worst grid wire
     - 50% of the DC limit
     - 21.1% (VDD Metal1 rail)
     - 26.4%
     - ``ir/*.current.csv``, ``6_final.def``
   * - worst grid via
     - 50% of the DC limit
     - 3.7% (VDD TopVia2, west ring)
     - 4.6%
     - ``ir/*.current.csv``, ``6_final.def``
   * - power, workload line window
     - reported
     - 77.94 mW (72.10 mW without the pads)
     -
     - ``report.json`` of the sign-off run, ``power_runs.csv``
   * - power, whole workload run
     - reported
     - 74.75 mW (69.07 mW without the pads)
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
extracted, its port loads and its macro models (see Activity and power). For the workload's line
window this gives 77.94 mW, as in the sign-off run's ``report.json``. The line window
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
   * - test=bist
     - 517.7
     - 92.25
     - 87.83
     - 486.4
     - 94.61
     - 90.19
   * - test=registers
     - 76.0
     - 52.31
     - 47.59
     - 12.8
     - 78.21
     - 72.15
   * - test=adc_phase
     - 88.6
     - 74.65
     - 69.00
     - 51.2
     - 77.95
     - 72.11
   * - test=workload
     - 86.9
     - 74.75
     - 69.07
     - 51.2
     - 77.94
     - 72.10
   * - test=loop
     - 117.7
     - 73.03
     - 67.40
     - 51.2
     - 76.15
     - 70.37
   * - test=lines
     - 2745.6
     - 75.51
     - 70.44
     - 1664.0
     - 74.48
     - 69.96
   * - test=arming
     - 215.4
     - 73.86
     - 69.15
     - 196.1
     - 74.80
     - 70.11
   * - test=realign
     - 19.4
     - 66.60
     - 61.91
     - -
     - -
     - -
   * - test=resets
     - 697.4
     - 47.32
     - 43.06
     - -
     - -
     - -
   * - test=bist, 70.0 to 240.0 us
     - -
     - -
     - -
     - 170.0
     - 101.48
     - 97.27

Among the runs that do what the requirements name, the workload's line window is the peak. The
``registers`` and ``adc_phase`` runs stream the same noise, and the core power of their windows
matches it within 0.1%. The ``bist`` run does more: it keeps the noise stream and both lanes
running while the memory BIST walks all ten SRAMs on both ports, and over the whole run the macros
draw 17.0 mW instead of 1.4 mW. Inside its first BIST run (70 to 240 us) the ``bist`` run draws
101.48 mW, 97.27 mW of it in the core and 25.2 mW in the macros. That is 35% above the core power
of the workload's line window, more than the 1.25 x margin, in a state that the requirements do
not name as the peak.

.. list-table:: Power of the workload's phases (``power_phases.csv``)
   :header-rows: 1

   * - phase
     - from (us)
     - to (us)
     - total (mW)
     - core, no pads (mW)
   * - config
     - 0.000
     - 6.498
     - 40.83
     - 36.65
   * - fill
     - 6.498
     - 30.030
     - 76.25
     - 72.04
   * - lines
     - 30.030
     - 81.230
     - 77.94
     - 72.10
   * - tail
     - 81.230
     - 86.935
     - 85.23
     - 73.38
   * - busiest 3.2 us slice
     - 83.200
     - 86.400
     - 86.41
     - 73.86
   * - quietest 3.2 us slice
     - 3.200
     - 6.400
     - 40.12
     - 35.94

The run was also cut into 27 slices of 3.2 us (320 core cycles). From 9.6 us on, the core power of
every slice lies between 72.6 and 73.9 mW, and the total rises from about 77 mW to 86 mW in
the slices in which a line packet leaves, because the uplink pads drive their board loads. A
slice reads about 1 mW above a longer window. The 15 slices from 32 to 80 us average 73.09 mW in
the core, and the whole line window read as one file gives 72.10 mW, because the power tool
weights a cell's state-dependent energies by products of its pins' duty cycles, which is not
linear in the activity. The window averages are the figures used here, as they are in sign-off.

The sign-off configuration reads the power of the workload's line window, so the drop and the
currents below are at 72.10 mW in the core. Over the whole workload run, reset and configuration
included, the core draws 69.07 mW, 4.2% less. Scaled by core power, the first BIST run gives
0.657% on VDD (0.821% at 1.25 x) and 28.5% for the worst wire (35.6% at 1.25 x). These scaled figures are estimates, since the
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
fails when a file annotates fewer than 95% of the netlist's pins (200,312 of 200,956 for the
workload) or when the workload's line window departs from the sign-off run's figure by more than
1%.

Static drop
-----------

The sign-off run's ``ir`` check solves each rail with the kit's resistances, fed at the bond pads
of its six supply pads, with the power of each instance from its power check. The pads' own current
is left out, so the rails carry 72.10 mW. ``scripts/ir_map.py`` reads the solver's voltage at every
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
     - 72.10
     - 5.85
     - 0.487%
     - 0.609%
     - 2.0%
   * - VSS
     - 72.10
     - 3.89
     - 0.324%
     - 0.405%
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
     - ``core_clk_trunk7702``
     - sg13g2_buf_16
     - 1038.0, 367.2
     - body, west of u_line_mem0
     - 5.848
     - 0.609%
   * - VDD
     - ``hold11429``
     - sg13g2_dlygate4sd3_1
     - 795.1, 774.6
     - body, southwest
     - 5.405
     - 0.563%
   * - VDD
     - ``hold10136``
     - sg13g2_dlygate4sd3_1
     - 638.1, 774.6
     - body, southwest
     - 5.360
     - 0.558%
   * - VDD
     - ``hold12464``
     - sg13g2_dlygate4sd3_1
     - 488.8, 729.9
     - body, southwest
     - 5.242
     - 0.546%
   * - VDD
     - ``u_core.g_lane[0].u_cic_integrator.stage1_i[55]$_DFF_PN0_``
     - sg13g2_sdfrbpq_1
     - 1035.4, 745.2
     - body, west of u_line_mem0
     - 5.206
     - 0.542%
   * - VSS
     - ``clkbuf_leaf_37_u_core.g_lane[1].u_cic_integrator.gclk2``
     - sg13g2_buf_8
     - 772.8, 794.1
     - body, southwest
     - 3.889
     - 0.405%
   * - VSS
     - ``hold11347``
     - sg13g2_dlygate4sd3_1
     - 792.2, 612.6
     - body, southwest
     - 3.853
     - 0.401%
   * - VSS
     - ``_153289_``
     - sg13g2_nor2_1
     - 892.4, 884.9
     - body, west
     - 3.843
     - 0.400%
   * - VSS
     - ``clkbuf_leaf_13_u_core.g_lane[1].u_cic_integrator.gclk3``
     - sg13g2_buf_8
     - 623.5, 771.4
     - body, southwest
     - 3.800
     - 0.396%
   * - VSS
     - ``hold11337``
     - sg13g2_dlygate4sd3_1
     - 924.7, 733.1
     - body, southwest
     - 3.781
     - 0.394%

.. image:: ir_drop_vdd.png
   :alt: static drop on VDD over the die

.. image:: ir_drop_vss.png
   :alt: static drop on VSS over the die

The worst terminal of VDD is the core clock trunk's ``sg13g2_buf_16`` at (1038, 367) um, in the
south of the body west of ``u_line_mem0``, between the south pads, which have no stub to the ring
(see Pad connections). The next ones, and the worst of VSS, lie in the southwest of the body among
the integrators of both lanes and the clock buffers that feed them. The north arm, fed from the
northern west pads and along the ring, drops less than the body.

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

The check finds 43,498 grid wires and 45,309 grid vias. The worst twenty of each follow, with their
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
   * - VDD
     - Metal1
     - 0.44
     - 994.56, 366.66
     - body, southwest
     - 0.1161
     - 0.4400
     - 26.4%
   * - VSS
     - Metal1
     - 0.44
     - 452.54, 808.92
     - body, southwest
     - 0.1096
     - 0.4400
     - 24.9%
   * - VSS
     - Metal1
     - 0.44
     - 451.65, 725.76
     - body, southwest
     - 0.1092
     - 0.4400
     - 24.8%
   * - VSS
     - Metal1
     - 0.44
     - 451.82, 846.72
     - body, southwest
     - 0.0975
     - 0.4400
     - 22.2%
   * - VDD
     - Metal1
     - 0.44
     - 991.42, 366.66
     - body, southwest
     - 0.0952
     - 0.4400
     - 21.6%
   * - VSS
     - Metal1
     - 0.44
     - 456.38, 642.60
     - body, southwest
     - 0.0924
     - 0.4400
     - 21.0%
   * - VSS
     - Metal1
     - 0.44
     - 451.82, 665.28
     - body, southwest
     - 0.0902
     - 0.4400
     - 20.5%
   * - VSS
     - Metal1
     - 0.44
     - 537.66, 733.32
     - body, southwest
     - 0.0870
     - 0.4400
     - 19.8%
   * - VSS
     - Metal1
     - 0.44
     - 603.29, 756.00
     - body, southwest
     - 0.0867
     - 0.4400
     - 19.7%
   * - VDD
     - Metal1
     - 0.44
     - 468.54, 449.82
     - body, southwest
     - 0.0857
     - 0.4400
     - 19.5%
   * - VDD
     - Metal1
     - 0.44
     - 995.47, 1228.50
     - body, south of u_comb_mem0
     - 0.0844
     - 0.4400
     - 19.2%
   * - VSS
     - Metal1
     - 0.44
     - 474.30, 831.60
     - body, southwest
     - 0.0843
     - 0.4400
     - 19.2%
   * - VSS
     - Metal1
     - 0.44
     - 481.03, 657.72
     - body, southwest
     - 0.0843
     - 0.4400
     - 19.2%
   * - VSS
     - Metal1
     - 0.44
     - 453.05, 824.04
     - body, southwest
     - 0.0827
     - 0.4400
     - 18.8%
   * - VDD
     - Metal1
     - 0.44
     - 999.42, 1122.66
     - body, west
     - 0.0811
     - 0.4400
     - 18.4%
   * - VSS
     - Metal1
     - 0.44
     - 449.29, 808.92
     - body, southwest
     - 0.0806
     - 0.4400
     - 18.3%
   * - VSS
     - Metal1
     - 0.44
     - 542.46, 778.68
     - body, southwest
     - 0.0790
     - 0.4400
     - 18.0%
   * - VSS
     - Metal1
     - 0.44
     - 602.30, 756.00
     - body, southwest
     - 0.0788
     - 0.4400
     - 17.9%
   * - VSS
     - Metal1
     - 0.44
     - 603.88, 793.80
     - body, southwest
     - 0.0786
     - 0.4400
     - 17.9%
   * - VDD
     - Metal1
     - 0.44
     - 464.19, 502.74
     - body, southwest
     - 0.0777
     - 0.4400
     - 17.7%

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
     - 4.6487
     - 100.0000
     - 4.6%
   * - VDD
     - TopVia2
     - 10
     - 2482.68, 765.48
     - east ring by u_pad_e04_ul_data0
     - 4.0513
     - 100.0000
     - 4.1%
   * - VDD
     - TopVia1
     - 18
     - 2426.80, 1300.74
     - over u_comb_mem1
     - 0.9919
     - 25.2000
     - 3.9%
   * - VDD
     - TopVia2
     - 10
     - 2482.68, 841.08
     - east ring by u_pad_e05_ul_data1
     - 3.8712
     - 100.0000
     - 3.9%
   * - VDD
     - TopVia2
     - 10
     - 333.00, 1067.88
     - west ring by u_pad_w09_adc_data5
     - 3.8638
     - 100.0000
     - 3.9%
   * - VSS
     - TopVia2
     - 10
     - 349.00, 678.88
     - west ring by u_pad_w04_adc_data0
     - 3.8112
     - 100.0000
     - 3.8%
   * - VDD
     - TopVia1
     - 18
     - 2426.80, 1270.74
     - over u_comb_mem1
     - 0.8713
     - 25.2000
     - 3.5%
   * - VDD
     - TopVia2
     - 10
     - 2482.68, 1370.28
     - east ring by u_pad_e11_ul_data5
     - 3.3737
     - 100.0000
     - 3.4%
   * - VDD
     - TopVia2
     - 10
     - 2482.68, 1748.28
     - east ring by u_pad_e16_dl_data0
     - 3.3713
     - 100.0000
     - 3.4%
   * - VDD
     - TopVia2
     - 10
     - 2482.68, 1219.08
     - east ring by u_pad_e10_ul_data4
     - 3.2563
     - 100.0000
     - 3.3%
   * - VDD
     - TopVia2
     - 10
     - 2482.68, 1294.68
     - east ring by u_pad_e10_ul_data4
     - 3.2262
     - 100.0000
     - 3.2%
   * - VDD
     - TopVia1
     - 18
     - 2426.80, 862.50
     - over u_line_mem3
     - 0.7675
     - 25.2000
     - 3.0%
   * - VDD
     - TopVia2
     - 10
     - 333.00, 387.48
     - west ring by u_pad_w00_iovss
     - 3.0013
     - 100.0000
     - 3.0%
   * - VDD
     - TopVia2
     - 6
     - 2426.80, 765.48
     - body, north of u_line_mem1
     - 1.7913
     - 60.0000
     - 3.0%
   * - VDD
     - TopVia2
     - 10
     - 333.00, 1143.48
     - west ring by u_pad_w10_adc_data6
     - 2.9612
     - 100.0000
     - 3.0%
   * - VSS
     - TopVia2
     - 10
     - 349.00, 754.48
     - west ring by u_pad_w05_adc_data1
     - 2.9450
     - 100.0000
     - 2.9%
   * - VDD
     - TopVia2
     - 10
     - 333.00, 2050.68
     - west ring by u_pad_w21_adc_data15
     - 2.9387
     - 100.0000
     - 2.9%
   * - VDD
     - TopVia2
     - 10
     - 2482.68, 1823.88
     - east ring by u_pad_e16_dl_data0
     - 2.8629
     - 100.0000
     - 2.9%
   * - VSS
     - TopVia2
     - 25
     - 349.00, 351.88
     - west ring by u_pad_w00_iovss
     - 7.0942
     - 250.0000
     - 2.8%
   * - VDD
     - TopVia2
     - 6
     - 2426.80, 841.08
     - body, south of u_line_mem3
     - 1.6975
     - 60.0000
     - 2.8%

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
     - 15.58
     - 5
     - TopMetal2
     - 12.27
     - TopMetal1 10.00 um at 2466.7, 360.3
     - 2.5%
   * - u_pad_e03_vdd
     - east
     - 15.14
     - 4
     - TopMetal2
     - 12.22
     - TopMetal2 5.00 um at 2482.6, 765.5
     - 2.9%
   * - u_pad_e14_vdd
     - east
     - 18.09
     - 4
     - TopMetal2
     - 8.75
     - TopMetal2 5.00 um at 2482.6, 1748.3
     - 2.5%
   * - u_pad_e15_vss
     - east
     - 18.76
     - 5
     - TopMetal2
     - 11.08
     - TopMetal2 5.00 um at 2464.0, 1586.1
     - 2.0%
   * - u_pad_s02_vss
     - south
     - 1.28
     - 0
     - none
     - 0.00
     - TopMetal1 6.00 um at 676.0, 350.9
     - 0.4%
   * - u_pad_s03_vdd
     - south
     - 1.84
     - 0
     - none
     - 0.00
     - TopMetal2 10.00 um at 1068.0, 335.9
     - 0.3%
   * - u_pad_s06_vdd
     - south
     - 1.28
     - 0
     - none
     - 0.00
     - TopMetal2 10.00 um at 1745.7, 335.9
     - 0.8%
   * - u_pad_s07_vss
     - south
     - 0.91
     - 0
     - none
     - 0.00
     - TopMetal2 10.00 um at 2111.7, 351.9
     - 0.7%
   * - u_pad_w02_vss
     - west
     - 21.73
     - 5
     - TopMetal2
     - 14.26
     - TopMetal2 5.00 um at 354.0, 678.9
     - 4.8%
   * - u_pad_w03_vdd
     - west
     - 19.52
     - 4
     - TopMetal2
     - 13.90
     - TopMetal2 5.00 um at 338.0, 463.1
     - 5.8%
   * - u_pad_w22_vdd
     - west
     - 19.24
     - 4
     - TopMetal2
     - 11.77
     - TopMetal2 5.00 um at 338.0, 2050.7
     - 3.7%
   * - u_pad_w23_vss
     - west
     - 16.84
     - 4
     - TopMetal2
     - 9.70
     - TopMetal2 5.00 um at 354.0, 2190.9
     - 2.8%

The south pads have no stub, so their current runs along the pad ring's rails to the corners and
the first stubs of the west and east edges. They deliver 0.73 to 1.47 mA at the workload's power,
against 12.1 to 17.4 mA for each west or east pad, and the die is in effect fed from eight of its
twelve core supply pads. The drop and the currents above include this.

North arm joint
~~~~~~~~~~~~~~~

The joint is taken as the line along the analog block's south edge (y = 1853.34 um), from the west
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
     - 0.94
     - TopMetal1 10.00 um at x 333.0
     - 0.6%
   * - VDD
     - straps
     - TopMetal1
     - 23
     - 6.85
     - TopMetal1 6.00 um at x 385.6
     - 1.0%
   * - VDD
     - core ring and stubs, east
     - TopMetal1
     - 2
     - 5.39
     - TopMetal1 18.00 um at x 2527.0
     - 1.6%
   * - VDD
     - pad ring, west
     - Metal3 Metal4 Metal5 TopMetal1
     - -
     - 3.83
     - -
     - -
   * - VDD
     - memory and cell pins
     - Metal4
     - -
     - 1.89
     - -
     - -
   * - VDD
     - pad ring, east
     - Metal3 Metal4 Metal5
     - -
     - 0.90
     - -
     - -
   * - VSS
     - core ring, west side
     - TopMetal1
     - 2
     - 4.67
     - TopMetal1 18.00 um at x 309.0
     - 1.4%
   * - VSS
     - straps
     - Metal4 TopMetal1
     - 103
     - 8.52
     - TopMetal1 6.00 um at x 449.2
     - 0.8%
   * - VSS
     - core ring and stubs, east
     - TopMetal1
     - 1
     - 0.16
     - TopMetal1 10.00 um at x 2466.7
     - 0.1%
   * - VSS
     - pad ring, west
     - Metal3 Metal4 Metal5
     - -
     - 0.82
     - -
     - -
   * - VSS
     - pad ring, east
     - Metal3 Metal4 Metal5 TopMetal1
     - -
     - 4.79
     - -
     - -

The arm is fed across the joint on 23 TopMetal1 straps of each rail and the TopMetal1 sides of the
ring, each at 1.6% of its limit or less, and along the TopMetal2 straps and the ring from the west
pads. VSS also crosses on 80 Metal4 pieces of the grid, at 0.6% or less. The Metal4 current counted
under memory and cell pins is that of the supply pins that cross the line.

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
     - 1064.2 to 1749.7, 748.2 to 850.5
     - 973
     - 1.39%
     - 390
     - 5.62
   * - VSS
     - 1064.2 to 1749.7, 748.2 to 850.5
     - 889
     - 1.27%
     - 351
     - 5.62
   * - VDD
     - 1769.8 to 2455.2, 748.2 to 850.5
     - 889
     - 1.27%
     - 351
     - 5.62
   * - VSS
     - 1769.8 to 2455.2, 748.2 to 850.5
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
