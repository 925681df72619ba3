set period 10.0

# core clock
create_clock -name core_clk -period $period [get_ports core_clk]

# adc forwarded clock
create_clock -name adc_clk -period $period [get_ports adc_clk]

# downlink clock from the host, forwarded back with the uplink
create_clock -name link_clk -period $period [get_ports dl_clk]
create_generated_clock -name ul_clk -source [get_ports dl_clk] -master_clock link_clk \
  -divide_by 1 [get_ports ul_clk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode: the test clock muxes select the adc and downlink pads
set_case_analysis 0 [get_ports test_mode]

# The flow leaves scan_en free, timed as an input of the core clock, so that repair also sees the
# shift paths. Sign-off holds it low here.
if { [info exists ::env(FLOW_SCAN_EN_FREE)] } {
  set_input_delay -clock core_clk 0.0 [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# Board edges and loads: 1 ns edges into the pads, and on each output the trace and receiver
# that the output pad is specified for at the slow corner (2.1 pF).
set_input_transition 1.0 [all_inputs]
set_load 2.0 [all_outputs]

# adc bus at the pins, against the adc clock
set adc_inputs [get_ports {adc_data[*] adc_frame}]
set_input_delay -clock adc_clk -max 5.0 $adc_inputs
set_input_delay -clock adc_clk -min 0.0 $adc_inputs

# downlink at the pins, against the downlink clock
set downlink_inputs [get_ports {dl_data[*] dl_strobe}]
set_input_delay -clock link_clk -max 4.5 $downlink_inputs
set_input_delay -clock link_clk -min 0.0 $downlink_inputs

# uplink at the pins, against the forwarded uplink clock
set uplink_outputs [get_ports {ul_data[*] ul_valid}]
set_output_delay -clock ul_clk -max 4.0 $uplink_outputs
set_output_delay -clock ul_clk -min 0.0 $uplink_outputs

# The address straps are tied on the board and never change while the chip runs, so they carry
# only a loose bound and no hold check.
set straps [get_ports {strap[*]}]
set_input_delay -clock link_clk 0.0 $straps
set_max_delay $period -ignore_clock_latency -from $straps
set_false_path -hold -from $straps

# rst_n is asynchronous to every clock and reaches only the reset synchronizers in this mode,
# which re-time its release. It is bounded like a crossing, and has no hold check. Recovery and
# removal from the synchronizers' outputs to the flops they reset stay timed.
set reset_synchronizers [get_cells -hierarchical {*reset*.rst_meta* *reset*.rst_out*}]
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n] -to $reset_synchronizers
set_false_path -hold -from [get_ports rst_n] -to $reset_synchronizers

# Each clock pair below crosses only through synchronizers, Gray counts or toggles with bundled data.
# The bound keeps a crossing's skew inside one destination period, and hold has no meaning across
# asynchronous clocks.
foreach {launch capture} {core_clk adc_clk adc_clk core_clk core_clk link_clk link_clk core_clk} {
  set_max_delay $period -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# Port B of the line memories runs on link_clk for the framer and on core_clk for its BIST phase,
# never on both. Each gets its own clock behind the switch, and the two exclude each other. The
# tree builder stops on two clocks at one pin, so they are made once the tree is built.
if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set port_b_clock [get_pins u_core.u_line_b_clk_switch.u_out/X]
  create_generated_clock -name port_b_link -source [get_ports dl_clk] -master_clock link_clk \
    -divide_by 1 -combinational $port_b_clock
  create_generated_clock -name port_b_core -source [get_ports core_clk] -master_clock core_clk \
    -divide_by 1 -combinational -add $port_b_clock
  set_clock_uncertainty -setup 0.3 [get_clocks {port_b_link port_b_core}]
  set_clock_uncertainty -hold 0.05 [get_clocks {port_b_link port_b_core}]

  # the switch selects one clock at a time
  set_clock_groups -physically_exclusive -group port_b_link -group port_b_core

  # Scan data pins are read only while scan_en is high, which this mode holds low, so the scan
  # hops that port B's registers and lockup latches launch into link_clk's chains are false here.
  # A lockup latch on port B's tree launches on the falling edge, 5.5 ns down that tree at the slow
  # corner, and would be timed against link_clk's next edge. Shift mode times these hops at its
  # own period. The scan flush proves every SCE pin a buffered copy of scan_en.
  if { ![info exists ::env(FLOW_SCAN_EN_FREE)] } {
    set link_scan_data {}
    foreach pin [all_registers -clock {link_clk port_b_link} -data_pins] {
      if { [string match */SCD [get_full_name $pin]] } {
        lappend link_scan_data $pin
      }
    }
    set_false_path -from [get_clocks port_b_link] -to $link_scan_data
  }

  # Read data registered on port B feeds both the BIST compare (core_clk) and the framer
  # (link_clk), and port B's address and enables come from both. Only the pairing with the
  # selected clock is used, and the switch changes over only while the framer is stopped and the
  # memories are disabled. The unused pairings are bounded like any other crossing.
  foreach {launch capture} {port_b_link core_clk port_b_core link_clk core_clk port_b_link link_clk port_b_core} {
    set_max_delay $period -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}
