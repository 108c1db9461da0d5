# a change that only adds or resizes cells on a routed database: slew, hold and setup repaired on sign-off's
# parasitics of that database, the changed cells legalized with every other cell locked, and the nets
# routed again as ECO_REROUTE asks. The production ECO (ECO_OUTPUT = eco) reads the signed-off base with
# the production constraints; the base's own last fixes (ECO_OUTPUT = mend) read the sizing stage's routed
# database with the base's constraints. The log's lines begin with ECO_OUTPUT, and so do the names of its
# reports.
source $::env(PROJECT_DIR)/flow/setup.tcl
read_db $::env(ECO_BASE)
set label $::env(ECO_OUTPUT)
source $::env(PROJECT_DIR)/flow/grt_common.tcl
source $::env(PROJECT_DIR)/flow/droute.tcl
source $::env(PROJECT_DIR)/flow/lock.tcl
source $::env(PROJECT_DIR)/flow/guides.tcl
source $::env(PROJECT_DIR)/flow/sizes.tcl
source $::env(PROJECT_DIR)/flow/tree_buffers.tcl
set block [ord::get_db_block]
set reports $::env(BUILD)/reports
file mkdir $reports

# fill goes back in the final stage
remove_fillers

# with ECO_REROUTE = keep_clock the clock tree's nets keep the base's wires: they are recorded here, and
# the stage stops wherever they differ from the record
if {$::env(ECO_REROUTE) ni {changed guides keep_clock}} {
  error "ECO_REROUTE is $::env(ECO_REROUTE), not changed, guides or keep_clock"
}
set keep_clock [expr {$::env(ECO_REROUTE) eq "keep_clock"}]
set clock_nets {}
set clock_records [dict create]
set clock_steps [dict create]
if {$keep_clock} {
  set clock_nets [clock_tree_nets]
  foreach net $clock_nets {
    dict set clock_records [$net getName] [wire_record $net]
    dict set clock_steps [$net getName] [wire_steps $net]
  }
  set clock_guides [snapshot_guides $clock_nets]
  set marked [llength [lsearch -all [lmap net $clock_nets {$net getSigType}] CLOCK]]
  puts "$label: [llength $clock_nets] clock tree nets keep their wires ($marked marked CLOCK)"
}

# constraints of the production stepping
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
foreach file $::env(ECO_SDC) {
  read_sdc $::env(PROJECT_DIR)/$file
}
# scan enable and test mode are left free so that shift paths get hold repair too; both are constant
# in every mode, so their own paths are not timed
unset_case_analysis [get_ports {scan_en scan_mode}]
set_false_path -from [get_ports {scan_en scan_mode}]

# parasitics of the base: sign-off's file for each corner, named after the corner's cell library, or
# with ECO_SPEF_DIR empty one extraction with the flow's rules for every corner
if {$::env(ECO_SPEF_DIR) eq ""} {
  # in a process of its own, since OpenRCX rewrites the wires that it extracts (flow/extract.tcl)
  set ::env(EXTRACT_DB) $::env(ECO_BASE)
  set ::env(EXTRACT_SPEF) $::env(BUILD)/${label}_before.spef
  exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $::env(PROJECT_DIR)/flow/extract.tcl >@ stdout 2>@ stderr
}
foreach corner $::env(CORNERS) {
  regexp {sky130_fd_sc_hd__(\w+)\.lib} $::env([string toupper $corner]_LIB_FILES) -> library_corner
  if {$::env(ECO_SPEF_DIR) eq ""} {
    set spef $::env(BUILD)/${label}_before.spef
  } else {
    set spef $::env(ECO_SPEF_DIR)/$library_corner.spef
  }
  puts "$label: $corner ($library_corner) parasitics from $spef"
  read_spef -corner $corner $spef
}

proc hold_violations {} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_property $path endpoint]
  }
  return $pins
}

proc eco_report {label} {
  foreach corner $::env(CORNERS) {
    set report $::env(BUILD)/reports/${::label}_slew_${label}_$corner.rpt
    report_check_types -max_slew -scenes $corner -violators > $report
    set channel [open $report]
    set slew_misses [regexp -all {VIOLATED} [read $channel]]
    close $channel
    puts [format "%s %s, %s: setup wns %.3f ns, tns %.3f ns; hold wns %.3f ns, tns %.3f ns; %d pins over the slew limit" \
      $::label $label $corner [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min] $slew_misses]
  }
}
eco_report before

# cells as they stand
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set setup_before [sta::worst_slack -corner slow -max]

# cells on the kept clock nets go back to the base's size after each repair step, since a new size marks
# the clock net for the incremental global route. A register that the slew repair upsized leaves its net
# to the buffer that buffer_slew_nets puts beside it
proc keep_clock_cells {step} {
  global keep_clock clock_nets before label
  if {!$keep_clock} return
  set restored 0
  foreach net $clock_nets {
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {![info exists before($name)]} {
        error "$label: $step put the new cell $name on the clock net [$net getName]"
      }
      set master [lindex $before($name) 0]
      if {[[[$iterm getInst] getMaster] getName] ne $master} {
        if {![replace_cell $name [lindex [get_lib_cells */$master] 0]]} {
          error "$label: $name on the clock net [$net getName] could not be set back to $master"
        }
        incr restored
      }
    }
  }
  puts "$label: $restored cells on clock nets set back to their base size after $step"
}

# slew and capacitance first, then hold at every corner; hold repair keeps setup slack. The router's
# congestion flag is set by every call, and the base's global routes may keep a few overflows (repair-6).
# With ECO_SLEW_REPAIR = design, repair_design buffers and sizes to ECO_SLEW_MARGIN and ECO_CAP_MARGIN (%)
# below the limits; with upsize, no buffer is added: the driver of each net over ECO_SLEW_TARGET (ns) takes
# the next larger size, so that every net keeps its pins and its extracted parasitics. On the mend's final
# database the pins over the limit in sign-off lay on nets of buffers that repair_design had added on
# placement estimates, a clkbuf_1 among them driving 129.5 fF (signoff-5)
if {$::env(ECO_SLEW_REPAIR) ni {design upsize}} {
  error "ECO_SLEW_REPAIR is $::env(ECO_SLEW_REPAIR), not design or upsize"
}
# the clock wires are taken off their nets until the incremental global route has ended, since its end
# removes the wires of every net that a changed cell touched
set detached {}
foreach net $clock_nets {
  if {[$net getWire] ne "NULL"} {
    lappend detached $net [$net getWire]
    [$net getWire] detach
  }
}
global_route -start_incremental -allow_congestion
if {$::env(ECO_SLEW_REPAIR) eq "design"} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
}

# a net that the repair buffered keeps the extracted parasitics of the whole original net under its
# driver's name, so the driver's slew is still read on wire that now ends at one buffer (272 pins in
# eco-2). The nets of new and resized cells are estimated again from placement, and the repair runs once
# more on what is left
# (with ECO_SLEW_REPAIR = upsize only the nets of new cells are: a resized cell's nets keep their wires)
proc estimate_changed_nets {} {
  global before
  set nets [dict create]
  set unnamed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && ($::env(ECO_SLEW_REPAIR) eq "upsize"
        || [lindex $before($name) 0] eq [[$inst getMaster] getName])} continue
    foreach pin [get_pins -of_objects [get_cells $name]] {
      set net [get_nets -quiet -of_objects $pin]
      # an unconnected pin gives a null net
      if {$net eq "" || [catch {get_full_name $net} net_name]} {
        incr unnamed
        continue
      }
      dict set nets $net_name $net
    }
  }
  foreach net [dict values $nets] {
    est::estimate_parasitic_net $net
  }
  puts "$::label: [dict size $nets] nets of new and resized cells estimated from placement, $unnamed pins without a net"
}
proc slew_violations {} {
  set report $::env(BUILD)/reports/${::label}_slew_round.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set channel [open $report]
  set count [regexp -all {VIOLATED} [read $channel]]
  close $channel
  return $count
}
# rounds 4 and 5 changed nothing in eco-3
if {$::env(ECO_SLEW_REPAIR) eq "upsize"} {
  set_max_transition $::env(ECO_SLEW_TARGET) [current_design]
}
for {set round 1} {$round <= 3 && $::env(ECO_SLEW_REPAIR) eq "design"} {incr round} {
  estimate_changed_nets
  set violations [slew_violations]
  puts "$label: slew round $round, $violations pins over the slew or capacitance limit"
  if {$violations == 0} {
    break
  }
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
}
# pins that the rounds leave over the limit: each one's driver takes the next larger size. On resize-4's
# final database repair_design left u_bank_5/u_sram/u_macro/addr1[2] at 1.94 ns through three rounds, at the
# end of a 500 um net with 23 diodes below a buf_4 whose own output slew was within its margin. With
# ECO_SLEW_REPAIR = upsize this is the whole slew repair, in up to five rounds: a clkbuf_1 reaches a clkbuf_16
upsize_slew_drivers $label $::env(BUILD)/reports/${label}_slew_pins.rpt \
  [expr {$::env(ECO_SLEW_REPAIR) eq "upsize" ? 5 : 3}]
keep_clock_cells "the slew repair"
# with upsize, a net still over ECO_SPLIT_SLEW (ns) whose driver has no larger cell gets repeaters at most
# ECO_SPLIT_LENGTH um apart: on the mend's final database a buf_16 drove 602 fF of wire to loads 600 um
# west and 1,100 um south of it at 1.84 ns (signoff-5). The new nets are estimated from placement, and
# their drivers are upsized as above
# ECO_SPLIT = routed places buffers on the net's detailed wires instead (flow/tree_buffers.tcl), wherever
# the tree beyond a point carries more than ECO_SPLIT_CAP fF: signoff-6 read setup -1.670 ns through
# the repeaters that the resizer had put on that net's Steiner estimate, the first of them driving 380 fF
if {$::env(ECO_SLEW_REPAIR) eq "upsize" && $::env(ECO_SPLIT) eq "routed"} {
  set tree_buffers [buffer_routed_slew_nets $label $::env(BUILD)/reports/${label}_slew_split.rpt \
    $::env(ECO_SPLIT_SLEW) [lindex [get_lib_cells */$::env(ECO_SLEW_BUFFER)] 0] \
    [expr {$::env(ECO_SPLIT_CAP) * 1e-15}] ${label}_tree_buffer]
  set split [llength $tree_buffers]
  puts "$label: $split buffers on routed trees"
} elseif {$::env(ECO_SLEW_REPAIR) eq "upsize" && $::env(ECO_SPLIT) eq "steiner"} {
  set split [split_slew_nets $label $::env(BUILD)/reports/${label}_slew_split.rpt $::env(ECO_SPLIT_SLEW) \
    $::env(ECO_SPLIT_LENGTH) $::env(ECO_SPLIT_WEAK)]
  puts "$label: $split nets buffered again"
} elseif {$::env(ECO_SLEW_REPAIR) eq "upsize"} {
  error "ECO_SPLIT is $::env(ECO_SPLIT), not routed or steiner"
}
if {$::env(ECO_SLEW_REPAIR) eq "upsize"} {
  if {$split > 0} {
    estimate_changed_nets
    upsize_slew_drivers $label $::env(BUILD)/reports/${label}_slew_pins_split.rpt 5
    keep_clock_cells "the repeaters"
  }
  # a net still over ECO_SPLIT_SLEW gets a buffer of ECO_SLEW_BUFFER beside its driver, as in the sizing
  # stage (buffer_slew_nets, flow/sizes.tcl): on mend-1's final database the repeaters left 42 nets over
  # 1.0 ns, 24 of them driven by an sdfxtp_4 with up to 36 loads beside it (eco-5)
  set report $::env(BUILD)/reports/${label}_slew_buffer.rpt
  slew_violators_in $report
  set slew_buffers [buffer_slew_nets $label [slew_nets_of [slew_pins_over $report $::env(ECO_SPLIT_SLEW)]] \
    [lindex [get_lib_cells */$::env(ECO_SLEW_BUFFER)] 0] ${label}_slew_buffer]
  puts "$label: [llength $slew_buffers] slew buffers added"
  if {[llength $slew_buffers] > 0} {
    estimate_changed_nets
    upsize_slew_drivers $label $::env(BUILD)/reports/${label}_slew_pins_buffer.rpt 5
    keep_clock_cells "the slew buffers"
  }
}
estimate_changed_nets
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(ECO_BUFFER_PERCENT)

# endpoints that hold repair leaves get a delay cell ahead of the pin, where setup allows it
for {set round 1} {$round <= 3} {incr round} {
  set mended 0
  foreach pin [hold_violations] {
    if {[get_property $pin slack_max] < $::env(ECO_MEND_SETUP_SLACK)} {
      puts "$label: hold miss at [get_full_name $pin] left, setup slack too small for a delay cell"
      continue
    }
    insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -load_pins $pin -buffer_name hold_mend -net_name hold_mend
    incr mended
  }
  puts "$label: round $round, $mended hold endpoints mended with $::env(ECO_DELAY_CELL)"
  if {$mended == 0} {
    break
  }
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(ECO_BUFFER_PERCENT)
}

# setup repair only where the change left ss setup negative and worse than the base's
# with ECO_SETUP = sizing, every endpoint below ECO_SETUP_MARGIN at any corner is repaired by cell sizing
# alone, so that each net keeps its pins and its extracted parasitics while the repair judges it (as in the
# sizing stage); with ECO_SETUP = worse, setup is repaired only where the change left ss setup negative and
# worse than before it
if {$::env(ECO_SETUP) eq "sizing"} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes $::env(SETUP_REPAIR_PASSES) \
    -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
} elseif {$::env(ECO_SETUP) ne "worse"} {
  error "ECO_SETUP is $::env(ECO_SETUP), not sizing or worse"
} elseif {[sta::worst_slack -corner slow -max] < min(0.0, $setup_before)} {
  repair_timing -setup -setup_margin 0 -max_passes $::env(SETUP_REPAIR_PASSES)
}
keep_clock_cells "the hold and setup repair"
eco_report after
report_check_types -max_capacitance -violators > $reports/${label}_capacitance.rpt

# unchanged cells are locked while the new and resized ones are legalized
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    lappend changed $inst
    incr added
  } elseif {[lindex $before($name) 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    incr resized
  } else {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex $before($name) 2]
  }
}
check_placement -verbose

set moved 0
set removed 0
foreach name [array names before] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
  } elseif {[$inst getLocation] ne [lindex $before($name) 1]} {
    incr moved
  }
}
puts [format "%s: %d cells added, %d resized, %d moved, %d removed, of %d in the base" \
  $label $added $resized $moved $removed [array size before]]

# the nets on a new or resized cell are routed again globally; in detail, with ECO_REROUTE = changed, only
# they are, among the kept wires of all others, with guides the whole die is, along kept global routes,
# and with keep_clock every net but the clock tree's is
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set touched [lmap name [dict keys $nets] {expr {[dict exists $clock_records $name] ? $name : [continue]}}]
if {[llength $touched] > 0} {
  error "$label: [llength $touched] clock nets are on changed cells: [lrange $touched 0 9]"
}
# among kept wires (ECO_REROUTE = changed), the nets whose wires pass over a changed cell are routed again
# too: the router keeps them, and the markers where they meet the cell's pins do not clear (repair-1)
set over 0
if {$::env(ECO_REROUTE) eq "changed"} {
  foreach net [nets_over_cells $changed] {
    if {![dict exists $nets [$net getName]]} {
      dict set nets [$net getName] $net
      incr over
    }
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "$label: [dict size $nets] nets to route again ($over of them only for wires over changed cells)"
# their old guides are put back where they still reach every pin within ECO_GUIDE_REACH: the incremental
# global route gave rerouted nets guides three to eight times as long on this die (resize-3), and a
# buffer or a legalized cell lands beside the net's old route
set reach [ord::microns_to_dbu $::env(ECO_GUIDE_REACH)]
set snapshot [snapshot_guides [dict values $nets]]
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${label}_congestion.rpt -verbose
lassign [restore_guides $snapshot $reach] restored kept
puts "$label: old guides put back on $restored of the [expr {$restored + $kept}] nets routed again"
foreach {net wire} $detached {
  $wire attach $net
}
if {$keep_clock} {
  check_wire_records $label "global routing" $clock_records
  # a kept wire over a changed cell's pins is a marker that only the changed cell's nets can resolve
  set over_clock [lmap net [nets_over_cells $changed] {
    expr {[dict exists $clock_records [$net getName]] ? [$net getName] : [continue]}
  }]
  puts "$label: [llength $over_clock] clock nets with li1 or met1 wires or vias within 0.2 um of a changed cell:\
    [lrange $over_clock 0 9]"
}
global_connect

# nets that detailed routing will route
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "$label: $unrouted nets without wires after global routing"

# ECO_STOP=groute ends the stage after global routing, for a look without the hours of detailed routing
if {$::env(ECO_STOP) eq "groute"} {
  set stage ${label}_groute
} else {
  # an overflowing incremental route marks guides congested, which detailed routing refuses (DRT-0352)
  puts "$label: [clear_congested_guides $block] congested guides left unmarked for detailed routing"
  if {$::env(ECO_REROUTE) eq "guides"} {
    droute_along_guides $label $reports
  } elseif {$::env(ECO_REROUTE) eq "changed"} {
    droute_incremental $reports/${label}_drc.rpt
  } else {
    # FIXED wires for the router's passes and the antenna rounds, ROUTED again before the stage is written
    set_wire_type $clock_nets FIXED
    droute_along_guides $label $reports $clock_nets
    check_wire_records $label "detailed routing" $clock_records
  }
  # diodes on the detailed wires with every placed cell locked, as in the sizing stage. The rounds place
  # diodes on every net within the margin of the rule, clock nets too, and the router's update after them
  # removes the wires of each net that took one. Such a diode is taken out again, and its clock net gets
  # back the base's wire and guides, so the clock nets keep the base's diodes and antenna ratios
  proc take_clock_diodes {} {
    global clock_nets clock_steps clock_guides before label
    set diodes {}
    foreach net $clock_nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![info exists before([$inst getName])] && [[$inst getMaster] getName] eq $::env(DIODE_CELL)} {
          lappend diodes $inst $net
        }
      }
    }
    set nets [dict create]
    foreach {inst net} $diodes {
      odb::dbInst_destroy $inst
      dict set nets [$net getName] $net
    }
    dict for {name net} $nets {
      write_wire $net [dict get $clock_steps $name] FIXED
    }
    restore_guides [dict filter $clock_guides script {name guides} {dict exists $nets $name}]
    puts "$label: [expr {[llength $diodes] / 2}] diodes on [dict size $nets] clock nets taken out again"
  }
  set after_diodes [expr {$keep_clock ? "take_clock_diodes" : ""}]
  if {[catch {antenna_rounds $label $::env(ANTENNA_MARGIN_ROUTED) $reach $reports $after_diodes} message]} {
    set trace $::errorInfo
    if {$keep_clock} {
      check_wire_records $label "the antenna rounds" $clock_records
    }
    error $message $trace
  }
  if {$keep_clock} {
    check_wire_records $label "the antenna rounds" $clock_records
    set_wire_type $clock_nets ROUTED
    check_wire_records $label "the return to ROUTED" $clock_records 1
    puts "$label: [dict size $clock_records] clock nets, wires unchanged"
  }
  set stage $label
}
write_stage $stage

# hold-buffer area of the result, logged here and judged among the own checks
set ::env(CHECK_DB) $::env(BUILD)/$stage.odb
catch {exec openroad -no_init -no_splash -exit $::env(PROJECT_DIR)/scripts/hold_area.tcl} hold_area
puts "$label: $hold_area"
