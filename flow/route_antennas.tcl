# Antennas that the detailed router's own wiring leaves
# The repair on the global route keeps a margin, but the router still runs some long segments on
# Metal2 and Metal3 below the diodes (26 nets up to a ratio of 480 against 200 in one run). The
# filler cells come out to make room for diodes and go back in after another routing pass.
# One round took 26 nets to 1 in 8 minutes. After the ECO's second routing two rounds left one net
# (31, 2, 1 in the trial), so there are three at most.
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
