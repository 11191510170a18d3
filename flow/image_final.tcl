source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]

gui::fit
# Cells and macros without the signal wires, so that the macros, the channels between them and the placement
# of the cells can be told apart. Fill and tap cells are left out.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width 800 $::env(REPORTS_DIR)/6_final_small.png
