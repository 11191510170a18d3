# CLOCK
create_clock -name clk_core -period 7.14 [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk_core]
}

# MODE
# Scan is off in function. test_mode low leaves the clock gates and the reset synchroniser in their functional state.
set_case_analysis 0 [get_ports test_mode]
# Scan is off in function. scan_en low keeps every scan flop on its D input.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tuser s_axis_tlast s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set bist_inputs [get_ports {bist_en bist_sel[*] bist_a_* bist_b_*}]
set bist_outputs [get_ports {bist_dout_a[*] bist_dout_b[*]}]
set test_inputs [get_ports {scan_in[*]}]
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
# The chains are idle in function, but their ports come from the same test controller as BIST and keep its budget.
set_input_delay {*}$outside -max 3.6 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 3.6 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# RESET
# rst_n is asynchronous and only reaches the reset synchroniser here. Its delay to the synchroniser is bounded to one period instead of a recovery check against clk_core.
set_max_delay 7.14 -ignore_clock_latency -from [get_ports rst_n]
# The synchroniser takes the release of rst_n at any clock phase, so the hold side of the bound above has no meaning.
set_false_path -hold -from [get_ports rst_n]
