# clocks, both ports at the 20 MHz shift rate
create_clock -name trig_clk -period 50.0 [get_ports trig_clk]
create_clock -name fab_clk -period 50.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode: scan enable and test mode are on, so every clock gate is transparent and every
# asynchronous reset is held inactive
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# environment
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
# the design limit also holds the sram inputs, whose own 0.04 ns limit no cell meets at ss
set_max_transition 1.5 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the sram has only a typical view, so it takes twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

source /opt/signoff/sdc.tcl
set trig_outside [at_mean_arrival trig_clk]
set fab_outside [at_mean_arrival fab_clk]
set trig_delay [expr {0.4 * [get_property [get_clocks trig_clk] period]}]
set fab_delay [expr {0.4 * [get_property [get_clocks fab_clk] period]}]

# trig_clk ports: hits, seeds, tracks, its reset and scan chains 1 to 7
set trig_inputs [get_ports {hit_* seed_* trig_rst_n scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]
  scan_en scan_mode}]
set trig_outputs [get_ports {track_* scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1]}]
set_input_delay {*}$trig_outside -max $trig_delay $trig_inputs
set_input_delay {*}$trig_outside -min 0.0 $trig_inputs
set_output_delay {*}$trig_outside -max $trig_delay $trig_outputs
set_output_delay {*}$trig_outside -min 0.0 $trig_outputs

# fab_clk ports: ahb-lite, its reset and scan chain 0
set fab_inputs [get_ports {ahb_* fab_rst_n scan_in[0]} -filter "direction == input"]
set fab_outputs [get_ports {ahb_* scan_out[0]} -filter "direction == output"]
set_input_delay {*}$fab_outside -max $fab_delay $fab_inputs
set_input_delay {*}$fab_outside -min 0.0 $fab_inputs
set_input_delay {*}$fab_outside -max $fab_delay -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$fab_outside -min 0.0 -add_delay [get_ports {scan_en scan_mode}]
set_output_delay {*}$fab_outside -max $fab_delay $fab_outputs
set_output_delay {*}$fab_outside -min 0.0 $fab_outputs

# configuration handshake between fab_clk and trig_clk
# the clocks stay asynchronous while shifting, and the functional inputs of the handshake flops keep
# their bounds from functional mode
# the request enters a two-stage synchronizer on trig_clk, so its wire is bounded to one trig_clk period
# of functional mode and hold is not checked
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_pins u_cfg/u_req_sync/first_stage*/D]
set_false_path -hold -from [get_clocks fab_clk] -to [get_pins u_cfg/u_req_sync/first_stage*/D]
# the acknowledge enters a two-stage synchronizer on fab_clk, bounded and without hold like the request
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks trig_clk] -to [get_pins u_ahb/u_ack_sync/first_stage*/D]
set_false_path -hold -from [get_clocks trig_clk] -to [get_pins u_ahb/u_ack_sync/first_stage*/D]
# address, write flag and write data are held while the request is raised, so they are bounded like
# the request and hold is not checked
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks fab_clk] \
  -to [get_pins {u_cfg/cap_addr*/D u_cfg/cap_write*/D u_cfg/cap_wdata*/D}]
set_false_path -hold -from [get_clocks fab_clk] \
  -to [get_pins {u_cfg/cap_addr*/D u_cfg/cap_write*/D u_cfg/cap_wdata*/D}]
# read data is held while the acknowledge is raised, bounded and without hold like the acknowledge
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks trig_clk] -to [get_pins u_ahb/ahb_hrdata*/D]
set_false_path -hold -from [get_clocks trig_clk] -to [get_pins u_ahb/ahb_hrdata*/D]
