proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [microns [$box xCenter]] [microns [$box yCenter]]]
}

proc input_cap {pin} {
  set name [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
  set lib_pin [lindex [get_lib_pins -quiet */$name] 0]
  if {$lib_pin eq ""} {
    error "no liberty pin $name"
  }
  return [get_property $lib_pin capacitance]
}

# {x y weight pin} for each pin
proc sink_points {pins} {
  return [lmap pin $pins {list {*}[pin_location $pin] [input_cap $pin] $pin}]
}

# split {x y weight item} points across their longer side until no part carries more than limit or spans
# more than span um (half perimeter). every cut leaves a whole number of parts on either side
proc bisect {points limit span} {
  set total 0.0
  set x_low Inf
  set x_high -Inf
  set y_low Inf
  set y_high -Inf
  foreach point $points {
    lassign $point x y weight
    set total [expr {$total + $weight}]
    set x_low [expr {min($x_low, $x)}]
    set x_high [expr {max($x_high, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set y_high [expr {max($y_high, $y)}]
  }
  set width [expr {$x_high - $x_low}]
  set height [expr {$y_high - $y_low}]
  set parts [expr {max(1, int(ceil($total / $limit - 1e-9)))}]
  if {$parts == 1 && $width + $height > $span} {
    set parts 2
  }
  if {$parts == 1 || [llength $points] == 1} {
    return [list $points]
  }

  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set share [expr {$total * ($parts / 2) / $parts}]
  set sum 0.0
  set cut 0
  foreach point $sorted {
    if {$cut > 0 && $sum + [lindex $point 2] / 2 > $share} break
    set sum [expr {$sum + [lindex $point 2]}]
    incr cut
  }
  set cut [expr {min($cut, [llength $sorted] - 1)}]
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
    [bisect [lrange $sorted $cut end] $limit $span]]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# a buffer location off the macros and their pin strips, inside the core
proc free_location {x y} {
  global keepouts core_box
  lassign $core_box core_x0 core_y0 core_x1 core_y1
  set x [expr {min(max($x, $core_x0 + 2), $core_x1 - 2)}]
  set y [expr {min(max($y, $core_y0 + 2), $core_y1 - 2)}]
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] [expr {$x0 - 2}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 2}] $y] \
      [list [expr {$y - $y0}] $x [expr {$y0 - 2}]] [list [expr {$y1 - $y}] $x [expr {$y1 + 2}]]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# one buffer of the tree, driving the given input pins from the net that feeds them now
proc tree_buffer {loads cell name location} {
  set inst [insert_buffer -load_pins $loads -buffer_cell $cell -buffer_name $name -net_name $name \
    -location [free_location {*}$location]]
  [[sta::sta_to_db_pin [get_pins -of_objects $inst -filter "direction == output"]] getNet] setSigType CLOCK
  return [get_pins -of_objects $inst -filter "direction == input"]
}

# arrival and slew at every register and sram clock pin below a tree buffer or gate
proc sink_figures {inst} {
  set figures {}
  set output [get_pins -of_objects $inst -filter "direction == output"]
  foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {clkbuf|clkdlybuf|dlclkp} [get_property $cell ref_name]]} {
      lappend figures {*}[sink_figures $cell]
    } else {
      lappend figures [list [get_property $pin arrival_max_rise] \
        [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
    }
  }
  return $figures
}

# replace_cell drops the placement estimate of the nets on the cell, which are estimated again
proc resize {inst cell} {
  replace_cell [get_full_name $inst] [lindex [get_lib_cells */$cell] 0]
  foreach pin [get_pins -of_objects $inst] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      est::estimate_parasitic_net $net
    }
  }
}

# size a tree buffer, of the given cells, so that the mean arrival of the registers below it comes nearest
# the target while the slew at its own loads stays within the limit and no register below it arrives after
# the ceiling; offset is added to the mean, the slew and the latest arrival
proc trim {inst cells target ceiling slew_limit {offset {0 0 0}}} {
  set chosen [get_property $inst ref_name]
  set best Inf
  foreach cell $cells {
    resize $inst $cell
    lassign [lmap figure [trim_figures $inst] shift $offset {expr {$figure + $shift}}] mean slew latest
    if {$slew <= $slew_limit && $latest <= $ceiling && abs($mean - $target) < $best} {
      set best [expr {abs($mean - $target)}]
      set chosen $cell
    }
  }
  resize $inst $chosen
  return $chosen
}

# mean and latest arrival of the registers below a tree buffer, and the worst slew at its own loads
proc trim_figures {inst} {
  set arrivals [lmap item [sink_figures $inst] {lindex $item 0}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set output [get_pins -of_objects $inst -filter "direction == output"]
  set slew [tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
  }]]
  return [list $mean $slew [tcl::mathfunc::max {*}$arrivals]]
}

# the trig_clk arrival at the given percentile of every register and sram clock pin, and the latest
proc arrival_target {percentile} {
  set arrivals [lsort -real [lmap pin [concat [all_registers -clock_pins] [get_pins */u_macro/clk*]] {
    expr {"trig_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}] ? [get_property $pin arrival_max_rise] : [continue]}
  }]]
  set target [lindex $arrivals [expr {int($percentile / 100.0 * ([llength $arrivals] - 1))}]]
  puts [format "trig_clk arrivals %.3f to %.3f ns, target %.3f ns" [lindex $arrivals 0] [lindex $arrivals end] $target]
  return [list $target [lindex $arrivals end]]
}

proc trimmed_cells {} {
  return [concat [tree_cells clkbuf_spine*] [tree_cells clkbuf_tap*] [tree_cells clkbuf_drive*] \
    [tree_cells clkbuf_leaf\[0-9\]*] [tree_cells clkbuf_gate*] [tree_cells clkbuf_element*]]
}

# skew trim from the spines down: spines, taps and gate drivers, leaf buffers, then the gates' delay
# elements take the cell whose registers arrive nearest the target, so that early branches are slowed and
# none passes the latest arrival. offsets holds the figures' offsets for every cell, by name
proc trim_tree {target ceiling {offsets {}}} {
  set sizes [dict create]
  foreach inst [tree_cells clkbuf_spine*] {
    dict incr sizes [trim $inst $::env(CTS_TRIM_SPINE_CELLS) $target $ceiling $::env(CTS_TRIM_TAP_SLEW) \
      [trim_offset $offsets $inst]]
  }
  foreach inst [concat [tree_cells clkbuf_tap*] [tree_cells clkbuf_drive*]] {
    dict incr sizes [trim $inst $::env(CTS_TRIM_TAP_CELLS) $target $ceiling $::env(CTS_TRIM_TAP_SLEW) \
      [trim_offset $offsets $inst]]
  }
  foreach inst [concat [tree_cells clkbuf_leaf\[0-9\]*] [tree_cells clkbuf_gate*]] {
    dict incr sizes [trim $inst $::env(CTS_TRIM_LEAF_CELLS) $target $ceiling $::env(CTS_TRIM_SLEW) \
      [trim_offset $offsets $inst]]
  }
  # twice, since each element's input loads the branch that the others share
  foreach pass {1 2} {
    foreach inst [tree_cells clkbuf_element*] {
      trim $inst $::env(CTS_TRIM_ELEMENT_CELLS) $target $ceiling $::env(CTS_TRIM_SLEW) [trim_offset $offsets $inst]
    }
  }
  foreach inst [tree_cells clkbuf_element*] {
    dict incr sizes [get_property $inst ref_name]
  }
  return $sizes
}

proc trim_offset {offsets inst} {
  set name [get_full_name $inst]
  return [expr {[dict exists $offsets $name] ? [dict get $offsets $name] : {0 0 0}}]
}

# tree buffers by name at every level of the hierarchy
proc tree_cells {pattern} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [lindex [split [$inst getName] /] end]]} {
      lappend cells [get_cells [$inst getName]]
    }
  }
  return $cells
}
