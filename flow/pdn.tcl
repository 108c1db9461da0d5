source $::env(PROJECT_DIR)/flow/setup.tcl
read_stage taps

# supplies
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cell area, block supply pins on the met5 straps
define_pdn_grid -name core -pins met5
add_pdn_stripe -grid core -layer met1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(STRAP_WIDTH) -pitch $::env(MET4_STRAP_PITCH) \
  -offset [expr {$::env(MET4_STRAP_PITCH) / 2}]
add_pdn_stripe -grid core -layer met5 -width $::env(STRAP_WIDTH) -pitch $::env(MET5_STRAP_PITCH) \
  -offset [expr {$::env(MET5_STRAP_PITCH) / 2}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# the srams' met1, met2 and met4 obstructions keep rails and met4 straps out of their halo,
# so only met5 crosses them, joined to their met4 supply pins by via4
set halo $::env(MACRO_HALO)
define_pdn_grid -name sram -macro -cells $::env(SRAM) -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_stage pdn
