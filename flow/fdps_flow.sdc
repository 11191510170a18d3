source $::env(PROJECT_DIR)/constraints/fdps_func.sdc

# RESET RELEASE AT THE SYNCHRONISER
# Capture mode times rst_n like a test input, so its release must meet removal at the synchroniser's two
# flops with no minimum delay from the tester. The flow repairs one mode, so it takes that check from capture
# and repairs it with the function's hold.
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay {*}$outside 0 [get_ports rst_n]
