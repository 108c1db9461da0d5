source $::env(PROJECT_DIR)/flow/setup.tcl
read_stage scan

tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

write_stage taps
