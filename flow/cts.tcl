source $::env(PROJECT_DIR)/flow/setup.tcl
read_stage place
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
if {$::env(PLACE_PADDING) > 0} {
  set_placement_padding -global -right $::env(PLACE_PADDING)
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# trees for trig_clk (flops, clock gates, sram clock pins) and fab_clk
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -sink_clustering_buffer $::env(CTS_LEAF_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

# the tree builder gives every gated net its own tree of root and leaf buffers, three clkbuf_16 for a gate's
# eight registers, which packed the register file's column channel to 95% (cts-5); buffers that drive a few
# sinks close by are taken down to a small buffer
set block [ord::get_db_block]
set small [lindex [get_lib_cells */$::env(CTS_SMALL_BUFFER)] 0]
set resized 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] eq $::env(CTS_SMALL_BUFFER)} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set net [$output getNet]
  set sinks [expr {[llength [$net getITerms]] - 1}]
  set box [$net getTermBBox]
  set span [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
  if {$sinks <= $::env(CTS_SMALL_FANOUT) && $span < $::env(CTS_SMALL_SPAN)} {
    replace_cell [$inst getName] $small
    incr resized
  }
}
puts "clock buffers taken down to $::env(CTS_SMALL_BUFFER): $resized"

# trig_clk's port net reaches the roots of every tree and gate across the band, which the port's assumed
# driver took to a 1.46 ns slew (cts-2), so a root buffer at the pin takes the net over
set box [[$block findBTerm trig_clk] getBBox]
insert_buffer -net trig_clk -buffer_cell $::env(CTS_ROOT_BUFFER) -buffer_name trig_clk_port_buffer \
  -net_name trig_clk_root -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
detailed_placement

# port budgets follow the tree: source the constraints again with the tree built
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
# the test inputs stay free in the flow, so that shift paths get hold repair too
unset_case_analysis [get_ports {scan_en scan_mode}]
# both are constant in every mode, so their own paths are not timed in the flow either
set_false_path -from [get_ports {scan_en scan_mode}]
estimate_parasitics -placement

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin 0.05 -max_passes $::env(SETUP_REPAIR_PASSES)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

set reports $::env(BUILD)/reports
file mkdir $reports
estimate_parasitics -placement
set_case_analysis 0 [get_ports {scan_en scan_mode}]
foreach corner $::env(CORNERS) {
  puts [format "%s: setup wns %.3f ns, tns %.3f ns; hold wns %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
report_clock_skew > $reports/cts_skew.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/cts_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $reports/cts_hold_paths.rpt
report_design_area

write_stage cts
