# Spare cells stay where detailed placement put them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# The stage script sources the platform's parasitics after loading; the flow's own apply again.
source $::env(LAYER_PARASITICS_FILE)
source $::env(FLOW_DIR)/scan_enable_tree.tcl
detailed_placement
# Setup repair with placement parasitics, so that the tree starts from a placement near timing.
# Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
utl::info FLW 960 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
