source $::env(PROJECT_DIR)/flow/setup.tcl
read_stage route
source $::env(PROJECT_DIR)/flow/grt_common.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
# both are constant in every mode, so their own paths are not timed in the flow either
set_false_path -from [get_ports {scan_en scan_mode}]

# parasitics extracted from the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(BUILD)/repair_before.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
proc repair_report {label} {
  foreach corner $::env(CORNERS) {
    puts [format "%s, %s: setup wns %.3f ns, tns %.3f ns; hold wns %.3f ns" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min]]
  }
  report_check_types -max_slew -max_capacitance -violators
}
repair_report "before repair"

# cells as they stand, so that only new and resized cells move
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# antennas on the detailed wires: diodes beside the gates, before timing repair, so that repair sees their
# load and the die is routed in detail once for both; the wires of these nets stay, and detailed routing
# joins the diodes to them
set reports $::env(BUILD)/reports
file mkdir $reports
check_antennas -report_file $reports/repair_antennas_before.rpt
repair_antennas -ratio_margin $::env(ANTENNA_MARGIN_ROUTED)
set diodes {}
foreach inst [$block getInsts] {
  if {![info exists before([$inst getName])]} {
    lappend diodes [$inst getName]
  }
}
puts "repair: [llength $diodes] diodes on the detailed wires"

# slew and capacitance, then setup and hold, on the extracted parasitics
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin 0.02 -max_passes $::env(SETUP_REPAIR_PASSES)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_report "after repair, on the extracted parasitics and estimates for new wires"

# legalize the new and resized cells alone
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } elseif {[lsearch -exact $diodes $name] < 0} {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] && ![string match TAP_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# the wires of every net on a new, resized or moved cell are routed again; a diode alone keeps its net's wire
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 1] ne [$inst getLocation] && [lsearch -exact $changed $inst] < 0} {
    lappend changed $inst
  }
}
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "repair: [llength $changed] cells added or resized, [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/repair_congestion.rpt
global_connect

detailed_route -output_drc $reports/repair_drc.rpt \
  -droute_end_iter $::env(DROUTE_END_ITERATION) -drc_report_iter_step 1 -verbose 1
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas -ratio_margin $::env(ANTENNA_MARGIN_ROUTED)
  global_connect
  detailed_route -output_drc $reports/repair_drc.rpt \
    -droute_end_iter $::env(DROUTE_END_ITERATION) -verbose 1
  incr round
}
check_antennas -report_file $reports/repair_antennas.rpt
if {![design_is_routed]} {
  error "nets are left unrouted"
}

write_stage repair
