# Hand-off views of one corner. A timing model is written in a session with only its own corner loaded,
# because with several corners the fast model takes the slow clock-to-output and hides hold at the top.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The chip brings its own drivers, so the model leaves out the SDC's driving cells.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

set views $::env(VIEWS_DIR)
file mkdir $views
write_timing_model $views/fdps_$::env(CORNERS).lib
if {$::env(CORNERS) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/fdps.lef
}
