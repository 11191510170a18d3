source $::env(FLOW_DIR)/early_macro_clock.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/balance_tree.tcl

# Port budgets count from the mean clock arrival, which exists only once the tree is built and balanced.
set ::clock_tree_built 1
read_sdc $::env(FDPS_SDC)
source $::env(FLOW_DIR)/free_test_pins.tcl

source $::env(FLOW_DIR)/reset_tree.tcl
source $::env(FLOW_DIR)/clock_corridor.tcl
close_corridor
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
