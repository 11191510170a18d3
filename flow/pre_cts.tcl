source $::env(FLOW_DIR)/clock_wires.tcl
source $::env(FLOW_DIR)/clock_corridor.tcl
open_corridor
