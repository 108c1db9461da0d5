# cell sizes for the repairs on routed databases (sizing, mend and ECO stages)

# the next larger cell of the same function and row height, or "" at the largest
proc next_size {master} {
  if {![regexp {^(sky130_fd_sc_hd__\w+)_(\d+)$} $master -> base size]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells */${base}_*] {
    set name [get_name $cell]
    if {![regexp "^${base}_(\\d+)\$" $name -> other] || $other <= $size || [lsearch -exact $::env(DONT_USE_CELLS) $name] >= 0} {
      continue
    }
    if {$best eq "" || $other < [lindex $best 0]} {
      set best [list $other $name]
    }
  }
  return [lindex $best 1]
}

# pins over the slew limit, from the violators' report of every corner, written to report
proc slew_violators_in {report} {
  report_check_types -max_slew -violators > $report
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set pins {}
  foreach line $lines {
    if {[regexp {^\s*(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# output pins over their capacitance limit, from the violators' report of every corner, written to report
proc capacitance_violators_in {report} {
  report_check_types -max_capacitance -violators > $report
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set pins {}
  foreach line $lines {
    if {[regexp {^\s*(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# the driver of each net with a pin over the slew limit, or over its capacitance limit, takes the next larger
# size, in up to rounds rounds, each judged on the violators' reports written to report and report.cap; the
# log lines begin with label. resize-4 left one pin 3.5% over its capacitance limit that only slew was
# judged against
proc upsize_slew_drivers {label report {rounds 3}} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set upsized 0
    set drivers [dict create]
    foreach name [concat [slew_violators_in $report] [capacitance_violators_in $report.cap]] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    foreach name [dict keys $drivers] {
      set cell [get_cells $name]
      set next [next_size [get_property $cell ref_name]]
      # the instance from the timer's cell: on route-10 findInst did not find one driver by the name
      # that the timer gave, and the stage stopped on the NULL it returned
      if {$next eq "" || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        puts "$label: slew below $name ([get_property $cell ref_name]) has no larger cell"
        continue
      }
      replace_cell $name [lindex [get_lib_cells */$next] 0]
      incr upsized
    }
    puts "$label: slew round $round, $upsized drivers upsized"
    if {$upsized == 0} break
  }
}

# pins over threshold (ns) in a violators' report written by slew_violators_in
proc slew_pins_over {report threshold} {
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set pins {}
  foreach line $lines {
    if {[regexp {^\s*(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+\s+\(VIOLATED\)} $line -> name slew] && $slew > $threshold} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# a net with a pin over threshold (ns) whose driver has no larger cell is buffered again by the resizer's
# repair of that net alone, with a repeater at least every max_length um, so that no wire between two
# drivers is long; the cells of weak_buffers (patterns) are not used for it. Returns the number of nets
proc split_slew_nets {label report threshold max_length weak_buffers} {
  slew_violators_in $report
  set nets [dict create]
  foreach name [slew_pins_over $report $threshold] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      if {[next_size [get_property $cell ref_name]] eq "" && ![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        dict set nets [get_full_name $net] $net
      }
    }
  }
  set weak [get_lib_cells $weak_buffers]
  set_dont_use $weak
  foreach name [dict keys $nets] {
    puts "$label: $name buffered again, repeaters at most $max_length um apart"
    rsz::repair_net_cmd [dict get $nets $name] [sta::distance_ui_sta $max_length] 0 0
  }
  unset_dont_use $weak
  return [dict size $nets]
}

proc pin_xy {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}
# a point off every macro, by the shortest move to a point 5 um outside its edge
proc off_macros {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] [expr {$x0 - 5}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 5}] $y] \
      [list [expr {$y - $y0}] $x [expr {$y0 - 5}]] [list [expr {$y1 - $y}] $x [expr {$y1 + 5}]]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# the signal nets of the given pins that have one driver, not a macro: a dict from net to its pins
proc slew_nets_of {pin_names} {
  set slew_nets [dict create]
  foreach name $pin_names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} continue
    set driver_cell [get_cells -of_objects $drivers]
    if {[[[sta::sta_to_db_inst $driver_cell] getMaster] isBlock]} continue
    dict lappend slew_nets $net $pin
  }
  return $slew_nets
}

# each net of slew_nets (from slew_nets_of) gets a buffer of cell beside its driver that drives all of its
# loads, as a larger size of the driver would. Where the driver is that buffer already, its wire is the
# cause: with max_cap given, buffers go on the net's detailed wires wherever the tree beyond a point carries
# more than max_cap farads (buffer_routed_tree, flow/tree_buffers.tcl), and without it a second buffer
# halfway between the driver and the pins over the limit drives those pins alone. On resize-4 that halfway
# buffer, placed on estimates, took only part of a 734 fF net. The buffers are named prefix_<n>; returns
# their database instances; the log lines begin with label
proc buffer_slew_nets {label slew_nets cell prefix {max_cap ""}} {
  set slew_buffers {}
  set index 0
  foreach net [dict keys $slew_nets] {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set name ${prefix}_$index
    if {[get_property [get_cells -of_objects $driver] ref_name] ne [get_name $cell]} {
      set inst [insert_buffer -net $net -buffer_cell $cell -buffer_name $name -net_name ${name}_net \
        -location [pin_xy $driver]]
    } elseif {$max_cap ne ""} {
      set made [buffer_routed_tree $label $net $cell $max_cap ${prefix}_tree$index 0]
      lappend slew_buffers {*}$made
      incr index
      continue
    } else {
      set loads {}
      set x 0.0
      set y 0.0
      foreach pin [dict get $slew_nets $net] {
        if {[get_property $pin direction] ne "input"} continue
        lappend loads $pin
        lassign [pin_xy $pin] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
      }
      if {[llength $loads] == 0} continue
      lassign [pin_xy $driver] dx dy
      set location [off_macros [expr {($dx + $x / [llength $loads]) / 2}] [expr {($dy + $y / [llength $loads]) / 2}]]
      set inst [insert_buffer -load_pins $loads -buffer_cell $cell -buffer_name $name -net_name ${name}_net \
        -location $location]
    }
    incr index
    lappend slew_buffers [sta::sta_to_db_inst $inst]
    puts "$label: slew buffer [get_full_name $inst] at [[sta::sta_to_db_inst $inst] getLocation] on the net of [get_full_name $driver]"
  }
  return $slew_buffers
}
