# Timing repair and the antenna diodes load nets again after the stage's repairs. In run 06 that left 64
# slew, 7 fanout and 8 capacitance misses at the end of global routing, and in run 08 a clock-gate enable
# that had met setup missed it by 0.59 ns behind a diode. One more round of both repairs clears them before
# detailed routing.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_guides $::env(RESULTS_DIR)/route.guide
