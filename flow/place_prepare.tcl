# Read data registers to their memory pins, then the scan chains in placement order. Both edit
# the netlist and placement before the legalizer's parasitics exist, since a netlist edit by the
# database after estimate_parasitics stops the session with EST-0104.
source $::env(FLOW_SCRIPTS)/read_registers.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/spare_cells.tcl
