# the base's last fix on a routed database: each macro output pin over its capacitance limit on sign-off's
# parasitics gets a buffer of PIN_MEND_BUFFER beside it that drives all of the pin's loads, so that the pin
# drives only the buffer's input. No stage before this one mends such a pin: the sizing and mend stages
# upsize a net's driver, and a macro has no larger cell. On mend-3's final database (signoff-8)
# u_bank_6/u_sram/u_macro/dout1[28] drove 29.18 fF against its 27.56 fF limit at ss: its net's only gate,
# a clkbuf_2, and a diode stand 83 um east of the pin along the macro's top edge.
# The new buffers are legalized with every other cell locked. The stage stops if a pin over its limit drives
# a clock tree net, and names any clock tree net routed again. Log lines begin with PIN_MEND_OUTPUT, and so
# do the names of its reports.
source $::env(PROJECT_DIR)/flow/setup.tcl
read_db $::env(PIN_MEND_BASE)
set label $::env(PIN_MEND_OUTPUT)
source $::env(PROJECT_DIR)/flow/grt_common.tcl
source $::env(PROJECT_DIR)/flow/droute.tcl
source $::env(PROJECT_DIR)/flow/lock.tcl
source $::env(PROJECT_DIR)/flow/guides.tcl
source $::env(PROJECT_DIR)/flow/sizes.tcl
set block [ord::get_db_block]
set reports $::env(BUILD)/reports
file mkdir $reports

# fill goes back in the final stage
remove_fillers

# the base's constraints, with scan enable and test mode left free as in the mend stages (flow/eco.tcl)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
set_false_path -from [get_ports {scan_en scan_mode}]
foreach corner $::env(CORNERS) {
  regexp {sky130_fd_sc_hd__(\w+)\.lib} $::env([string toupper $corner]_LIB_FILES) -> library_corner
  set spef $::env(PIN_MEND_SPEF_DIR)/$library_corner.spef
  puts "$label: $corner ($library_corner) parasitics from $spef"
  read_spef -corner $corner $spef
}

proc pin_mend_report {step} {
  global label
  foreach corner $::env(CORNERS) {
    puts [format "%s %s, %s: setup wns %.3f ns; hold wns %.3f ns" $label $step $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
}
pin_mend_report before

# macro output pins over the limit at any corner
set pins {}
foreach name [capacitance_violators_in $reports/${label}_capacitance_before.rpt] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "output"} continue
  if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
  lappend pins $pin
}
puts "$label: [llength $pins] macro output pins over their capacitance limit"

set cell [lindex [get_lib_cells */$::env(PIN_MEND_BUFFER)] 0]
if {$cell eq ""} {
  error "$label: PIN_MEND_BUFFER $::env(PIN_MEND_BUFFER) is not in the libraries"
}
set clock_names [dict create]
foreach net [clock_tree_nets] {
  dict set clock_names [$net getName] 1
}
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [$inst getLocation]
}
global_route -start_incremental -allow_congestion
set buffers {}
set index 0
foreach pin $pins {
  set net [get_nets -of_objects $pin]
  if {[dict exists $clock_names [get_full_name $net]]} {
    error "$label: [get_full_name $pin] drives the clock tree net [get_full_name $net]"
  }
  set name ${label}_buffer_$index
  set location [off_macros {*}[pin_xy $pin]]
  set inst [insert_buffer -net $net -buffer_cell $cell -buffer_name $name -net_name ${name}_net -location $location]
  lappend buffers [sta::sta_to_db_inst $inst]
  puts "$label: [get_full_name $inst] ($::env(PIN_MEND_BUFFER)) asked at $location for [get_full_name $pin]"
  incr index
}

if {[llength $buffers] > 0} {
  # the new buffers are legalized with every other cell locked; insert_buffer leaves them PLACED where
  # they were asked for, over other cells
  set locked [lock_placed]
  foreach inst $buffers {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $existing $name] && [dict get $existing $name] ne [$inst getLocation]} {
      incr moved
    }
  }
  puts "$label: $moved cells of the base moved by the legalization"
  foreach inst $buffers {
    set box [$inst getBBox]
    puts [format "%s: %s placed at %.2f %.2f" $label [$inst getName] [ord::dbu_to_microns [$box xMin]] \
      [ord::dbu_to_microns [$box yMin]]]
  }

  # the new cells' nets, and the nets whose li1 or met1 wires or vias pass over them, are routed again
  set nets [dict create]
  foreach inst $buffers {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  set over 0
  foreach net [nets_over_cells $buffers] {
    if {![dict exists $nets [$net getName]]} {
      dict set nets [$net getName] $net
      incr over
    }
  }
  # a clock tree net among them is only one whose wires pass over a new cell; it is routed again too, and
  # named here
  set touched [lmap name [dict keys $nets] {expr {[dict exists $clock_names $name] ? $name : [continue]}}]
  puts "$label: [llength $touched] clock tree nets routed again for wires over the new cells: $touched"
  set snapshot [snapshot_guides [dict values $nets]]
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$label: [dict size $nets] nets to route again ($over of them only for wires over the new cells)"

  # the new buffers' two nets estimated from placement for the timing read before the route; the nets
  # routed again only for their wires keep their pins and sign-off's parasitics
  foreach inst $buffers {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        est::estimate_parasitic_net $net
      }
    }
  }
  pin_mend_report "after the buffers, new nets estimated"
  report_check_types -max_capacitance -violators > $reports/${label}_capacitance_after.rpt

  set reach [ord::microns_to_dbu $::env(ECO_GUIDE_REACH)]
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/${label}_congestion.rpt -verbose
  lassign [restore_guides $snapshot $reach] restored kept
  puts "$label: old guides put back on $restored of the [expr {$restored + $kept}] nets routed again"
  global_connect
  puts "$label: [clear_congested_guides $block] congested guides left unmarked for detailed routing"
  # among kept wires (PIN_MEND_REROUTE = changed) the route of mend-3's database with one buffer added
  # ended with 103 markers, all around the reset nets whose wires DRT-1231 had made it remove; along the
  # kept global routes (guides) the whole die is routed again, as in the mend stages
  if {$::env(PIN_MEND_REROUTE) eq "changed"} {
    droute_incremental $reports/${label}_drc.rpt
  } elseif {$::env(PIN_MEND_REROUTE) eq "guides"} {
    droute_along_guides $label $reports
  } else {
    error "PIN_MEND_REROUTE is $::env(PIN_MEND_REROUTE), not changed or guides"
  }
  antenna_rounds $label $::env(ANTENNA_MARGIN_ROUTED) $reach $reports
  set channel [open $reports/${label}_drc.rpt]
  set markers [regexp -all {violation type:} [read $channel]]
  close $channel
  if {$markers > 0} {
    error "$label: $markers router markers left (reports/${label}_drc.rpt)"
  }
} else {
  global_route -end_incremental -allow_congestion
}
puts "$label: [llength $buffers] buffers added, of [dict size $existing] cells in the base"
write_stage $label
