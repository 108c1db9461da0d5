source $::env(PROJECT_DIR)/flow/setup.tcl
read_stage place
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $::env(PROJECT_DIR)/flow/grt_common.tcl

# congestion and timing estimate by global routing of the placed database, with ideal clocks
set reports $::env(BUILD)/reports
file mkdir $reports
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
puts [format "setup at ss_100C_1v60 on global routes, ideal clocks: wns %.3f ns, tns %.3f ns" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]]
report_checks -corner slow -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
  > $reports/congestion_paths.rpt
report_checks -corner slow -path_delay max -group_path_count 1000 -sort_by_slack -format end \
  > $reports/congestion_endpoints.rpt
