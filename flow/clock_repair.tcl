# The flow leaves out the two generated clocks behind the port-B switch, which exclude each other
# at sign-off. With both corners in one session they take the slow corner's latency at the fast
# one, and hold repair then chased misses that no single corner has. Without them core_clk and
# link_clk both pass the switch, and their pairings at port B are timed like the other crossings.
set_propagated_clock [all_clocks]

# Exceptions of the flow alone; sign-off reads the committed constraints.
# One session holds both corners, and a forwarded clock's latency then mixes them (the fast check
# takes the slow clock). The uplink outputs are judged by sign-off, one corner at a time.
set_false_path -to [get_ports {ul_data[*] ul_valid}]

# scan_en switches only in test mode, whose shift clock has a 40 ns period
set_max_delay 40.0 -from [get_ports scan_en]

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# setup and hold on the built trees, sizing free of the cells' footprints
# A single hold pass leaves the port registers, whose clocks arrive late, so a second pass
# takes what is left.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose
if { [sta::time_sta_ui [sta::worst_slack_cmd min]] < 0.0 } {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
detailed_placement
check_placement -verbose
source $::env(FLOW_SCRIPTS)/connect_supplies.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
