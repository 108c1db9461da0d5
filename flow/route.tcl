source $::env(PROJECT_DIR)/flow/setup.tcl
read_stage groute
source $::env(PROJECT_DIR)/flow/grt_common.tcl
if {![grt::have_routes]} {
  error "the database holds no global routes"
}

set reports $::env(BUILD)/reports
file mkdir $reports
detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log \
  -droute_end_iter $::env(DROUTE_END_ITERATION) -verbose 1

# antennas that detailed routing left: diodes, then route again, at most three rounds
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas -ratio_margin 30
  global_connect
  detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log \
    -droute_end_iter $::env(DROUTE_END_ITERATION) -verbose 1
  incr round
}
check_antennas -report_file $reports/route_antennas.rpt
if {![design_is_routed]} {
  error "nets are left unrouted"
}
report_design_area

write_stage route
