source $::env(PROJECT_DIR)/flow/setup.tcl
read_stage place
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
if {$::env(PLACE_PADDING) > 0} {
  set_placement_padding -global -right $::env(PLACE_PADDING)
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

source $::env(PROJECT_DIR)/flow/clock_tree.tcl
set block [ord::get_db_block]
set buffer $::env(CTS_BUFFER)

# floorplan by query: core, band between the sram rows, macro keep-outs
set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set band_low -Inf
set band_high Inf
set keepouts {}
set margin [expr {$::env(MACRO_HALO) + $::env(MACRO_PIN_KEEPOUT)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set band_high [expr {min($band_high, [microns [$box yMin]])}]
  } else {
    set band_low [expr {max($band_low, [microns [$box yMax]])}]
  }
  lappend keepouts [list [expr {[microns [$box xMin]] - $margin}] [expr {[microns [$box yMin]] - $margin}] \
    [expr {[microns [$box xMax]] + $margin}] [expr {[microns [$box yMax]] + $margin}]]
}
set centre [list [expr {([lindex $core_box 0] + [lindex $core_box 2]) / 2}] [expr {($band_low + $band_high) / 2}]]
puts [format "band %.1f to %.1f um, centre (%.1f, %.1f)" $band_low $band_high {*}$centre]

# trig_clk sinks: registers and sram clock pins go to leaf clusters, clock gates to branches of their own
set sinks {}
set gates {}
foreach pin [get_pins -of_objects [get_nets trig_clk] -filter "direction == input"] {
  if {[llength [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == GCLK"]]} {
    lappend gates $pin
  } else {
    lappend sinks $pin
  }
}
puts "trig_clk: [llength $sinks] register and sram clock pins, [llength $gates] clock gates"

# leaf clusters sized for the clock pin slew at the typical corner
set leaves {}
foreach cluster [bisect [sink_points $sinks] $::env(CTS_LEAF_CAP) $::env(CTS_LEAF_SPAN)] {
  set location [centroid $cluster]
  set input [tree_buffer [lmap point $cluster {lindex $point 3}] $buffer clkbuf_leaf $location]
  lappend leaves [list {*}$location 1 $input]
}
puts "leaf buffers: [llength $leaves]"

# taps on the spine along the band's centre line, each over a group of leaves; a leaf far from the spine
# counts for more, since it brings its share of the tap's wire
set taps {}
set leaves [lmap leaf $leaves {
  lreplace $leaf 2 2 [expr {1 + abs([lindex $leaf 1] - [lindex $centre 1]) / $::env(CTS_TAP_REACH)}]
}]
foreach group [bisect $leaves $::env(CTS_TAP_LEAVES) $::env(CTS_TAP_SPAN)] {
  set location [list [lindex [centroid $group] 0] [lindex $centre 1]]
  lappend taps [list {*}$location 1 [tree_buffer [lmap point $group {lindex $point 3}] $buffer clkbuf_tap $location]]
}
puts "taps: [llength $taps]"

# spines from the centre along each half of the band: the taps of a half are cut by distance into segments,
# and two interleaved spines share each segment, so that both carry the same wire and a spine to the near
# taps carries none to the far ones
set halves [dict create]
foreach tap $taps {
  set side [expr {[lindex $tap 0] < [lindex $centre 0] ? "west" : "east"}]
  dict lappend halves $side [linsert $tap 0 [expr {abs([lindex $tap 0] - [lindex $centre 0])}]]
}
set segments $::env(CTS_SPINE_SEGMENTS)
set trunk {}
dict for {side group} $halves {
  set group [lsort -real -index 0 $group]
  set reach [expr {[lindex $group end 0] + 1}]
  set spines [dict create]
  set index 0
  foreach tap $group {
    set segment [expr {int([lindex $tap 0] / $reach * $segments)}]
    dict lappend spines ${segment}_[expr {[incr index] % 2}] [lindex $tap 4]
  }
  dict for {name loads} $spines {
    lappend trunk [tree_buffer $loads $buffer clkbuf_spine_${side}_$name $centre]
  }
}
puts "spines: [llength $trunk]"

# a clock gate stands in for a tap over leaf clusters of its own registers, and the trim below sizes a delay
# element ahead of it, since a gate is faster than a loaded tap. a gate whose leaves lie far from it drives
# them through a clkbuf_16 beside it, since the gate's own output took up to 0.8 ns and 0.7 ns of slew at
# ss on those wires, and takes its clock from a branch buffer without an element, so that its path is no
# deeper than a tap's
set branch_loads [dict create]
foreach gate $gates {
  set output [get_pins -of_objects [get_cells -of_objects $gate] -filter "lib_pin_name == GCLK"]
  set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  lassign [pin_location $gate] x y
  set reach 0
  set gate_leaves {}
  foreach cluster [bisect [sink_points $loads] $::env(CTS_LEAF_CAP) $::env(CTS_LEAF_SPAN)] {
    set location [centroid $cluster]
    set reach [expr {max($reach, abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y))}]
    lappend gate_leaves [tree_buffer [lmap point $cluster {lindex $point 3}] $buffer clkbuf_gate $location]
  }
  if {$reach > $::env(CTS_GATE_REACH)} {
    tree_buffer $gate_leaves $buffer clkbuf_drive [list $x $y]
    dict lappend branch_loads far [list $x $y [input_cap $gate] $gate]
  } else {
    set element [tree_buffer [list $gate] $::env(CTS_GATE_ELEMENT) clkbuf_element [list $x $y]]
    dict lappend branch_loads near [list $x $y [input_cap $element] $element]
  }
}
set branches {}
foreach class [dict values $branch_loads] {
  foreach group [bisect $class $::env(CTS_BRANCH_CAP) Inf] {
    lappend branches [tree_buffer [lmap point $group {lindex $point 3}] $buffer clkbuf_branch [centroid $group]]
  }
}

# two root buffers at the pin, one for the spines and one for the branch buffers, each driving its own wire
# to the band's centre; on global routes a single root carried 0.49 pF at 0.74 ns of slew
set box [[$block findBTerm trig_clk] getBBox]
set pin [list [microns [$box xCenter]] [microns [$box yCenter]]]
tree_buffer $trunk $buffer clkbuf_root_trig $pin
tree_buffer $branches $buffer clkbuf_root_branch $pin

# fab_clk on its own scale: a root buffer at the pin and leaf clusters
set fab_sinks [get_pins -of_objects [get_nets fab_clk] -filter "direction == input"]
set fab_leaves {}
foreach cluster [bisect [sink_points $fab_sinks] $::env(CTS_LEAF_CAP) $::env(CTS_LEAF_SPAN)] {
  lappend fab_leaves [tree_buffer [lmap point $cluster {lindex $point 3}] $buffer clkbuf_leaf_fab [centroid $cluster]]
}
set box [[$block findBTerm fab_clk] getBBox]
tree_buffer $fab_leaves $buffer clkbuf_root_fab [list [microns [$box xCenter]] [microns [$box yCenter]]]
puts "fab_clk: [llength $fab_sinks] sinks, [llength $fab_leaves] leaf buffers"
foreach port {trig_clk fab_clk} {
  [[$block findBTerm $port] getNet] setSigType CLOCK
}
detailed_placement

# port budgets follow the tree: source the constraints again with the tree built
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
# the test inputs stay free in the flow, so that shift paths get hold repair too
unset_case_analysis [get_ports {scan_en scan_mode}]
# both are constant in every mode, so their own paths are not timed in the flow either
set_false_path -from [get_ports {scan_en scan_mode}]
estimate_parasitics -placement

# skew trim at the slow corner toward a high percentile of all arrivals; the global routing stage trims
# again on its own parasitics
set sizes [trim_tree {*}[arrival_target $::env(CTS_TRIM_PERCENTILE)]]
puts "trimmed sizes: $sizes"
detailed_placement
estimate_parasitics -placement

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin 0.05 -max_passes $::env(SETUP_REPAIR_PASSES)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

set reports $::env(BUILD)/reports
file mkdir $reports
estimate_parasitics -placement
set_case_analysis 0 [get_ports {scan_en scan_mode}]
foreach corner $::env(CORNERS) {
  puts [format "%s: setup wns %.3f ns, tns %.3f ns; hold wns %.3f ns" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
report_clock_skew > $reports/cts_skew.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/cts_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $reports/cts_hold_paths.rpt
report_design_area

write_stage cts
