source $::env(PROJECT_DIR)/flow/setup.tcl
read_stage place
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# congestion estimate on the placed database, before the clock tree
set reports $::env(BUILD)/reports
file mkdir $reports
global_route -congestion_report_file $reports/groute_congestion.rpt -allow_congestion -verbose
report_wire_length -net * -global_route -summary

estimate_parasitics -global_routing
set wns [sta::worst_slack -corner slow -max]
puts [format "setup at ss_100C_1v60 on global routes: wns %.3f ns" $wns]

write_stage groute
