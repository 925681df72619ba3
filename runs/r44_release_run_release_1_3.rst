Release run of release 1.3
==========================

``make signoff`` on a clean checkout of commit ``70e4bf3``, with the spare cells of the first
release run and two fixes of its failures: the tie nets renamed (commit ``0491861``) and a
functional-mode false path for the scan hops that port B's clock launches into link_clk's chains
(commit ``70e4bf3``). The run took 157 minutes. The command ended::

    SIGNOFF OPEN nerine (not signed off): 27 passed; open: routing, constrained; not applicable: frozen, rebuilt, levels, faults, record

and every project script passed (``signoff scripts: 10 passed, 0 failed``). The two open checks
are ``tool:`` rows: the top-layer item, which counts the 42 bond pads on TopMetal2, and the three
constrained items that count the 49 spare flops' tied clock pins. The floorplan check's clocked
item and the signal-layer script stand in for them, and both passed. Release 1.3 is this run's
layout, and it is the start of the ECO of release 1.4.

Scan hop into the framer
------------------------

The first release run missed setup by 0.072 ns at the hop of chain 7 from lockup latch
``scan_lockup_7_15`` into ``u_uplink_framer.unit_words[96]/SCD``. The latch sits on port B's tree
and opens on the falling edge, whose arrival includes the pad's slow falling delay (1.36 ns) and
the switch, 10.46 ns against the capture edge at 11.73 ns::

    10.4557 v scan_lockup_7_15/GATE_N (sg13g2_dllrq_1)
    11.1999 ^ u_core.u_uplink_framer.unit_words[96]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_2)
    -0.0723   slack (VIOLATED)

SCD is read only with ``scan_en`` high, and the functional mode holds ``scan_en`` low, so the
functional constraints now make the paths from ``port_b_link`` to the SCD pins of registers on
``link_clk`` and ``port_b_link`` false. The shift mode times them at 40 ns. A first form, every
SCD pin of the die, took the bound off three crossings into SCD pins, which the constrained check
failed, and a second, with ``-through`` the SCD pins, matched no path in the exceptions check's
own search. The form kept lists the pins and starts at the one clock. The scan flush now proves
what the false path rests on: it traces the SCE pin of every scan flop back through buffers to
the ``scan_en`` pad::

    scan enable: SCE of all 7259 scan flops is scan_en through buffers alone

and it fails on a netlist with one SCE pin moved to a tie net. The flow does not read this
exception (its repair sees ``scan_en`` free), but the route ECO times as sign-off does, so the
layout differs from the first run's. The worst functional setup is now the ADC frame input.

Digest of the final DEF
-----------------------

The ECO of release 1.4 starts only from this layout. The flow's thread count is fixed in the
Makefile (10), and ``make eco-base`` compares the rebuilt DEF with this digest, held in
``eco/base.sha256``::

    57a7c015e1849466841dd2e79ddfcccf59ec1b14b8957af6a1972d7d3fb93ea4  build/nerine/final/6_final.def

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - first run with spares
     - this run
   * - setup, func slow (worst endpoint)
     - +0.354 ns
     - -0.072 ns (scan hop)
     - +0.315 ns (``adc_frame``)
   * - hold, every mode and corner
     - +0.041 ns
     - +0.075 ns
     - +0.075 ns (shift, fast, ``adc_data[6]``)
   * - recovery / removal
     - +0.861 / +0.425 ns
     -
     - +1.148 / +0.194 ns
   * - port skew, clock slew (typical)
     - 0.929 ns, 102.8 ps
     - 0.684 ns, 117.6 ps
     - 0.677 ns, 117.6 ps
   * - standard cells, utilization (final)
     - 0.959 mm2, 52.1%
     - 0.970 mm2, 52.7%
     - 0.970 mm2, 52.7%
   * - spare cells
     - none
     - 49 groups
     - 49 groups, 833 cells, 9,513 um2 (0.98%), 31 logic regions, farthest register 302 um
   * - static IR drop, VDD / VSS
     - 0.32% / 0.26%
     -
     - 0.33% / 0.26%
   * - supply EM, worst wire
     - 17.7%
     -
     - 17.3% (VDD Metal1)
   * - power on the line window
     - 72.86 mW
     -
     - 72.83 mW
   * - timing exceptions
     - 14, 3,076 endpoints
     - 14
     - 15, 3,342 endpoints

Coverage was 99.60% of lines and 99.47% of branches, and the mutants 29 of 30 and 20 of 20, with
the mixer's unreset ``product_valid`` as the one survivor, as before. DRC with the extra and
density rules, LVS, antennas, equivalence, the gate-level bench (24 of 24 runs), the reset
x-check, the scan flush of 8 chains (907 and 908 bits, 7,257 flops) and March C- on the final
netlist all passed. The hand-off views and the power-integrity and integration documents were not
made from this run, because release 1.4 replaces it as the hand-off.

Worst paths
-----------

The ten worst setup and hold endpoints of each mode and corner, written by
``scripts/worst_paths.py`` from the run's timing reports (``sta.tsv`` of each mode and corner).


func, fast_1p32V_m40C, setup side (24682 endpoints)

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - check
     - from
     - to
   * - +2.454
     - setup
     - ``adc_frame``
     - ``u_adc_capture.pad_frame/D``
   * - +2.470
     - setup
     - ``adc_data[13]``
     - ``u_adc_capture.pad_data[13]/D``
   * - +2.470
     - setup
     - ``adc_data[10]``
     - ``u_adc_capture.pad_data[10]/D``
   * - +2.474
     - setup
     - ``adc_data[15]``
     - ``u_adc_capture.pad_data[15]/D``
   * - +2.474
     - setup
     - ``adc_data[14]``
     - ``u_adc_capture.pad_data[14]/D``
   * - +2.476
     - setup
     - ``adc_data[9]``
     - ``u_adc_capture.pad_data[9]/D``
   * - +2.480
     - setup
     - ``adc_data[12]``
     - ``u_adc_capture.pad_data[12]/D``
   * - +2.490
     - setup
     - ``adc_data[8]``
     - ``u_adc_capture.pad_data[8]/D``
   * - +2.490
     - setup
     - ``adc_data[11]``
     - ``u_adc_capture.pad_data[11]/D``
   * - +2.540
     - setup
     - ``adc_data[4]``
     - ``u_adc_capture.pad_data[4]/D``

func, fast_1p32V_m40C, hold side (23467 endpoints)

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - check
     - from
     - to
   * - +0.124
     - hold
     - ``u_line_mem4.write_data[28]/Q``
     - ``u_line_mem4.u_macro/A_DIN[28]``
   * - +0.131
     - hold
     - ``u_comb_mem0.dout_reg[54]/Q``
     - ``u_cic_comb.comb2_i[22]/D``
   * - +0.141
     - hold
     - ``u_cic_comb.comb2_q[5]/Q``
     - ``u_comb_mem1.u_macro/A_DIN[5]``
   * - +0.145
     - hold
     - ``g_lane[1].u_cic_integrator.stage3_i[227]/Q``
     - ``g_lane[1].u_cic_integrator.stage3_i[195]/D``
   * - +0.148
     - hold
     - ``u_mbist.addr[5]/Q``
     - ``u_line_mem5.u_macro/B_BIST_ADDR[5]``
   * - +0.150
     - hold
     - ``u_mbist.check_a1/Q``
     - ``u_line_mem3.a_dout_reg[6]/SCD``
   * - +0.150
     - hold
     - ``u_cic_comb.comb2_i[26]/Q``
     - ``u_cic_comb.comb2_i[25]/SCD``
   * - +0.150
     - hold
     - ``g_lane[0].u_cic_integrator.stage3_q[149]/Q``
     - ``g_lane[0].u_cic_integrator.stage3_q[181]/SCD``
   * - +0.150
     - hold
     - ``u_line_mem0.write_data[17]/Q``
     - ``u_line_mem0.u_macro/A_DIN[17]``
   * - +0.150
     - hold
     - ``u_line_mem7.a_dout_reg[4]/Q``
     - ``u_line_mem7.a_dout_reg[7]/SCD``

func, slow_1p08V_125C, setup side (24682 endpoints)

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - check
     - from
     - to
   * - +0.315
     - setup
     - ``adc_frame``
     - ``u_adc_capture.pad_frame/D``
   * - +0.332
     - setup
     - ``adc_data[13]``
     - ``u_adc_capture.pad_data[13]/D``
   * - +0.334
     - setup
     - ``adc_data[10]``
     - ``u_adc_capture.pad_data[10]/D``
   * - +0.340
     - setup
     - ``adc_data[15]``
     - ``u_adc_capture.pad_data[15]/D``
   * - +0.342
     - setup
     - ``adc_data[14]``
     - ``u_adc_capture.pad_data[14]/D``
   * - +0.348
     - setup
     - ``adc_data[9]``
     - ``u_adc_capture.pad_data[9]/D``
   * - +0.363
     - setup
     - ``adc_data[12]``
     - ``u_adc_capture.pad_data[12]/D``
   * - +0.364
     - setup
     - ``g_lane[1].u_phase_loop.error[16]/Q``
     - ``g_lane[1].u_phase_loop.proportional[30]/D``
   * - +0.384
     - setup
     - ``adc_data[8]``
     - ``u_adc_capture.pad_data[8]/D``
   * - +0.391
     - setup
     - ``adc_data[11]``
     - ``u_adc_capture.pad_data[11]/D``

func, slow_1p08V_125C, hold side (23467 endpoints)

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - check
     - from
     - to
   * - +0.354
     - hold
     - ``u_line_mem1.write_data[0]/Q``
     - ``u_line_mem1.u_macro/A_DIN[0]``
   * - +0.356
     - hold
     - ``u_line_mem1.write_data[12]/Q``
     - ``u_line_mem1.u_macro/A_DIN[12]``
   * - +0.360
     - hold
     - ``u_line_mem1.write_data[15]/Q``
     - ``u_line_mem1.u_macro/A_DIN[15]``
   * - +0.362
     - hold
     - ``u_line_mem1.write_data[31]/Q``
     - ``u_line_mem1.u_macro/A_DIN[31]``
   * - +0.363
     - hold
     - ``u_line_mem6.write_data[12]/Q``
     - ``u_line_mem6.u_macro/A_DIN[12]``
   * - +0.365
     - hold
     - ``u_line_mem7.write_data[27]/Q``
     - ``u_line_mem7.u_macro/A_DIN[27]``
   * - +0.365
     - hold
     - ``u_line_mem4.write_data[15]/Q``
     - ``u_line_mem4.u_macro/A_DIN[15]``
   * - +0.367
     - hold
     - ``u_line_mem1.write_data[19]/Q``
     - ``u_line_mem1.u_macro/A_DIN[19]``
   * - +0.368
     - hold
     - ``u_line_mem1.write_data[28]/Q``
     - ``u_line_mem1.u_macro/A_DIN[28]``
   * - +0.369
     - hold
     - ``u_line_mem1.write_data[27]/Q``
     - ``u_line_mem1.u_macro/A_DIN[27]``

func, typ_1p20V_25C, setup side (24682 endpoints)

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - check
     - from
     - to
   * - +1.673
     - setup
     - ``adc_frame``
     - ``u_adc_capture.pad_frame/D``
   * - +1.688
     - setup
     - ``adc_data[13]``
     - ``u_adc_capture.pad_data[13]/D``
   * - +1.688
     - setup
     - ``adc_data[10]``
     - ``u_adc_capture.pad_data[10]/D``
   * - +1.693
     - setup
     - ``adc_data[15]``
     - ``u_adc_capture.pad_data[15]/D``
   * - +1.694
     - setup
     - ``adc_data[14]``
     - ``u_adc_capture.pad_data[14]/D``
   * - +1.697
     - setup
     - ``adc_data[9]``
     - ``u_adc_capture.pad_data[9]/D``
   * - +1.705
     - setup
     - ``adc_data[12]``
     - ``u_adc_capture.pad_data[12]/D``
   * - +1.720
     - setup
     - ``adc_data[8]``
     - ``u_adc_capture.pad_data[8]/D``
   * - +1.721
     - setup
     - ``adc_data[11]``
     - ``u_adc_capture.pad_data[11]/D``
   * - +1.800
     - setup
     - ``adc_data[4]``
     - ``u_adc_capture.pad_data[4]/D``

func, typ_1p20V_25C, hold side (23467 endpoints)

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - check
     - from
     - to
   * - +0.219
     - hold
     - ``u_line_mem4.write_data[28]/Q``
     - ``u_line_mem4.u_macro/A_DIN[28]``
   * - +0.221
     - hold
     - ``u_line_mem1.write_data[12]/Q``
     - ``u_line_mem1.u_macro/A_DIN[12]``
   * - +0.222
     - hold
     - ``u_line_mem1.write_data[15]/Q``
     - ``u_line_mem1.u_macro/A_DIN[15]``
   * - +0.225
     - hold
     - ``u_line_mem1.write_data[0]/Q``
     - ``u_line_mem1.u_macro/A_DIN[0]``
   * - +0.226
     - hold
     - ``u_line_mem4.write_data[15]/Q``
     - ``u_line_mem4.u_macro/A_DIN[15]``
   * - +0.226
     - hold
     - ``u_line_mem1.write_data[19]/Q``
     - ``u_line_mem1.u_macro/A_DIN[19]``
   * - +0.227
     - hold
     - ``u_line_mem0.write_data[17]/Q``
     - ``u_line_mem0.u_macro/A_DIN[17]``
   * - +0.227
     - hold
     - ``u_line_mem7.write_data[17]/Q``
     - ``u_line_mem7.u_macro/A_DIN[17]``
   * - +0.228
     - hold
     - ``u_line_mem6.write_data[12]/Q``
     - ``u_line_mem6.u_macro/A_DIN[12]``
   * - +0.228
     - hold
     - ``u_line_mem2.write_data[22]/Q``
     - ``u_line_mem2.u_macro/A_DIN[22]``

shift, fast_1p32V_m40C, setup side (30586 endpoints)

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - check
     - from
     - to
   * - +6.734
     - output setup
     - ``core_clk``
     - ``ul_clk``
   * - +6.938
     - setup
     - ``scan_en``
     - ``u_line_b_clk_switch.b_enable$_DFF_NN0_/SCE``
   * - +6.986
     - setup
     - ``scan_en``
     - ``u_line_b_clk_switch.a_enable$_DFF_NN0_/SCE``
   * - +7.410
     - setup
     - ``strap[3]``
     - ``u_downlink_rx.status_request/D``
   * - +7.512
     - setup
     - ``strap[3]``
     - ``u_downlink_rx.crc_errors[3]/D``
   * - +7.512
     - setup
     - ``strap[3]``
     - ``u_downlink_rx.crc_errors[2]/D``
   * - +7.514
     - setup
     - ``strap[3]``
     - ``u_downlink_rx.crc_errors[5]/D``
   * - +7.517
     - setup
     - ``strap[3]``
     - ``u_downlink_rx.crc_errors[4]/D``
   * - +7.521
     - setup
     - ``strap[3]``
     - ``u_downlink_rx.crc_errors[0]/D``
   * - +7.522
     - setup
     - ``strap[3]``
     - ``u_downlink_rx.crc_errors[1]/D``

shift, fast_1p32V_m40C, hold side (30524 endpoints)

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - check
     - from
     - to
   * - +0.075
     - hold
     - ``adc_data[6]``
     - ``u_adc_capture.pad_data[6]/SCD``
   * - +0.075
     - hold
     - ``adc_data[6]``
     - ``u_adc_capture.pad_data[6]/D``
   * - +0.075
     - hold
     - ``adc_data[7]``
     - ``u_adc_capture.pad_data[7]/D``
   * - +0.075
     - hold
     - ``adc_data[7]``
     - ``u_adc_capture.pad_data[7]/SCD``
   * - +0.076
     - hold
     - ``adc_data[2]``
     - ``u_adc_capture.pad_data[2]/D``
   * - +0.076
     - hold
     - ``adc_data[2]``
     - ``u_adc_capture.pad_data[2]/SCD``
   * - +0.077
     - hold
     - ``adc_data[5]``
     - ``u_adc_capture.pad_data[5]/D``
   * - +0.077
     - hold
     - ``adc_data[5]``
     - ``u_adc_capture.pad_data[5]/SCD``
   * - +0.079
     - hold
     - ``adc_data[0]``
     - ``u_adc_capture.pad_data[0]/D``
   * - +0.079
     - hold
     - ``adc_data[0]``
     - ``u_adc_capture.pad_data[0]/SCD``

shift, slow_1p08V_125C, setup side (30586 endpoints)

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - check
     - from
     - to
   * - +2.296
     - setup
     - ``scan_en``
     - ``u_line_b_clk_switch.b_enable$_DFF_NN0_/SCE``
   * - +2.387
     - setup
     - ``scan_en``
     - ``u_line_b_clk_switch.a_enable$_DFF_NN0_/SCE``
   * - +3.205
     - output setup
     - ``core_clk``
     - ``ul_clk``
   * - +4.134
     - setup
     - ``strap[3]``
     - ``u_downlink_rx.status_request/D``
   * - +4.432
     - recovery
     - ``rst_n``
     - ``u_line_b_clk_switch.b_enable$_DFF_NN0_/RESET_B``
   * - +4.586
     - setup
     - ``strap[3]``
     - ``u_downlink_rx.crc_errors[2]/D``
   * - +4.593
     - setup
     - ``strap[3]``
     - ``u_downlink_rx.crc_errors[3]/D``
   * - +4.593
     - setup
     - ``strap[3]``
     - ``u_downlink_rx.crc_errors[5]/D``
   * - +4.605
     - setup
     - ``strap[3]``
     - ``u_downlink_rx.crc_errors[4]/D``
   * - +4.611
     - setup
     - ``strap[3]``
     - ``u_downlink_rx.crc_errors[0]/D``

shift, slow_1p08V_125C, hold side (30524 endpoints)

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - check
     - from
     - to
   * - +0.223
     - hold
     - ``adc_data[7]``
     - ``u_adc_capture.pad_data[7]/D``
   * - +0.223
     - hold
     - ``adc_data[7]``
     - ``u_adc_capture.pad_data[7]/SCD``
   * - +0.225
     - hold
     - ``adc_data[2]``
     - ``u_adc_capture.pad_data[2]/D``
   * - +0.225
     - hold
     - ``adc_data[2]``
     - ``u_adc_capture.pad_data[2]/SCD``
   * - +0.225
     - hold
     - ``adc_data[6]``
     - ``u_adc_capture.pad_data[6]/D``
   * - +0.225
     - hold
     - ``adc_data[6]``
     - ``u_adc_capture.pad_data[6]/SCD``
   * - +0.232
     - hold
     - ``adc_data[5]``
     - ``u_adc_capture.pad_data[5]/D``
   * - +0.232
     - hold
     - ``adc_data[5]``
     - ``u_adc_capture.pad_data[5]/SCD``
   * - +0.234
     - hold
     - ``adc_data[0]``
     - ``u_adc_capture.pad_data[0]/D``
   * - +0.234
     - hold
     - ``adc_data[0]``
     - ``u_adc_capture.pad_data[0]/SCD``

shift, typ_1p20V_25C, setup side (30586 endpoints)

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - check
     - from
     - to
   * - +5.354
     - setup
     - ``scan_en``
     - ``u_line_b_clk_switch.b_enable$_DFF_NN0_/SCE``
   * - +5.418
     - setup
     - ``scan_en``
     - ``u_line_b_clk_switch.a_enable$_DFF_NN0_/SCE``
   * - +5.573
     - output setup
     - ``core_clk``
     - ``ul_clk``
   * - +6.235
     - setup
     - ``strap[3]``
     - ``u_downlink_rx.status_request/D``
   * - +6.453
     - setup
     - ``strap[3]``
     - ``u_downlink_rx.crc_errors[2]/D``
   * - +6.456
     - setup
     - ``strap[3]``
     - ``u_downlink_rx.crc_errors[3]/D``
   * - +6.457
     - setup
     - ``strap[3]``
     - ``u_downlink_rx.crc_errors[5]/D``
   * - +6.463
     - setup
     - ``strap[3]``
     - ``u_downlink_rx.crc_errors[4]/D``
   * - +6.468
     - setup
     - ``strap[3]``
     - ``u_downlink_rx.crc_errors[0]/D``
   * - +6.470
     - setup
     - ``strap[3]``
     - ``u_downlink_rx.crc_errors[1]/D``

shift, typ_1p20V_25C, hold side (30524 endpoints)

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - check
     - from
     - to
   * - +0.119
     - hold
     - ``adc_data[7]``
     - ``u_adc_capture.pad_data[7]/D``
   * - +0.119
     - hold
     - ``adc_data[7]``
     - ``u_adc_capture.pad_data[7]/SCD``
   * - +0.120
     - hold
     - ``adc_data[6]``
     - ``u_adc_capture.pad_data[6]/SCD``
   * - +0.120
     - hold
     - ``adc_data[6]``
     - ``u_adc_capture.pad_data[6]/D``
   * - +0.120
     - hold
     - ``adc_data[2]``
     - ``u_adc_capture.pad_data[2]/D``
   * - +0.120
     - hold
     - ``adc_data[2]``
     - ``u_adc_capture.pad_data[2]/SCD``
   * - +0.123
     - hold
     - ``adc_data[5]``
     - ``u_adc_capture.pad_data[5]/D``
   * - +0.123
     - hold
     - ``adc_data[5]``
     - ``u_adc_capture.pad_data[5]/SCD``
   * - +0.126
     - hold
     - ``adc_data[0]``
     - ``u_adc_capture.pad_data[0]/D``
   * - +0.126
     - hold
     - ``adc_data[0]``
     - ``u_adc_capture.pad_data[0]/SCD``
