# Timing repair and the antenna diodes load nets again after repair_design. In run 06 that left 64 slew,
# 7 fanout and 8 capacitance misses at the end of global routing. One more pass clears them before detailed
# routing.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_guides $::env(RESULTS_DIR)/route.guide
