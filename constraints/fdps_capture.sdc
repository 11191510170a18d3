# CLOCK
# Capture runs at the shift rate of 25 MHz.
create_clock -name clk_core -period 40 [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk_core]
}

# MODE
# In capture the clock gates are open and the reset synchroniser is bypassed.
set_case_analysis 1 [get_ports test_mode]
# scan_en is left free here, so that its tree to every scan-enable pin is timed in one mode, at the shift rate
# and with the test controller's budget. The paths of both of its states are then timed.

# DRIVERS AND LOADS
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set bist_inputs [get_ports {bist_en bist_sel[*] bist_a_* bist_b_*}]
set bist_outputs [get_ports {bist_dout_a[*] bist_dout_b[*]}]
set test_inputs [get_ports {scan_in[*] scan_en}]
set test_outputs [get_ports {scan_out[*]}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 $stream_outputs
set_load 0.020 $bist_outputs
set_load 0.020 $test_outputs

# DESIGN RULES
# The kit's Liberty sets a default fanout limit of 8. Stated here, repair_design repairs it too.
set_max_fanout 8 [current_design]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# STREAM INTERFACES
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 2.9 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 2.9 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# BIST INTERFACE
set_input_delay {*}$outside -max 3.6 $bist_inputs
set_input_delay {*}$outside -min 0 $bist_inputs
set_output_delay {*}$outside -max 3.6 $bist_outputs
set_output_delay {*}$outside -min 0 $bist_outputs

# SCAN PORTS
# The scan ports come from the same test controller as BIST and share its budget.
set_input_delay {*}$outside -max 3.6 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 3.6 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# RESET
# In test mode rst_n bypasses the synchroniser and reaches every flop, so the tester drives it like the other test pins.
set_input_delay {*}$outside -max 3.6 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
