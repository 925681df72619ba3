Release run of release 1.2
==========================

``make signoff NUM_CORES=10`` on a clean checkout of commit ``c1aba2c``, the first on the die of
2864 x 2780 um (run record "Outline at the final cell area"). The commit also brings the bench run
``test=test_mode_reset`` into the mutant set, the stopped-clock reset into the scan flush, and the
trimmed comments of the flow scripts. Every stage ran, from synthesis to the stream, and the
sign-off command and the project's scripts followed, in 2 h 8 min. The command ended::

    SIGNOFF OPEN nerine (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The only open check is the top-layer row of routing, which stands in the pending list with a
reason that starts with ``tool:``. It was tried again in this run and counted the same 42 nets,
all of them bond-pad ports on TopMetal2::

    fail top_layer: 42 nets above Metal5: adc_clk on TopMetal2 at 105.000 1349.000 um, adc_data[0] on TopMetal2 at 105.000 690.000 um, ...

A trial of the same commit's flow on ten threads ran ahead of this run up to the final layout. Its
DEF and netlist are identical to this run's, so the flow repeats exactly at a fixed thread count.

ECO
---

Global route gave +0.304 ns setup and +0.056 ns hold, against +0.099 and +0.065 ns at 2816 um.
Three ECO rounds ran, and the third found nothing to repair::

    [INFO FLW-0070] eco setup round 1 on the extracted wires: setup -0.054 tns -0.066 slew 37 capacitance 25
    [INFO FLW-0073] eco setup round 1 after the repair: setup 0.316 slew 0 capacitance 0
    [INFO FLW-0070] eco shift round 1 on the extracted wires: hold -0.884 hold_tns -13.707 clock_spread 2
    [INFO FLW-0073] eco shift round 1 after the repair: hold 0.150 clock_spread 0
    [INFO FLW-0070] eco hold round 1 on the extracted wires: hold -0.209 hold_tns -2.174
    [INFO FLW-0070] eco setup round 3 on the extracted wires: setup 0.354 tns 0.000 slew 0 capacitance 0
    [INFO FLW-0070] eco hold round 3 on the extracted wires: hold 0.041 hold_tns 0.000

Timing and clocks
-----------------

Every setup, hold, recovery, removal, gating and port check passed in both modes at every corner,
and no slew, capacitance or fanout limit is exceeded::

    setup/func/slow_1p08V_125C pass 0.35416 ns (at least 0), adc_data[10] to u_core.u_adc_capture.pad_data[10]$_DFF_PN0_/D
    hold/func/fast_1p32V_m40C pass 0.041305 ns (at least 0), u_core.u_cic_comb.comb2_q[3]$_DFF_PN0_/Q to u_core.u_comb_mem1.u_macro/A_DIN[3]
    recovery/func/slow_1p08V_125C pass 0.86137 ns (at least 0), u_core.u_core_reset.rst_out$_DFF_PN0_/Q to u_core.g_lane[1].u_nco.a_step[0]$_DFF_PN0_/RESET_B
    removal/func/fast_1p32V_m40C pass 0.42508 ns (at least 0), u_core.u_switch_core_reset.rst_out$_DFF_PN0_/Q to u_core.u_line_b_clk_switch.a_allow$_DFF_PN0_/RESET_B
    port_skew/shift/slow_1p08V_125C/core_clk pass 0.92913 ns (at most 1.2), u_core.u_line_b_clk_switch.a_enable$_DFF_NN0_/CLK at 3.741, mean 2.812; 0 of 7259 port registers over
    slew/func/typ_1p20V_25C pass 102.76 ps (at most 150), u_core.u_uplink_framer.unit_words[96]$_DFFE_PN0P_/CLK; 0 of 7275 pins over

The scan hop into the link reset synchronizer, worst at +0.042 ns in release 1.1, no longer
leads: the worst setup paths at the slow corner are now the ADC input registers against their
5.0 ns input delay, and the worst scan hop has +0.365 ns. The worst hold path is a comb memory's
data input, as before.

The ten worst endpoints of each mode, corner and check, from the sign-off command's endpoint
tables (``timing/MODE/CORNER/sta.tsv``; setup includes recovery and output checks, hold includes
removal)::

    func slow_1p08V_125C setup (worst 10 of 24938 endpoints)
        +0.354  setup     adc_data[10] -> u_core.u_adc_capture.pad_data[10]$_DFF_PN0_/D
        +0.365  setup     adc_data[13] -> u_core.u_adc_capture.pad_data[13]$_DFF_PN0_/D
        +0.365  setup     scan_lockup_7_15/Q -> u_core.u_uplink_framer.unit_words[96]$_DFFE_PN0P_/SCD
        +0.366  setup     adc_data[14] -> u_core.u_adc_capture.pad_data[14]$_DFF_PN0_/D
        +0.369  setup     adc_data[15] -> u_core.u_adc_capture.pad_data[15]$_DFF_PN0_/D
        +0.369  setup     adc_data[8] -> u_core.u_adc_capture.pad_data[8]$_DFF_PN0_/D
        +0.383  setup     adc_data[9] -> u_core.u_adc_capture.pad_data[9]$_DFF_PN0_/D
        +0.388  setup     adc_data[12] -> u_core.u_adc_capture.pad_data[12]$_DFF_PN0_/D
        +0.416  setup     adc_frame -> u_core.u_adc_capture.pad_frame$_DFF_PN0_/D
        +0.417  setup     u_core.g_lane[1].u_nco.a_step[8]$_DFF_PN0_/Q -> u_core.g_lane[1].u_nco.b_cos_delta[7]$_DFF_PN0_/D

    func slow_1p08V_125C hold (worst 10 of 23725 endpoints)
        +0.288  hold      u_core.u_cic_comb.comb2_q[3]$_DFF_PN0_/Q -> u_core.u_comb_mem1.u_macro/A_DIN[3]
        +0.353  hold      u_core.u_line_mem0.write_data[7]$_DFFE_PN0P_/Q -> u_core.u_line_mem0.u_macro/A_DIN[7]
        +0.353  hold      u_core.g_lane[0].u_mixer.mix_q[0]$_DFF_PN0_/Q -> u_core.g_lane[0].u_cic_integrator.stage1_q[225]$_DFF_PN0_/D
        +0.354  hold      u_core.u_line_mem2.write_data[30]$_DFFE_PN0P_/Q -> u_core.u_line_mem2.u_macro/A_DIN[30]
        +0.354  hold      u_core.u_cic_comb.comb_q[2]$_DFFE_PN0P_/Q -> u_core.u_comb_mem1.dout_reg[18]$_DFFE_PN0P_/SCD
        +0.354  hold      u_core.u_line_mem1.write_data[0]$_DFFE_PN0P_/Q -> u_core.u_line_mem1.u_macro/A_DIN[0]
        +0.357  hold      u_core.u_line_mem0.write_data[16]$_DFFE_PN0P_/Q -> u_core.u_line_mem0.u_macro/A_DIN[16]
        +0.359  hold      u_core.u_line_mem2.write_data[25]$_DFFE_PN0P_/Q -> u_core.u_line_mem2.u_macro/A_DIN[25]
        +0.359  hold      u_core.g_lane[1].u_nco.phase[27]$_DFFE_PN0P_/Q -> u_core.g_lane[1].u_nco.phase[26]$_DFFE_PN0P_/SCD
        +0.361  hold      u_core.u_cic_comb.comb_q[1]$_DFFE_PN0P_/Q -> u_core.u_cic_comb.comb_q[7]$_DFFE_PN0P_/SCD

    func typ_1p20V_25C setup (worst 10 of 24938 endpoints)
        +1.632  setup     scan_lockup_7_15/Q -> u_core.u_uplink_framer.unit_words[96]$_DFFE_PN0P_/SCD
        +1.700  setup     adc_data[10] -> u_core.u_adc_capture.pad_data[10]$_DFF_PN0_/D
        +1.706  setup     adc_data[13] -> u_core.u_adc_capture.pad_data[13]$_DFF_PN0_/D
        +1.708  setup     adc_data[14] -> u_core.u_adc_capture.pad_data[14]$_DFF_PN0_/D
        +1.709  setup     adc_data[15] -> u_core.u_adc_capture.pad_data[15]$_DFF_PN0_/D
        +1.711  setup     adc_data[8] -> u_core.u_adc_capture.pad_data[8]$_DFF_PN0_/D
        +1.717  setup     adc_data[9] -> u_core.u_adc_capture.pad_data[9]$_DFF_PN0_/D
        +1.719  setup     adc_data[12] -> u_core.u_adc_capture.pad_data[12]$_DFF_PN0_/D
        +1.736  setup     adc_frame -> u_core.u_adc_capture.pad_frame$_DFF_PN0_/D
        +1.740  setup     adc_data[11] -> u_core.u_adc_capture.pad_data[11]$_DFF_PN0_/D

    func typ_1p20V_25C hold (worst 10 of 23725 endpoints)
        +0.114  hold      u_core.u_cic_comb.comb2_q[3]$_DFF_PN0_/Q -> u_core.u_comb_mem1.u_macro/A_DIN[3]
        +0.180  hold      u_core.u_cic_comb.comb2_q[13]$_DFF_PN0_/Q -> u_core.u_comb_mem1.u_macro/A_DIN[13]
        +0.185  hold      u_core.u_cic_comb.comb_q[2]$_DFFE_PN0P_/Q -> u_core.u_comb_mem1.dout_reg[18]$_DFFE_PN0P_/SCD
        +0.189  hold      u_core.u_cic_comb.comb_q[1]$_DFFE_PN0P_/Q -> u_core.u_cic_comb.comb_q[7]$_DFFE_PN0P_/SCD
        +0.200  hold      u_core.g_lane[0].u_nco.a_cos[2]$_DFF_PN0_/Q -> u_core.g_lane[1].u_nco.b_sin[5]$_DFF_PN0_/SCD
        +0.211  hold      u_core.u_cic_comb.comb2_q[8]$_DFF_PN0_/Q -> u_core.u_comb_mem1.u_macro/A_DIN[8]
        +0.217  hold      u_core.g_lane[1].u_nco.phase[27]$_DFFE_PN0P_/Q -> u_core.g_lane[1].u_nco.phase[26]$_DFFE_PN0P_/SCD
        +0.221  hold      u_core.u_line_mem2.write_data[30]$_DFFE_PN0P_/Q -> u_core.u_line_mem2.u_macro/A_DIN[30]
        +0.223  hold      u_core.u_line_mem0.write_data[16]$_DFFE_PN0P_/Q -> u_core.u_line_mem0.u_macro/A_DIN[16]
        +0.223  hold      u_core.u_line_mem0.write_data[7]$_DFFE_PN0P_/Q -> u_core.u_line_mem0.u_macro/A_DIN[7]

    func fast_1p32V_m40C setup (worst 10 of 24938 endpoints)
        +2.418  setup     scan_lockup_7_15/Q -> u_core.u_uplink_framer.unit_words[96]$_DFFE_PN0P_/SCD
        +2.476  setup     adc_data[10] -> u_core.u_adc_capture.pad_data[10]$_DFF_PN0_/D
        +2.479  setup     adc_data[13] -> u_core.u_adc_capture.pad_data[13]$_DFF_PN0_/D
        +2.481  setup     adc_data[14] -> u_core.u_adc_capture.pad_data[14]$_DFF_PN0_/D
        +2.482  setup     adc_data[15] -> u_core.u_adc_capture.pad_data[15]$_DFF_PN0_/D
        +2.482  setup     adc_data[8] -> u_core.u_adc_capture.pad_data[8]$_DFF_PN0_/D
        +2.486  setup     adc_data[9] -> u_core.u_adc_capture.pad_data[9]$_DFF_PN0_/D
        +2.487  setup     adc_data[12] -> u_core.u_adc_capture.pad_data[12]$_DFF_PN0_/D
        +2.497  setup     adc_frame -> u_core.u_adc_capture.pad_frame$_DFF_PN0_/D
        +2.500  setup     adc_data[11] -> u_core.u_adc_capture.pad_data[11]$_DFF_PN0_/D

    func fast_1p32V_m40C hold (worst 10 of 23725 endpoints)
        +0.041  hold      u_core.u_cic_comb.comb2_q[3]$_DFF_PN0_/Q -> u_core.u_comb_mem1.u_macro/A_DIN[3]
        +0.079  hold      u_core.u_cic_comb.comb2_q[13]$_DFF_PN0_/Q -> u_core.u_comb_mem1.u_macro/A_DIN[13]
        +0.087  hold      u_core.u_mbist.addr[5]$_DFFE_PN0P_/Q -> u_core.u_line_mem6.u_macro/B_BIST_ADDR[5]
        +0.098  hold      u_core.u_cic_comb.comb2_q[8]$_DFF_PN0_/Q -> u_core.u_comb_mem1.u_macro/A_DIN[8]
        +0.106  hold      u_core.u_line_mem2.write_data[24]$_DFFE_PN0P_/Q -> u_core.g_lane[1].u_nco.b_sin_delta[1]$_DFF_PN0_/SCD
        +0.109  hold      u_core.u_cic_comb.comb_q[2]$_DFFE_PN0P_/Q -> u_core.u_comb_mem1.dout_reg[18]$_DFFE_PN0P_/SCD
        +0.111  hold      u_core.u_mbist.addr[8]$_DFFE_PN0P_/Q -> u_core.u_line_mem7.u_macro/B_BIST_ADDR[8]
        +0.112  hold      u_core.u_cic_comb.comb_q[1]$_DFFE_PN0P_/Q -> u_core.u_cic_comb.comb_q[7]$_DFFE_PN0P_/SCD
        +0.117  hold      u_core.u_cic_comb.comb2_q[2]$_DFF_PN0_/Q -> u_core.u_comb_mem1.u_macro/A_DIN[2]
        +0.118  hold      u_core.u_mbist.addr[6]$_DFFE_PN0P_/Q -> u_core.u_line_mem5.u_macro/B_BIST_ADDR[6]

    shift slow_1p08V_125C setup (worst 10 of 30584 endpoints)
        +2.783  setup     scan_en -> u_core.u_line_b_clk_switch.b_enable$_DFF_NN0_/SCE
        +3.096  output setup core_clk -> ul_clk
        +3.174  setup     scan_en -> u_core.u_line_b_clk_switch.a_enable$_DFF_NN0_/SCE
        +4.256  setup     strap[3] -> u_core.u_downlink_rx.status_request$_DFF_PN0_/D
        +4.650  recovery  rst_n -> u_core.u_line_b_clk_switch.b_enable$_DFF_NN0_/RESET_B
        +4.731  setup     strap[3] -> u_core.u_downlink_rx.crc_errors[2]$_DFFE_PN0P_/D
        +4.740  setup     strap[3] -> u_core.u_downlink_rx.crc_errors[5]$_DFFE_PN0P_/D
        +4.747  setup     strap[3] -> u_core.u_downlink_rx.crc_errors[3]$_DFFE_PN0P_/D
        +4.750  setup     strap[3] -> u_core.u_downlink_rx.crc_errors[4]$_DFFE_PN0P_/D
        +4.753  setup     strap[3] -> u_core.u_downlink_rx.crc_errors[0]$_DFFE_PN0P_/D

    shift slow_1p08V_125C hold (worst 10 of 30524 endpoints)
        +0.191  hold      adc_data[0] -> u_core.u_adc_capture.pad_data[0]$_DFF_PN0_/D
        +0.191  hold      adc_data[0] -> u_core.u_adc_capture.pad_data[0]$_DFF_PN0_/SCD
        +0.196  hold      adc_data[2] -> u_core.u_adc_capture.pad_data[2]$_DFF_PN0_/D
        +0.196  hold      adc_data[2] -> u_core.u_adc_capture.pad_data[2]$_DFF_PN0_/SCD
        +0.198  hold      adc_data[5] -> u_core.u_adc_capture.pad_data[5]$_DFF_PN0_/D
        +0.198  hold      adc_data[5] -> u_core.u_adc_capture.pad_data[5]$_DFF_PN0_/SCD
        +0.221  hold      adc_data[4] -> u_core.u_adc_capture.pad_data[4]$_DFF_PN0_/D
        +0.221  hold      adc_data[4] -> u_core.u_adc_capture.pad_data[4]$_DFF_PN0_/SCD
        +0.265  hold      adc_data[3] -> u_core.u_adc_capture.pad_data[3]$_DFF_PN0_/D
        +0.265  hold      adc_data[3] -> u_core.u_adc_capture.pad_data[3]$_DFF_PN0_/SCD

    shift typ_1p20V_25C setup (worst 10 of 30584 endpoints)
        +5.489  output setup core_clk -> ul_clk
        +5.625  setup     scan_en -> u_core.u_line_b_clk_switch.b_enable$_DFF_NN0_/SCE
        +5.896  setup     scan_en -> u_core.u_line_b_clk_switch.a_enable$_DFF_NN0_/SCE
        +6.298  setup     strap[3] -> u_core.u_downlink_rx.status_request$_DFF_PN0_/D
        +6.530  setup     strap[3] -> u_core.u_downlink_rx.crc_errors[2]$_DFFE_PN0P_/D
        +6.534  setup     strap[3] -> u_core.u_downlink_rx.crc_errors[5]$_DFFE_PN0P_/D
        +6.538  setup     strap[3] -> u_core.u_downlink_rx.crc_errors[3]$_DFFE_PN0P_/D
        +6.540  setup     strap[3] -> u_core.u_downlink_rx.crc_errors[4]$_DFFE_PN0P_/D
        +6.543  setup     strap[3] -> u_core.u_downlink_rx.crc_errors[0]$_DFFE_PN0P_/D
        +6.549  setup     strap[3] -> u_core.u_downlink_rx.crc_errors[7]$_DFFE_PN0P_/D

    shift typ_1p20V_25C hold (worst 10 of 30524 endpoints)
        +0.099  hold      adc_data[0] -> u_core.u_adc_capture.pad_data[0]$_DFF_PN0_/D
        +0.099  hold      adc_data[0] -> u_core.u_adc_capture.pad_data[0]$_DFF_PN0_/SCD
        +0.102  hold      adc_data[2] -> u_core.u_adc_capture.pad_data[2]$_DFF_PN0_/D
        +0.102  hold      adc_data[2] -> u_core.u_adc_capture.pad_data[2]$_DFF_PN0_/SCD
        +0.103  hold      adc_data[5] -> u_core.u_adc_capture.pad_data[5]$_DFF_PN0_/D
        +0.103  hold      adc_data[5] -> u_core.u_adc_capture.pad_data[5]$_DFF_PN0_/SCD
        +0.114  hold      u_core.u_cic_comb.comb2_q[3]$_DFF_PN0_/Q -> u_core.u_comb_mem1.u_macro/A_DIN[3]
        +0.117  hold      adc_data[4] -> u_core.u_adc_capture.pad_data[4]$_DFF_PN0_/D
        +0.117  hold      adc_data[4] -> u_core.u_adc_capture.pad_data[4]$_DFF_PN0_/SCD
        +0.142  hold      adc_data[3] -> u_core.u_adc_capture.pad_data[3]$_DFF_PN0_/D

    shift fast_1p32V_m40C setup (worst 10 of 30584 endpoints)
        +6.671  output setup core_clk -> ul_clk
        +7.100  setup     scan_en -> u_core.u_line_b_clk_switch.b_enable$_DFF_NN0_/SCE
        +7.302  setup     scan_en -> u_core.u_line_b_clk_switch.a_enable$_DFF_NN0_/SCE
        +7.445  setup     strap[3] -> u_core.u_downlink_rx.status_request$_DFF_PN0_/D
        +7.555  setup     strap[3] -> u_core.u_downlink_rx.crc_errors[2]$_DFFE_PN0P_/D
        +7.557  setup     strap[3] -> u_core.u_downlink_rx.crc_errors[5]$_DFFE_PN0P_/D
        +7.558  setup     strap[3] -> u_core.u_downlink_rx.crc_errors[3]$_DFFE_PN0P_/D
        +7.560  setup     strap[3] -> u_core.u_downlink_rx.crc_errors[4]$_DFFE_PN0P_/D
        +7.563  setup     strap[3] -> u_core.u_downlink_rx.crc_errors[0]$_DFFE_PN0P_/D
        +7.566  setup     strap[3] -> u_core.u_downlink_rx.crc_errors[7]$_DFFE_PN0P_/D

    shift fast_1p32V_m40C hold (worst 10 of 30524 endpoints)
        +0.041  hold      u_core.u_cic_comb.comb2_q[3]$_DFF_PN0_/Q -> u_core.u_comb_mem1.u_macro/A_DIN[3]
        +0.061  hold      adc_data[0] -> u_core.u_adc_capture.pad_data[0]$_DFF_PN0_/D
        +0.061  hold      adc_data[0] -> u_core.u_adc_capture.pad_data[0]$_DFF_PN0_/SCD
        +0.063  hold      adc_data[5] -> u_core.u_adc_capture.pad_data[5]$_DFF_PN0_/D
        +0.063  hold      adc_data[5] -> u_core.u_adc_capture.pad_data[5]$_DFF_PN0_/SCD
        +0.063  hold      adc_data[2] -> u_core.u_adc_capture.pad_data[2]$_DFF_PN0_/D
        +0.063  hold      adc_data[2] -> u_core.u_adc_capture.pad_data[2]$_DFF_PN0_/SCD
        +0.071  hold      adc_data[4] -> u_core.u_adc_capture.pad_data[4]$_DFF_PN0_/D
        +0.071  hold      adc_data[4] -> u_core.u_adc_capture.pad_data[4]$_DFF_PN0_/SCD
        +0.079  hold      u_core.u_cic_comb.comb2_q[13]$_DFF_PN0_/Q -> u_core.u_comb_mem1.u_macro/A_DIN[13]

Project scripts
---------------

Every project script passed: EM (worst grid wire 17.7% of the DC limit at the workload's power,
VDD Metal1 at (1069.81, 366.66), which is 22.1% against 50% at 1.25 x), floorplan, four-state
reset, scan flush with the stopped-clock reset, memory BIST on the final netlist, signal layers,
clock trunk and TopMetal2 spacing. Utilization is inside the band::

    check utilization: pass (52.1% of 1.840 mm2 free, 0.959 mm2 of cells x 1.000 growth, target 52.0 +- 1.0)
    scan flush: 8 chains, 1816 shift cycles, 7264 bits compared, 0 errors
    reset flush: 7257 bits compared with their reset values, 0 errors

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``f20a7e6``, 2816 um)
     - release 1.2 (``c1aba2c``, 2864 um)
   * - sign-off verdict
     - OPEN, routing open (tool row)
     - OPEN, routing open (tool row)
   * - setup, worst of every mode and corner (sign-off)
     - +0.042 ns
     - +0.354 ns
   * - hold, worst (sign-off)
     - +0.036 ns
     - +0.041 ns
   * - port skew, shift, slow
     - 1.029 ns
     - 0.929 ns
   * - clock slew at typical
     - 130.8 ps
     - 102.8 ps
   * - IR drop, VDD and VSS
     - 0.33% and 0.26%
     - 0.32% and 0.26%
   * - power in the workload's line window
     - 73.60 mW
     - 72.86 mW
   * - signal wire length
     - 3.49 m
     - 3.38 m
   * - bench runs, mutants (all, control)
     - 11, 29 of 30 and 20 of 20
     - 12, 29 of 30 and 20 of 20
   * - project scripts passed
     - 7 of 8
     - 8 of 8
   * - cells on the final layout, utilization
     - 0.961 mm2, 54.9%
     - 0.959 mm2, 52.1%

The mutant run caught the framer's unreset ``read_done`` with ``test=test_mode_reset``. The
mixer's unreset ``product_valid`` still survives. In a simulation probe its one stale pulse after
the reset carried slot 0 and zero data into registers that were all at reset, so no port showed
it. The command's proof of the mutant did not finish within its time limit, so this is not proven.

The hand-off views (``make views``), the power-integrity reports and the analog corner's supply
figures were made from this run's layout and parasitics.

Open after this run: the top-layer tool row in the pending list.
