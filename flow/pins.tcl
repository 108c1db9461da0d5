source $::env(PROJECT_DIR)/flow/setup.tcl
read_stage floorplan

source $::env(PROJECT_DIR)/flow/pin_sides.tcl
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) -min_distance 2

write_stage pins
