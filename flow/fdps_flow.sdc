source $::env(PROJECT_DIR)/constraints/fdps_func.sdc

# RESET RELEASE AT THE SYNCHRONISER
# Capture mode times rst_n like a test input, so its release must meet removal at the synchroniser's two
# flops with no minimum delay from the tester. The flow repairs one mode, so it takes that check from capture
# and repairs it with the function's hold.
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay {*}$outside 0 [get_ports rst_n]
# scan_en is timed with the test controller's budget, as the capture mode times it, so that the repairs size
# and buffer its tree for setup and repair its hold at the scan-enable pins (flow/scan_enable_tree.tcl).
set_input_delay {*}$outside -max 3.6 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
