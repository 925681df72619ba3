# Shift-mode hold gets a pass of its own on the tree stage's database, because the tester drives the
# scan and test inputs against the core clock pad with no hold margin and the functional constraints
# cannot see these paths. Only test paths are repaired, so the later reports still read functional
# slack.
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
