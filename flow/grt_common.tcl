# routing settings shared by global and detailed routing
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment met1 $::env(GRT_ADJUST_MET1)
set_global_routing_layer_adjustment met2 $::env(GRT_ADJUST_MET2)
set_global_routing_layer_adjustment met3 $::env(GRT_ADJUST_MET3)
set_global_routing_layer_adjustment met4 $::env(GRT_ADJUST_MET4)
set_dont_use $::env(DONT_USE_CELLS)
if {$::env(PLACE_PADDING) > 0} {
  set_placement_padding -global -right $::env(PLACE_PADDING)
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
