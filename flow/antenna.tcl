source $::env(PROJECT_DIR)/flow/setup.tcl
read_stage $::env(ANTENNA_INPUT)
source $::env(PROJECT_DIR)/flow/grt_common.tcl
source $::env(PROJECT_DIR)/flow/droute.tcl
source $::env(PROJECT_DIR)/flow/lock.tcl
set block [ord::get_db_block]
set reports $::env(BUILD)/reports
file mkdir $reports

# antennas that the last full detailed route leaves: diodes on the detailed wires, with every cell that is
# already placed locked, so that the legalization inside repair_antennas places the diodes alone and moves
# no cell under the kept wires; the router then joins the diodes to the wires of their nets, which stay.
# repair2 placed 2,497 diodes on the wires of the route before it and routed the die again along the same
# global routes, and still left 133 nets over the rule, most of them without a diode and routed otherwise
# than before; here the wires that the diodes are sized for are the ones that stay.
set round 0
set violations [check_antennas -report_file $reports/antenna_before.rpt]
while {$violations > 0 && $round < $::env(ANTENNA_ROUNDS)} {
  incr round
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  place_diodes $::env(ANTENNA_MARGIN_ROUTED)
  global_connect
  # the kept wires of other nets that pass over a new diode would short its pin, and the router does not
  # clear such markers among kept wires (repair-1), so those nets are routed again; a diode's own net
  # keeps its wires, which the diode joins
  set diodes {}
  set diode_nets [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend diodes $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set diode_nets [[$iterm getNet] getName] 1
        }
      }
    }
  }
  set over 0
  foreach net [nets_over_cells $diodes] {
    if {![dict exists $diode_nets [$net getName]] && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr over
    }
  }
  puts "antenna: round $round, $violations nets over the rule, [llength $diodes] diodes, wires of $over nets over them removed"
  droute_incremental $reports/antenna_drc.rpt
  set violations [check_antennas -report_file $reports/antenna_round$round.rpt]
}
puts "antenna: $violations nets over the rule after $round rounds"
check_antennas -report_file $reports/antenna.rpt
if {![design_is_routed]} {
  error "nets are left unrouted"
}
write_stage antenna
