source $::env(PROJECT_DIR)/flow/setup.tcl
read_stage $::env(ANTENNA_INPUT)
source $::env(PROJECT_DIR)/flow/grt_common.tcl
source $::env(PROJECT_DIR)/flow/droute.tcl
set block [ord::get_db_block]
set reports $::env(BUILD)/reports
file mkdir $reports

# antennas that the last full detailed route leaves: diodes on the detailed wires, with every cell that is
# already placed locked, so that the legalization inside repair_antennas places the diodes alone and moves
# no cell under the kept wires; the router then joins the diodes to the wires of their nets, which stay.
# repair2 placed 2,497 diodes on the wires of the route before it and routed the die again along the same
# global routes, and still left 133 nets over the rule, most of them without a diode and routed otherwise
# than before; here the wires that the diodes are sized for are the ones that stay.
proc lock_placed {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

set round 0
set violations [check_antennas -report_file $reports/antenna_before.rpt]
while {$violations > 0 && $round < $::env(ANTENNA_ROUNDS)} {
  incr round
  set before [llength [$block getInsts]]
  set locked [lock_placed]
  repair_antennas -ratio_margin $::env(ANTENNA_MARGIN_ROUTED)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  puts "antenna: round $round, $violations nets over the rule, [expr {[llength [$block getInsts]] - $before}] diodes"
  droute_incremental $reports/antenna_drc.rpt
  set violations [check_antennas -report_file $reports/antenna_round$round.rpt]
}
puts "antenna: $violations nets over the rule after $round rounds"
check_antennas -report_file $reports/antenna.rpt
if {![design_is_routed]} {
  error "nets are left unrouted"
}
write_stage antenna
