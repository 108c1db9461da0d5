# clocks
create_clock -name trig_clk -period 12.0 [get_ports trig_clk]
create_clock -name fab_clk -period 20.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode: scan shift and test mode are off, so clock gates and resets work normally
set_case_analysis 0 [get_ports {scan_en scan_mode}]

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

# hits and seeds
set_input_delay {*}$trig_outside -max 4.8 [get_ports {hit_* seed_*}]
set_input_delay {*}$trig_outside -min 0.0 [get_ports {hit_* seed_*}]

# tracks
set_output_delay {*}$trig_outside -max 6.6 [get_ports track_*]
set_output_delay {*}$trig_outside -min 0.0 [get_ports track_*]

# ahb-lite
set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$fab_outside -max 9.0 $ahb_inputs
set_input_delay {*}$fab_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fab_outside -max 9.0 $ahb_outputs
set_output_delay {*}$fab_outside -min 0.0 $ahb_outputs

# scan, chain 0 on fab_clk and chains 1 to 7 on trig_clk; enable and mode reach both domains
set trig_scan_delay [expr {0.4 * [get_property [get_clocks trig_clk] period]}]
set fab_scan_delay [expr {0.4 * [get_property [get_clocks fab_clk] period]}]
set trig_scan_in [get_ports {scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1] scan_en scan_mode}]
set trig_scan_out [get_ports {scan_out[7] scan_out[6] scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1]}]
set_input_delay {*}$trig_outside -max $trig_scan_delay $trig_scan_in
set_input_delay {*}$trig_outside -min 0.0 $trig_scan_in
set_output_delay {*}$trig_outside -max $trig_scan_delay $trig_scan_out
set_output_delay {*}$trig_outside -min 0.0 $trig_scan_out
set_input_delay {*}$fab_outside -max $fab_scan_delay [get_ports {scan_in[0]}]
set_input_delay {*}$fab_outside -min 0.0 [get_ports {scan_in[0]}]
set_input_delay {*}$fab_outside -max $fab_scan_delay -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$fab_outside -min 0.0 -add_delay [get_ports {scan_en scan_mode}]
set_output_delay {*}$fab_outside -max $fab_scan_delay [get_ports {scan_out[0]}]
set_output_delay {*}$fab_outside -min 0.0 [get_ports {scan_out[0]}]

# asynchronous resets
# both resets are asserted asynchronously and released through reset_sync, so only a bound on the
# wire to the synchronizers is kept and hold is not checked
set_max_delay 12.0 -ignore_clock_latency -from [get_ports {trig_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {trig_rst_n fab_rst_n}]

# configuration handshake between fab_clk and trig_clk
# the request is asynchronous to trig_clk and enters a two-stage synchronizer, so its wire is bounded
# to one trig_clk period and hold is not checked
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_pins u_cfg/u_req_sync/first_stage*/D]
set_false_path -hold -from [get_clocks fab_clk] -to [get_pins u_cfg/u_req_sync/first_stage*/D]
# the acknowledge enters a two-stage synchronizer on fab_clk, bounded and without hold like the request
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks trig_clk] -to [get_pins u_ahb/u_ack_sync/first_stage*/D]
set_false_path -hold -from [get_clocks trig_clk] -to [get_pins u_ahb/u_ack_sync/first_stage*/D]
# address, write flag and write data are held from before the request rises until the acknowledge is
# seen, and are captured at least two trig_clk edges after the request; one trig_clk period bounds their
# skew against the request, and they cannot change at the capture, so hold is not checked
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks fab_clk] \
  -to [get_pins {u_cfg/cap_addr*/D u_cfg/cap_write*/D u_cfg/cap_wdata*/D}]
set_false_path -hold -from [get_clocks fab_clk] \
  -to [get_pins {u_cfg/cap_addr*/D u_cfg/cap_write*/D u_cfg/cap_wdata*/D}]
# read data is loaded with the acknowledge and held until the next request, and is captured at least
# two fab_clk edges later; one trig_clk period bounds its skew against the acknowledge, and hold is not checked
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks trig_clk] -to [get_pins u_ahb/ahb_hrdata*/D]
set_false_path -hold -from [get_clocks trig_clk] -to [get_pins u_ahb/ahb_hrdata*/D]
