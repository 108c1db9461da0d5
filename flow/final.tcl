source $::env(PROJECT_DIR)/flow/setup.tcl
read_stage $::env(FINAL_FROM)

# filler cells, supplies, then the hand-off database and DEF before extraction, which drops the router's
# patches
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

source $::env(PROJECT_DIR)/flow/rename_nets.tcl
rename_nets_apart

set block [ord::get_db_block]
set final $::env(FINAL)
file mkdir $final
write_db $final/$::env(DESIGN_NAME).odb
write_def $final/$::env(DESIGN_NAME).def
set physical [list {*}$::env(FILL_CELLS) {*}$::env(DECAP_CELLS) sky130_fd_sc_hd__tapvpwrvgnd_1]
write_verilog $final/$::env(DESIGN_NAME).v -remove_cells $physical

# parasitics, one file from the kit's extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final/$::env(DESIGN_NAME).spef

# timing on extracted parasitics at every corner of CORNERS, functional mode
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
foreach file [expr {[info exists ::env(EXTRA_SDC)] ? $::env(EXTRA_SDC) : ""}] {
  read_sdc $::env(PROJECT_DIR)/$file
}
read_spef $final/$::env(DESIGN_NAME).spef
set reports $::env(BUILD)/reports
foreach corner $::env(CORNERS) {
  puts [format "%s extracted: setup wns %.3f ns, tns %.3f ns; hold wns %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
report_checks -corner slow -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/final_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $reports/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_design_area
