# The read-data registers are released to the legaliser once the placer has built around them.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 943 "Released $released cells held through global placement."

source $::env(FLOW_DIR)/scan_stitch.tcl
# Spares come after the chains, so that no chain takes a spare flop.
source $::env(FLOW_DIR)/spares.tcl
