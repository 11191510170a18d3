source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

set macros [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *]
set dout_pins [get_pins -of_objects $macros -filter "direction == output"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input && is_clock == 0"]

# DR7 BIST READ-BACK
puts "DR7 macro outputs to their registers, slow"
report_checks -path_delay max -scenes slow -through $dout_pins -group_path_count 1 -format end -digits 3
puts "DR7 read-back to bist_dout, slow"
report_checks -path_delay max -scenes slow -to [get_ports {bist_dout_a[*] bist_dout_b[*]}] -group_path_count 1 -format end -digits 3

# DR8 HOLD AT THE MACRO INPUTS
foreach corner {fast slow} {
  puts "DR8 hold into macro inputs, $corner"
  report_checks -path_delay min -scenes $corner -to $macro_inputs -group_path_count 3 -endpoint_path_count 1 -format end -digits 3
}

# HOLD BUFFERS
set hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
  }
}
puts "DR8 hold buffers in the layout: $hold_cells"
