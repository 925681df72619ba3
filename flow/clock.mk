# clock tree
# The Liberty fanout limit of 8 binds the tree too, leaves included.
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
# No clock net gets the tree builder's wider spacing, because the memories' buses fill the
# horizontal tracks of the channels that the subtrees run along. The core clock trunk has its own
# rule.
# The tree builder runs without obstructions, because it takes each line memory block with its
# channel as one obstruction and moves the channel's buffers out of the core. The legalizer moves
# the few buffers that land on a macro.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -buf_list {$(CTS_BUF_LIST)} -no_obstruction_aware \
  -apply_ndr none
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_prepare.tcl

# timing repair once the tree is built, against the full constraints
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_repair.tcl
export HOLD_SLACK_MARGIN = 0.1
