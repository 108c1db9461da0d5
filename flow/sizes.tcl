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

# the driver of each net with a pin over the slew limit takes the next larger size, in up to rounds rounds,
# each judged on the violators' report written to report; the log lines begin with label
proc upsize_slew_drivers {label report {rounds 3}} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set upsized 0
    set drivers [dict create]
    foreach name [slew_violators_in $report] {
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
