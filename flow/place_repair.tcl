# spare cells stay where the legalizer put them
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_g* [$inst getName]] } {
    $inst setPlacementStatus FIRM
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)

# output pad drivers
# Repair leaves the net into a pad alone, and a small gate there gives the pad a slow edge that
# the pad stretches by nanoseconds at the board's load. Each output pad fed by a net of its own
# gets a buffer beside the gate that drives it. The forwarded clock's net also feeds its tree
# and is left to the tree builder.
set pad_buffers 0
foreach pad [$block getInsts] {
  if { ![string match sg13g2_IOPadOut* [[$pad getMaster] getName]] } {
    continue
  }
  set net [[$pad findITerm c2p] getNet]
  if { [llength [$net getITerms]] != 2 } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  set location [$driver getLocation]

  # the uplink outputs' delay cells are held as drawn, and only for this insertion let go
  set held [$driver isDoNotTouch]
  $driver setDoNotTouch 0
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
    -buffer_name [$pad getName]_drive -net_name [$pad getName]_drive \
    -location [list [expr { [lindex $location 0] / double($dbu) }] [expr { [lindex $location 1] / double($dbu) }]]
  $driver setDoNotTouch $held
  incr pad_buffers
}
utl::info FLW 33 "$pad_buffers output pads driven by a buffer"

# setup repair on the legal placement
# Hold waits for the clock tree, since ideal clocks show only the port and macro hold times.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

detailed_placement
check_placement -verbose

source $::env(FLOW_SCRIPTS)/connect_supplies.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
