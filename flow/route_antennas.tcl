# antennas left by the detailed router
# The filler cells come out to make room for diodes and go back in after another routing pass, for
# three rounds at most.
set round 0
while { [check_antennas] && $round < 3 } {
  remove_fillers
  repair_antennas -iterations 3
  check_placement -verbose
  detailed_route {*}$::all_args
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  source $::env(FLOW_SCRIPTS)/connect_supplies.tcl
  incr round
}
