# clock drivers whose clock pins exceed CLOCK_SLEW_TARGET at tt_025C_1v80, on the parasitics of
# EXTRACT_SPEF; one line each in CLOCK_SLEW_LIST: instance, cell, worst slew in ns. It runs in a process
# with the typical corner alone, since a pin's slew in a session of several corners is their worst.
set views $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $views/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $::env(BUILD)/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_db $::env(EXTRACT_DB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
read_spef $::env(EXTRACT_SPEF)

set target $::env(CLOCK_SLEW_TARGET)
set gates [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ *dlclkp*"] -filter "lib_pin_name == CLK"]
set drivers [dict create]
set over 0
foreach pin [concat [all_registers -clock_pins] [get_pins {*/u_macro/clk0 */u_macro/clk1}] $gates] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= $target} continue
  incr over
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set inst [[sta::sta_to_db_pin $driver] getInst]
  set name [$inst getName]
  if {![dict exists $drivers $name] || [lindex [dict get $drivers $name] 1] < $slew} {
    dict set drivers $name [list [[$inst getMaster] getName] $slew]
  }
}
set channel [open $::env(CLOCK_SLEW_LIST) w]
dict for {name figures} $drivers {
  puts $channel [list $name {*}$figures]
}
close $channel
puts "clock slew: $over clock pins over $target ns at tt, below [dict size $drivers] drivers"
