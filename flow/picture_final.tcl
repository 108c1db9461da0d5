read_db [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "$::env(FINAL)/$::env(DESIGN_NAME).odb"}]
set reports $::env(BUILD)/reports

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# routed layout without fill, then a close view of an SRAM's read-port edge
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width 2400 $reports/final_layout.png
save_image -area {1150 380 1450 530} -width 1600 $reports/final_detail.png
