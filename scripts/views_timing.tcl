foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design nerine

# constraints as sign-off reads them: port-B clocks of the built tree, scan_en held low
set ::clock_tree_built 1
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
read_spef $::env(VIEWS_SPEF)

report_parasitic_annotation
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if { abs($setup) > 1e6 || abs($hold) > 1e6 } {
  puts "FAIL: no constrained path"
  exit 1
}
puts [format "views timing: setup %.3f ns, hold %.3f ns, %d instances, %d clocks" $setup $hold \
  [llength [get_cells -hierarchical *]] [llength [all_clocks]]]

# worst slack of each group of signal ports, as the board read-back of the timing models gives it
proc group_slack { direction ports delay } {
  set slacks [lmap path_end [find_timing_paths -$direction [get_ports $ports] -path_delay $delay] {
    get_property $path_end slack
  }]
  if { $slacks == {} } {
    return none
  }
  return "[format %.3f [tcl::mathfunc::min {*}$slacks]] ns"
}

foreach {group direction ports} {
  adc from {adc_data[*] adc_frame}
  downlink from {dl_data[*] dl_strobe}
  uplink to {ul_data[*] ul_valid}
  straps from {strap[*]}
  reset from rst_n
} {
  puts "views timing ports $group: setup [group_slack $direction $ports max], hold [group_slack $direction $ports min]"
}
