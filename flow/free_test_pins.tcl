# The flow times shift paths at the functional period, so test_mode and scan_en are released from the
# case analysis of the function mode. Hold repair then also covers the scan chains.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
