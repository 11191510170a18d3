name,figure,value
fdps,bench_block_cycles,567
fdps,bench_latency_cycles,575
fdps,cell_area_um2,772016
fdps,core_area_um2,3.05124e+06
fdps,die_area_um2,3.12973e+06
fdps,excepted_endpoints,6
fdps,exceptions,9
fdps,hold_slack_ns,0.03604
fdps,max_delays_ns,7.14
fdps,period_ns,7.14
fdps,power_mw,113.771
fdps,setup_slack_ns,0.164586
fdps,synth_cells,42957
fdps,timed_endpoints,41010
fdps,wire_length_um,3.80966e+06
