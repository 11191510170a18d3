name,figure,value
fdps,bench_block_cycles,567
fdps,bench_latency_cycles,575
fdps,cell_area_um2,738615
fdps,core_area_um2,3.05124e+06
fdps,die_area_um2,3.12973e+06
fdps,excepted_endpoints,6
fdps,exceptions,8
fdps,hold_slack_ns,0.051665
fdps,max_delays_ns,7.14
fdps,period_ns,7.14
fdps,power_mw,88.6928
fdps,setup_slack_ns,0.316843
fdps,synth_cells,43048
fdps,timed_endpoints,46706
fdps,wire_length_um,3.7825e+06
