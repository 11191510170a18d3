source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# CELLS
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
puts [format "placed cells %d, cell area %.0f um2" $cells $area]

# SETUP
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout cap slew} -digits 3

# HOLD
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3

# ELECTRICAL
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CONGESTION
source $::env(FLOW_DIR)/global_route.tcl
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
