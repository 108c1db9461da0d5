source $::env(PROJECT_DIR)/flow/setup.tcl
# the stage reads REPAIR_INPUT and writes REPAIR_OUTPUT: route into repair, then repair into repair2 for a
# second round on sign-off's parasitics of the first round's final database
set stage_out $::env(REPAIR_OUTPUT)
read_stage $::env(REPAIR_INPUT)
source $::env(PROJECT_DIR)/flow/rename_nets.tcl
source $::env(PROJECT_DIR)/flow/droute.tcl
rename_nets_apart
write_db $::env(BUILD)/${stage_out}_input.odb
file mkdir $::env(BUILD)/reports
source $::env(PROJECT_DIR)/flow/grt_common.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
# both are constant in every mode, so their own paths are not timed in the flow either
set_false_path -from [get_ports {scan_en scan_mode}]

# parasitics of the routed wires: with REPAIR_SPEF_DIR set, those that sign-off extracted from the route
# stage's final database, one file a corner named after its cell library (the flow's nominal extraction read
# setup 0.63 ns better at ss than sign-off did on route-7); without it, one extraction with the flow's rules,
# in a process of its own (flow/extract.tcl says why). The clock drivers over the clock pin slew target at
# tt are surveyed in a process with that corner alone.
set ::env(EXTRACT_DB) $::env(BUILD)/${stage_out}_input.odb
set spefs [dict create]
if {$::env(REPAIR_SPEF_DIR) eq ""} {
  set spef $::env(BUILD)/${stage_out}_before.spef
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $::env(PROJECT_DIR)/flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    dict set spefs $corner $spef
  }
} else {
  foreach corner $::env(CORNERS) {
    regexp {sky130_fd_sc_hd__(\w+)\.lib} $::env([string toupper $corner]_LIB_FILES) -> library_corner
    set spef $::env(REPAIR_SPEF_DIR)/$library_corner.spef
    if {![file exists $spef]} {
      error "no parasitics for $corner: $spef"
    }
    dict set spefs $corner $spef
    if {$library_corner eq "tt_025C_1v80"} {
      set ::env(EXTRACT_SPEF) $spef
    }
  }
}
set ::env(CLOCK_SLEW_LIST) $::env(BUILD)/reports/${stage_out}_clock_slew.txt
exec openroad -no_init -no_splash -exit $::env(PROJECT_DIR)/flow/clock_slew.tcl >@ stdout 2>@ stderr
dict for {corner spef} $spefs {
  puts "repair: $corner parasitics from $spef"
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
# load and the die is routed in detail once for both. With REPAIR_REROUTE = changed the wires of these nets
# stay, and detailed routing joins the diodes to them; with guides every net is routed in detail again along
# its kept global route, which follows the wires that the diodes were sized for. With all the die is routed
# again from global routing, and antennas are repaired on the new global routes instead.
set reports $::env(BUILD)/reports
file mkdir $reports
check_antennas -report_file $reports/${stage_out}_antennas_before.rpt
if {$::env(REPAIR_REROUTE) in {changed guides}} {
  repair_antennas -ratio_margin $::env(ANTENNA_MARGIN_ROUTED)
} elseif {$::env(REPAIR_REROUTE) ne "all"} {
  error "REPAIR_REROUTE is $::env(REPAIR_REROUTE), not changed, guides or all"
}
set diodes {}
foreach inst [$block getInsts] {
  if {![info exists before([$inst getName])]} {
    lappend diodes [$inst getName]
  }
}
puts "repair: [llength $diodes] diodes on the detailed wires"

# clock pin slew at the typical corner, which sign-off holds to 150 ps on its own extraction: each clock
# driver that flow/clock_slew.tcl listed takes the next larger clkbuf, once
set sizes {1 2 4 8 16}
set upsized 0
set channel [open $::env(CLOCK_SLEW_LIST)]
set listed [split [string trim [read $channel]] \n]
close $channel
foreach line $listed {
  if {$line eq ""} continue
  lassign $line name master slew
  if {![regexp {^sky130_fd_sc_hd__clkbuf_(\d+)$} $master -> size]} {
    puts "repair: clock pin slew $slew ns at tt below $name ($master), not a clkbuf"
    continue
  }
  set next [lindex $sizes [expr {[lsearch -exact $sizes $size] + 1}]]
  if {$next eq ""} {
    puts "repair: clock pin slew $slew ns at tt below $name, already clkbuf_16"
    continue
  }
  [$block findInst $name] swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_$next]
  incr upsized
}
puts "repair: [llength $listed] clock drivers with a pin over $::env(CLOCK_SLEW_TARGET) ns at tt, $upsized upsized"

# slew and capacitance, then setup and hold, on the extracted parasitics
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -max_passes $::env(SETUP_REPAIR_PASSES)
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
    # an upsized tree buffer was placed fixed by the tree builder, and must move to be legal
    if {[$inst getPlacementStatus] in {FIRM FIXED}} {
      $inst setPlacementStatus PLACED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] && ![string match TAP_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
foreach inst $changed {
  if {[info exists before([$inst getName])]} {
    lassign [lindex $before([$inst getName]) 1] x0 y0
    lassign [$inst getLocation] x1 y1
    set moved [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
    if {$moved > 20} {
      puts "repair: [$inst getName] moved $moved um in legalization"
    }
  }
}

if {$::env(REPAIR_REROUTE) eq "all"} {
  # every signal wire is removed and the die is routed again, from global routing with its antenna repair
  # as in the global-route stage; the incremental routes of repair-1 and repair-2 did not converge
  global_route -end_incremental -allow_congestion
  set removed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "repair: [llength $changed] cells added or resized, the wires of all $removed routed nets removed"
  global_route -congestion_report_file $reports/${stage_out}_congestion.rpt -allow_congestion -verbose
  repair_antennas -iterations 3 -ratio_margin 30
  global_connect
  # every call sets the router's congestion flag, so the start of an incremental route sets it as well.
  # On the new outline this branch's global route kept 88 overflows, and the end of the incremental route
  # after repair_design stopped the stage on GRT-0232 with the flag at the end alone and with it at both
  # (repair-6); the flow reroutes along kept guides since (flow/config.mk)
  global_route -start_incremental -allow_congestion
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  global_route -start_incremental -allow_congestion
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/${stage_out}_congestion_antennas.rpt
  check_placement -verbose
  global_connect
  estimate_parasitics -global_routing
  repair_report "after global routing again, on global-route parasitics"
  detailed_route -output_drc $reports/${stage_out}_drc.rpt -output_maze $reports/${stage_out}_maze.log \
    -droute_end_iter $::env(DROUTE_END_ITERATION) -drc_report_iter_step 1 -verbose 1
  check_antennas -report_file $reports/${stage_out}_antennas.rpt
  if {![design_is_routed]} {
    error "nets are left unrouted"
  }
} elseif {$::env(REPAIR_REROUTE) eq "guides"} {
  # the changed nets get new global routes, every other net keeps the one that its present wires follow,
  # and the die is routed in detail again along them (flow/droute.tcl says why)
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/${stage_out}_congestion.rpt
  puts "repair: [llength $changed] cells added or resized, [llength $diodes] diodes"
  droute_along_guides $stage_out $reports
  check_antennas -report_file $reports/${stage_out}_antennas.rpt
} else {
  # the wires of every net on a new, resized or moved cell are routed again, with those of every net whose
  # wires pass over such a cell or a diode; a diode alone keeps its own net's wire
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
  set placed $changed
  foreach name $diodes {
    lappend placed [$block findInst $name]
  }
  set diode_nets [dict create]
  foreach name $diodes {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set diode_nets [[$iterm getNet] getName] 1
      }
    }
  }
  set over 0
  foreach net [nets_over_cells $placed] {
    if {![dict exists $nets [$net getName]] && ![dict exists $diode_nets [$net getName]]} {
      dict set nets [$net getName] $net
      incr over
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "repair: [llength $changed] cells added, resized or moved, [llength $diodes] diodes, [dict size $nets] nets to route again ($over of them only for wires over those cells)"
  global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/${stage_out}_congestion.rpt
  global_connect

  droute_incremental $reports/${stage_out}_drc.rpt
  set round 0
  while {[check_antennas] && $round < 3} {
    repair_antennas -ratio_margin $::env(ANTENNA_MARGIN_ROUTED)
    global_connect
    droute_incremental $reports/${stage_out}_drc.rpt
    incr round
  }
  check_antennas -report_file $reports/${stage_out}_antennas.rpt
  if {![design_is_routed]} {
    error "nets are left unrouted"
  }
}

write_stage $stage_out
