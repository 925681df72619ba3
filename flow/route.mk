# Global route, then the flow's own timing repair on its parasitics, antennas and the core clock
# trunk's Metal5 guides. The stock antenna pass would come before the repair.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_capacity.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_repair.tcl

# Detailed routing starts only from a global route that nearly meets timing at both corners.
# Overflow stops the global router itself.
export ROUTE_GATE_SETUP_NS ?= -0.5
export ROUTE_GATE_HOLD_NS ?= -0.1

# Filler cells go in before detailed routing, and decap cells break Metal1 spacing here. Antennas
# are repaired on the global route, since a full row leaves no site for a diode afterwards.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_fill.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_antennas.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# post-route ECO rounds extract with the kit's own rules, as sign-off does
export ECO_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
