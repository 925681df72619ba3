set period 40.0

# scan shift and capture run on the core clock pad alone
create_clock -name core_clk -period $period [get_ports core_clk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode: the adc and link clock muxes select core_clk, and the reset synchronizers pass rst_n
# straight to the flops. scan_en stays free, so shift and capture paths are both timed.
set_case_analysis 1 [get_ports test_mode]

# board edges and loads as in functional mode
set_input_transition 1.0 [all_inputs]
set_load 2.0 [all_outputs]

# scan inputs and the other tester-driven inputs at the pins, against the core clock pad
set tester_inputs [get_ports {adc_data[*] adc_frame dl_data[*] dl_strobe scan_en}]
set_input_delay -clock core_clk -max 10.0 $tester_inputs
set_input_delay -clock core_clk -min 0.0 $tester_inputs

# scan outputs, the uplink strobe and the forwarded clock at the pins, against the core clock pad
set tester_outputs [get_ports {ul_data[*] ul_valid ul_clk}]
set_output_delay -clock core_clk -max 10.0 $tester_outputs
set_output_delay -clock core_clk -min 0.0 $tester_outputs

# In test mode rst_n reaches every flop's reset pin past the bypassed synchronizers and is a
# tester input like the others, so recovery and removal are timed against the core clock pad.
set_input_delay -clock core_clk -max 10.0 [get_ports rst_n]
set_input_delay -clock core_clk -min 0.0 [get_ports rst_n]

# The address straps are tied on the board and never change while the chip runs, so they carry
# only a loose bound and no hold check.
set straps [get_ports {strap[*]}]
set_input_delay -clock core_clk 0.0 $straps
set_max_delay 10.0 -ignore_clock_latency -from $straps
set_false_path -hold -from $straps
