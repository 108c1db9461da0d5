source $::env(PROJECT_DIR)/flow/setup.tcl
read_stage cts
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
# both are constant in every mode, so their own paths are not timed in the flow either
set_false_path -from [get_ports {scan_en scan_mode}]
source $::env(PROJECT_DIR)/flow/grt_common.tcl

# the tree's non-default rules left global routing unable to converge near the band's north edge, so
# the clock nets keep the default width and spacing
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

set reports $::env(BUILD)/reports
file mkdir $reports
global_route -allow_congestion -verbose

# skew trim again, on global-route parasitics. A resized cell loses the estimate of its input net, which
# only a new global route restores, so each trimmed cell's offset between global-route and placement
# parasitics is taken once and the trim runs on placement parasitics with that offset added. Only the
# changed nets are routed again, since a new route of the whole die took other clock nets on detours that
# the offsets did not hold. The placement estimate is made again as a whole first, since repair_design
# refused the estimator's state after the trim otherwise (EST-0104)
source $::env(PROJECT_DIR)/flow/clock_tree.tcl
estimate_parasitics -global_routing
lassign [arrival_target $::env(CTS_TRIM_PERCENTILE)] target ceiling
set offsets [dict create]
foreach inst [trimmed_cells] {
  dict set offsets [get_full_name $inst] [trim_figures $inst]
}
estimate_parasitics -placement
foreach inst [trimmed_cells] {
  set name [get_full_name $inst]
  dict set offsets $name [lmap routed [dict get $offsets $name] placed [trim_figures $inst] {
    expr {$routed - $placed}
  }]
}
global_route -start_incremental
puts "trimmed sizes: [trim_tree $target $ceiling $offsets]"
detailed_placement
estimate_parasitics -placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/groute_congestion.rpt

# repair on global-route parasitics
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/groute_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -max_passes $::env(SETUP_REPAIR_PASSES)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/groute_congestion_timing.rpt

# antennas, with margin: the srams' inputs carry only the area that their run-time lef adds
repair_antennas -iterations 3 -ratio_margin 30
global_connect
# the last repair iteration leaves its diodes unrouted, which stops the parasitic estimate (EST-0005, cts-10)
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# the diodes load long nets past the slew limit (752 pins in groute-6), so electrical repair runs again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/groute_congestion_antennas.rpt
check_placement -verbose
global_connect
check_antennas -report_file $reports/groute_antennas.rpt

estimate_parasitics -global_routing
set_case_analysis 0 [get_ports {scan_en scan_mode}]
foreach corner $::env(CORNERS) {
  puts [format "%s on global routes: setup wns %.3f ns, tns %.3f ns; hold wns %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
report_checks -corner slow -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/groute_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.rpt
report_wire_length -net * -global_route -summary
report_design_area

write_guides $::env(BUILD)/groute.guide
write_stage groute
