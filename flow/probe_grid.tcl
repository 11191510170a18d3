# Probe of the macro supply pin check (check_grid.tcl) on a floorplan that breaks it: the floorplan's own
# grid, with the macro grid's Metal5 straps 200 um apart instead of 40, so that no strap crosses the upper
# supply pins of an SRAM. The probe passes only if the check stops that floorplan with FLW 930.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_3_floorplan_tapcell.odb 2_1_floorplan.sdc

set file [open $::env(PDN_TCL)]
set grid [read $file]
close $file
if {[regsub -- {-layer Metal5 -width 2.0 -spacing 2.0 -pitch 40.0 -offset 8.0} $grid \
       {-layer Metal5 -width 2.0 -spacing 2.0 -pitch 200.0 -offset 60.0} grid] != 1} {
  utl::error FLW 939 "Probe: the macro grid's Metal5 straps are not found in $::env(PDN_TCL)."
}
eval $grid
pdngen

if {![catch {source $::env(POST_PDN_TCL)} message]} {
  utl::error FLW 939 "Probe: the supply checks passed a floorplan whose macro grid misses SRAM supply pins."
}
if {![string match {*FLW-0930*} $message]} {
  utl::error FLW 939 "Probe: the supply checks stopped with another message: $message"
}
puts "probe: the supply checks stopped the broken floorplan as they must: $message"
