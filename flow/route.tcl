source $::env(PROJECT_DIR)/flow/setup.tcl
read_stage groute
source $::env(PROJECT_DIR)/flow/grt_common.tcl
if {![grt::have_routes]} {
  error "the database holds no global routes"
}

set reports $::env(BUILD)/reports
file mkdir $reports
proc route_markers {report} {
  set count 0
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
      incr count
    }
  }
  close $channel
  return $count
}
# a marker report after every pass, so that a stopped run still shows its trend
detailed_route -output_drc $reports/route_drc.rpt -output_maze $reports/route_maze.log \
  -droute_end_iter $::env(DROUTE_END_ITERATION) -drc_report_iter_step 1 -verbose 1
set markers [route_markers $reports/route_drc.rpt]
puts "detailed routing: $markers markers"

# antennas that detailed routing leaves are repaired in the repair stage, together with timing, so that
# the die is routed in detail only once more (an antenna round here cost route-6 as much as the route)
check_antennas -report_file $reports/route_antennas.rpt
report_design_area
if {![design_is_routed]} {
  # kept apart for a look at the unrouted nets, since make drops a failed stage's output
  write_stage route_unrouted
  error "nets are left unrouted"
}

write_stage route
