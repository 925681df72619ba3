# Each corner gets a session of its own, because a forwarded clock's latency mixes the corners of
# one session. The committed constraints are read as sign-off reads them, with scan_en held low in
# the functional mode, since the stage's copy holds the flow's own exceptions and lacks the port-B
# clocks.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
if { ![string match 3_* $stage] } {
  set ::clock_tree_built 1
}
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
set mode [expr { [env_var_exists_and_non_empty REPORT_MODE] ? $::env(REPORT_MODE) : "func" }]
if { $mode == "shift" } {
  read_sdc $::env(SHIFT_SDC_FILE)
} else {
  read_sdc $::env(SDC_FILE)
}
if { ![string match 3_* $stage] } {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
set corner [lindex $::env(CORNERS) 0]

# parasitics as far as the stage has wires
if { [file exists $::env(RESULTS_DIR)/$stage.spef] } {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} elseif { [string match 5_* $stage] && [grt::have_routes] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# placed cells without pads, macros and fillers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] || [$master isFiller] } {
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu }]
  if { [string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]] } {
    incr buffers
  }
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_clock_skew

puts [format "stage %s %s %s: setup %.3f ns (total %.2f), hold %.3f ns (total %.2f), %d cells (%d buffers and delay cells), %.3f mm2 of cells" \
  $stage $mode $corner $setup $setup_total $hold $hold_total $cells $buffers [expr { $cell_area / 1e6 }]]

# detailed routing starts only from a global route that nearly meets timing
if { $stage == "5_1_grt" && $mode == "func" } {
  set verdict [expr { $setup >= $::env(ROUTE_GATE_SETUP_NS) && $hold >= $::env(ROUTE_GATE_HOLD_NS) ? "PASS" : "FAIL" }]
  puts "route gate $corner: $verdict (setup at least $::env(ROUTE_GATE_SETUP_NS) ns, hold at least $::env(ROUTE_GATE_HOLD_NS) ns)"
}
