# Hold repair in shift mode, after the functional repair of the tree stage
# The tester drives the scan inputs and the other test inputs against the core clock pad with no
# hold margin, while the chains' first flops take their branch's full latency (hold -2.98 ns at
# the slow corner in the release run). The functional constraints cannot see these paths, so the
# shift constraints get a hold pass of their own here, on the tree stage's database. The paths
# repaired here are test paths only (the scan inputs to SCD pins, rst_n to the reset bypass and
# the tester's other inputs), which functional mode does not time or times as crossings; the tree
# stage's report and the global route's gate read functional slack after this pass.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -min
report_tns -min
report_worst_slack -max

set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
source $::env(FLOW_SCRIPTS)/connect_supplies.tcl

estimate_parasitics -placement
report_worst_slack -min
report_tns -min
report_worst_slack -max
write_db $::env(RESULTS_DIR)/4_cts.odb
