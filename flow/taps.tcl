source $::env(PROJECT_DIR)/flow/setup.tcl
read_stage scan

# rows stop at the halo beside a macro, and at the pin keep-out above and below it
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_PIN_KEEPOUT)

write_stage taps
