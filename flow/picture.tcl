read_db $::env(BUILD)/place.odb
set reports $::env(BUILD)/reports

# an explicit area, since the view has no size yet in a session without a window
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
save_image -area $area -width 2400 $reports/place_layout.png

gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement ShowLegend 1
gui::set_heatmap Placement rebuild
save_image -area $area -width 2400 $reports/place_density.png
