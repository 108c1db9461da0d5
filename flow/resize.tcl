# last setup and slew misses on the routed database, mended by cell sizing alone. The stage reads
# RESIZE_INPUT and sign-off's parasitics of that stage's final database (RESIZE_SPEF_DIR). No buffer, clone
# or pin swap is made by the sizing, so every net keeps its pins and its extracted parasitics while the repair judges
# it; a repair that added cells timed their new nets on wire-load estimates and read 1.1 ns better than
# sign-off then did (repair-4). Three exceptions: SRAM clock pins over the clock pin slew target get a
# buffer of their own first (flow/clock_pins.tcl), whose short net alone is estimated; endpoints that miss
# hold get hold buffers; and after the sizing is judged, nets still over the slew target whose drivers have
# no larger cell get a buffer beside the driver, or buffers on their detailed wires.
# The resized cells alone are legalized, with every other cell locked. Then,
# with RESIZE_REROUTE = changed, the nets on them and over them are routed again in detail among the kept
# wires; with guides, diodes go on the detailed wires of the nets over the antenna rule, and the whole die
# is routed in detail again along its kept global routes, followed by rounds of diodes and detailed routes
# in the same session. Incremental routes read from a database stalled on this die (antenna-2, antenna-3:
# pins without access points among kept wires), while the router's rounds after its own full route keep
# the access points that the full route found.
source $::env(PROJECT_DIR)/flow/setup.tcl
read_stage $::env(RESIZE_INPUT)
# the final database renames nets that share a tree buffer's name (flow/rename_nets.tcl), and sign-off's
# parasitics carry those names; the repair stage's database is renamed already, the route stage's is not
source $::env(PROJECT_DIR)/flow/rename_nets.tcl
rename_nets_apart
source $::env(PROJECT_DIR)/flow/grt_common.tcl
source $::env(PROJECT_DIR)/flow/droute.tcl
source $::env(PROJECT_DIR)/flow/lock.tcl
source $::env(PROJECT_DIR)/flow/guides.tcl
source $::env(PROJECT_DIR)/flow/sizes.tcl
source $::env(PROJECT_DIR)/flow/tree_buffers.tcl
set block [ord::get_db_block]
set reports $::env(BUILD)/reports
file mkdir $reports

set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
# both are constant in every mode, so their own paths are not timed in the flow either
set_false_path -from [get_ports {scan_en scan_mode}]
# slew is judged below the constraints' 1.5 ns, since sign-off read 1.525 ns on a pin that the same
# parasitics put within 1.5 ns here (repair-5); the tighter limit stays for the setup repair below
set_max_transition $::env(RESIZE_SLEW_TARGET) [current_design]
foreach corner $::env(CORNERS) {
  regexp {sky130_fd_sc_hd__(\w+)\.lib} $::env([string toupper $corner]_LIB_FILES) -> library_corner
  set spef $::env(RESIZE_SPEF_DIR)/$library_corner.spef
  if {![file exists $spef]} {
    error "no parasitics for $corner: $spef"
  }
  puts "resize: $corner parasitics from $spef"
  read_spef -corner $corner $spef
}

# pins over the slew limit (flow/sizes.tcl), from this stage's report
proc slew_violators {} {
  return [slew_violators_in $::env(BUILD)/reports/resize_slew.rpt]
}

proc resize_report {label} {
  foreach corner $::env(CORNERS) {
    puts [format "resize %s, %s: setup wns %.3f ns, tns %.3f ns; hold wns %.3f ns" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min]]
  }
  puts "resize $label: [llength [slew_violators]] pins over the slew limit"
}
resize_report before

array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# the global router follows every resized cell from here on, for the incremental route of its nets; the
# congestion flag is set by every call, and the repair stage's global route may keep a few overflows
global_route -start_incremental -allow_congestion

# SRAM clock pins over the clock pin slew target at tt get a buffer of their own (flow/clock_pins.tcl),
# before the sizing, so that setup is judged with their new arrivals
source $::env(PROJECT_DIR)/flow/clock_pins.tcl
lassign [split_sram_clocks] clock_buffers clock_nets
# trig_clk's latest and earliest sinks drawn toward the insertion and skew budgets by sizing tree buffers
set balanced [balance_clock_tree trig_clk]

# slew: the driver of each net over RESIZE_SLEW_TARGET takes the next larger size, up to three rounds
upsize_slew_drivers resize $::env(BUILD)/reports/resize_slew.rpt

# setup: sizing moves only
repair_timing -setup -setup_margin $::env(RESIZE_SETUP_MARGIN) -max_passes $::env(SETUP_REPAIR_PASSES) \
  -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal

# hold: buffers at the endpoints that miss at any corner, within the setup slack. The global-route stage
# leaves hold to the routed database, where the rebuilt chain of 801f204 read -0.142 ns at ff on estimates
set present [dict create]
foreach inst [$block getInsts] {
  dict set present [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 1
set hold_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $present [$inst getName]]} {
    lappend hold_buffers $inst
  }
}
puts "resize: [llength $hold_buffers] hold buffers added"
resize_report after

# slew that sizing leaves: a net still over RESIZE_SLEW_TARGET, whose driver has no larger cell (sdfxtp_4,
# nor2_8 and nand3_4 on route-10), gets a buffer of RESIZE_SLEW_BUFFER beside its driver, and a net driven
# by that buffer already gets buffers on its detailed wires where the tree beyond a point carries more than
# RESIZE_SPLIT_CAP fF (buffer_slew_nets, flow/sizes.tcl). This follows the setup repair, which is judged on
# whole extracted nets only; the new nets have no parasitics until sign-off extracts them, so no figure is
# read for them here.
set slew_buffers [buffer_slew_nets resize [slew_nets_of [slew_violators]] \
  [lindex [get_lib_cells */$::env(RESIZE_SLEW_BUFFER)] 0] slew_buffer [expr {$::env(RESIZE_SPLIT_CAP) * 1e-15}]]
puts "resize: [llength $slew_buffers] slew buffers added"
# RESIZE_STOP=repair ends the stage here and writes nothing, for a look at what sizing reaches
if {$::env(RESIZE_STOP) eq "repair"} {
  exit
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    if {[lsearch -exact $clock_buffers $inst] >= 0 || [lsearch -exact $slew_buffers $inst] >= 0
        || [lsearch -exact $hold_buffers $inst] >= 0} {
      lappend changed $inst
      continue
    }
    error "resize: $name was added, though the stage only resizes"
  }
  if {[lindex $before($name) 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "resize: [expr {[llength $changed] - [llength $clock_buffers] - [llength $slew_buffers] - [llength $hold_buffers]}] cells resized, [llength $clock_buffers] SRAM clock buffers, [llength $slew_buffers] slew buffers and [llength $hold_buffers] hold buffers added"
# with nothing resized the input is written as it is; a top-level return is an error in openroad's script
# run, and make then deletes the database that was just written
if {[llength $changed] == 0} {
  write_stage resize
  exit
}

# legalize the resized cells alone: every other placed cell is locked
set locked [lock_placed]
foreach inst $changed {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
set moved 0
foreach inst $changed {
  if {[info exists before([$inst getName])] && [lindex $before([$inst getName]) 1] ne [$inst getLocation]} {
    incr moved
  }
}
puts "resize: $moved resized cells moved in legalization"

if {$::env(RESIZE_REROUTE) eq "guides"} {
  # the resized cells' nets get new global routes, every other net keeps its own; so do the clock nets
  # whose pins the SRAM clock buffers changed
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  foreach net $clock_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # the old guides of the changed cells' nets are kept where they reach every pin (flow/guides.tcl)
  set reach [ord::microns_to_dbu $::env(RESIZE_GUIDE_REACH)]
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched $net
      }
    }
  }
  set snapshot [snapshot_guides [lsort -unique [concat $touched $clock_nets]]]
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/resize_congestion.rpt
  lassign [restore_guides $snapshot $reach] restored kept
  puts "resize: old guides put back on $restored of the [expr {$restored + $kept}] nets routed again"
  # diodes sized on the detailed wires of the other nets, every placed cell locked; the sizing above was
  # judged before them, on nets whose extracted parasitics were whole. As in repair-4, the diodes' nets
  # keep their global routes, which hold the gates that the diodes sit beside.
  check_antennas -report_file $reports/resize_antennas_before.rpt
  lassign [place_diodes_keeping_guides $::env(ANTENNA_MARGIN_ROUTED) $reach] diodes restored kept
  puts "resize: [llength $changed] cells resized, $diodes diodes, old guides put back on $restored of [expr {$restored + $kept}] nets"
  # the router's antenna repair routes the diodes' nets again without leave to overflow, and marks the
  # guides of an overflowing route congested, which detailed routing refuses (DRT-0352). On route-10 the
  # incremental route of this stage kept 57 overflows (51 on met3) among 96 rerouted nets and the first
  # try stopped there; the guides keep their shapes without the mark, and detailed routing then resolves
  # the overflow with the rest of the die, as its first passes do everywhere
  set cleared [clear_congested_guides $block]
  puts "resize: $cleared congested guides left unmarked for detailed routing"
  droute_along_guides resize $reports
  # the routed database before the antenna rounds, kept for a look if a round stops the stage
  write_db $::env(BUILD)/resize_routed.odb
  antenna_rounds resize $::env(ANTENNA_MARGIN_ROUTED) $reach $reports
  write_stage resize
  exit
} elseif {$::env(RESIZE_REROUTE) ne "changed"} {
  error "RESIZE_REROUTE is $::env(RESIZE_REROUTE), not changed or guides"
}

# the wires of every net on a resized cell, and of every net whose wires pass over one, are routed again
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net $clock_nets {
  dict set nets [$net getName] $net
}
set over 0
foreach net [nets_over_cells $changed] {
  if {![dict exists $nets [$net getName]]} {
    dict set nets [$net getName] $net
    incr over
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "resize: [dict size $nets] nets to route again ($over of them only for wires over resized cells)"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/resize_congestion.rpt
global_connect
droute_incremental $reports/resize_drc.rpt

# antennas of the new wires: diodes with every placed cell locked, as in the antenna stage
set round 0
while {[check_antennas] && $round < 3} {
  incr round
  place_diodes $::env(ANTENNA_MARGIN_ROUTED)
  global_connect
  droute_incremental $reports/resize_drc.rpt
}
check_antennas -report_file $reports/resize_antennas.rpt
if {![design_is_routed]} {
  error "nets are left unrouted"
}
write_stage resize
