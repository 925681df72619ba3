# Slew, capacitance and setup repair on global route parasitics
# The stock repair here keeps each cell's footprint, so the flow runs its own with free sizing,
# then legalization and an incremental route of the nets that changed. Without the design repair
# the long nets to the northwest block went unbuffered and lost 2 to 3 ns once routed and
# extracted (B_ADDR, A_BIST_MEN at -3.25 ns, slow corner). Buffer removal stays off, since it
# takes out the hold buffers of the tree stage.
# Hold gets a last pass here for what the routed clock branches change. Before the memory
# channels had clock entries of their own, the branches differed from the placement estimate by
# up to 0.9 ns at the fast corner and a hold pass on the router's parasitics crawled (ten moves a
# minute on 684 endpoints).
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Each repair legalizes its buffers as it goes, within 500 sites and 100 rows. A long-wire buffer
# that lands over the middle of a memory block flush with the core edge is farther than that from
# any free row (wire7618 at y = 2419 um over the northwest block stopped the design repair with
# DPL-0036), so the flow legalizes with a wider reach and lets the repair go on.
proc repair_with_reach { args } {
  for { set round 1 } { $round <= 5 } { incr round } {
    if { ![catch { {*}$args } message] } {
      return
    }
    if { ![string match *DPL-0036* $message] || $round == 5 } {
      error $message
    }
    utl::warn FLW 61 "[lindex $args 0] round $round stopped in legalization, legalized with a wider reach"
    detailed_placement -max_displacement {3000 500}
  }
}

# Two rounds, each on the routes that the round before left. Legalization and the new routes of
# the repaired nets moved other nets off the paths that the repair had seen: after one round the
# release run read -1.78 ns on an NCO net of 0.35 pF that the repair had not flagged.
foreach round {1 2} {
  if { $round > 1 } {
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min
  }
  repair_with_reach repair_design -verbose
  repair_with_reach repair_timing -setup -setup_margin 0.3 -skip_buffer_removal -repair_tns 100 -verbose
  repair_with_reach repair_timing -hold -hold_margin 0.05 -verbose

  global_route -start_incremental
  detailed_placement -max_displacement {3000 500}
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_$round.rpt
}

# Antennas come last: timing repair after them stops with EST-0104 (inconsistent parasitics
# state). The margin leaves room for the detailed router's own wiring, since the filler cells
# leave no space for diodes after it. With a margin of 20%, 26 nets ended up to 1.5 times over
# the limit once detail routed.
repair_antennas -iterations 5 -ratio_margin 50
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
source $::env(FLOW_SCRIPTS)/connect_supplies.tcl

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

source $::env(FLOW_SCRIPTS)/trunk_guides.tcl
