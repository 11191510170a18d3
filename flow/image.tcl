source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width 1600 $::env(REPORTS_DIR)/3_place.png

gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
save_image -area $area -width 1600 $::env(REPORTS_DIR)/3_place_grid.png
