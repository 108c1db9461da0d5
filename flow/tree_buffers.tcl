# buffers placed on a net's detailed wires. A net over the slew limit whose driver has no larger cell is
# split where its routed tree carries more than a set capacitance, so each buffer sits on the path that the
# wires take and drives the loads beyond it. Repeaters placed on a Steiner estimate of such a net did not
# follow its route (signoff-6: the first of them drove 380 fF after the route).

# the routed tree of a net: a dict with nodes (id -> x y in dbu), edges (id -> list of neighbour ids and
# lengths) and the node nearest each of the net's pins (the pin's database id -> node id). Wires are split at every point that
# another path of the net starts from or ends on, and parts that the wire data leaves apart are joined at
# their nearest points, so the result is one graph
proc routed_tree {net step} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set previous ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set previous ""
      continue
    }
    if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} continue
    lassign [$decoder getPoint] x y
    if {$previous ne "" && $previous ne [list $x $y]} {
      lappend segments [list {*}$previous $x $y]
    } elseif {$previous eq ""} {
      lappend segments [list $x $y $x $y]
    }
    set previous [list $x $y]
  }

  # points: segment ends, split further every step dbu so that a buffer can sit inside a long segment
  set points [dict create]
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    dict set points "$x0 $y0" 1
    dict set points "$x1 $y1" 1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set pieces [expr {int(ceil(double($length) / $step))}]
    for {set i 1} {$i < $pieces} {incr i} {
      dict set points "[expr {$x0 + ($x1 - $x0) * $i / $pieces}] [expr {$y0 + ($y1 - $y0) * $i / $pieces}]" 1
    }
  }
  set ids [dict create]
  set nodes [dict create]
  set id 0
  foreach point [dict keys $points] {
    dict set ids $point $id
    dict set nodes $id $point
    incr id
  }

  # edges between consecutive points on each segment
  set edges [dict create]
  foreach id [dict keys $nodes] {
    dict set edges $id {}
  }
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    set on {}
    dict for {point id} $ids {
      lassign $point x y
      if {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)
          && ($x0 == $x1 || $y0 == $y1)} {
        lappend on [list [expr {abs($x - $x0) + abs($y - $y0)}] $id]
      }
    }
    set on [lsort -integer -index 0 $on]
    for {set i 1} {$i < [llength $on]} {incr i} {
      lassign [lindex $on [expr {$i - 1}]] d0 a
      lassign [lindex $on $i] d1 b
      if {$a == $b} continue
      dict lappend edges $a [list $b [expr {$d1 - $d0}]]
      dict lappend edges $b [list $a [expr {$d1 - $d0}]]
    }
  }

  # join the parts: each part that the first cannot reach is tied at its nearest point pair
  while {1} {
    set reached [dict create [lindex [dict keys $nodes] 0] 1]
    set queue [dict keys $reached]
    while {[llength $queue] > 0} {
      set queue [lassign $queue node]
      foreach edge [dict get $edges $node] {
        set next [lindex $edge 0]
        if {![dict exists $reached $next]} {
          dict set reached $next 1
          lappend queue $next
        }
      }
    }
    if {[dict size $reached] == [dict size $nodes]} break
    set best ""
    dict for {a point_a} $nodes {
      if {![dict exists $reached $a]} continue
      lassign $point_a xa ya
      dict for {b point_b} $nodes {
        if {[dict exists $reached $b]} continue
        lassign $point_b xb yb
        set distance [expr {abs($xa - $xb) + abs($ya - $yb)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $a $b]
        }
      }
    }
    lassign $best distance a b
    dict lappend edges $a [list $b $distance]
    dict lappend edges $b [list $a $distance]
  }

  # each pin at the node nearest the centre of its shapes
  set pins [dict create]
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set px [$box xCenter]
    set py [$box yCenter]
    set best ""
    dict for {id point} $nodes {
      lassign $point x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $id]
      }
    }
    dict set pins [$iterm getId] [lindex $best 1]
  }
  return [dict create nodes $nodes edges $edges pins $pins]
}

# buffers of cell on the routed tree of net (a timer net), each where the tree beyond a point carries more
# than max_cap (farads) of wire and pin capacitance; wire capacitance is the net's extracted total spread
# evenly over its routed length at the slow corner. Buffers nearer the loads are put in first, and each
# counts as its input pin beyond it. The buffers are named prefix_<n> from index on; returns their
# database instances; the log lines begin with label
proc buffer_routed_tree {label net cell max_cap prefix index} {
  set db_net [sta::sta_to_db_net $net]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set tree [routed_tree $db_net [expr {50 * $dbu}]]
  if {$tree eq ""} {
    puts "$label: [get_full_name $net] has no detailed wires, left as it is"
    return {}
  }
  set nodes [dict get $tree nodes]
  set edges [dict get $tree edges]
  set pin_nodes [dict get $tree pins]

  # wire capacitance per dbu of routed length
  set length 0
  dict for {node list} $edges {
    foreach edge $list {
      incr length [lindex $edge 1]
    }
  }
  set length [expr {$length / 2.0}]
  set scene [sta::find_scene slow]
  set pin_total 0.0
  set driver ""
  set loads [dict create]
  set load_nodes [dict create]
  foreach pin [get_pins -of_objects $net] {
    set id [[sta::sta_to_db_pin $pin] getId]
    if {![dict exists $pin_nodes $id]} {
      puts "$label: [get_full_name $pin] is not on the tree of [get_full_name $net], left as it is"
      return {}
    }
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
      set root [dict get $pin_nodes $id]
      continue
    }
    dict set load_nodes [get_full_name $pin] [dict get $pin_nodes $id]
    set port [$pin liberty_port]
    set cap [expr {$port eq "NULL" ? 0.0 : [$port capacitance $scene max]}]
    set pin_total [expr {$pin_total + $cap}]
    dict set loads [get_full_name $pin] $cap
  }
  set wire_total [$net wire_capacitance $scene max]
  set per_dbu [expr {$length > 0 ? max($wire_total, 0.0) / $length : 0.0}]
  if {$driver eq ""} {
    puts "$label: [get_full_name $net] has no driver, left as it is"
    return {}
  }

  # the tree from the driver's node: parents and an order from the loads up
  set parent [dict create $root ""]
  set order [list $root]
  for {set i 0} {$i < [llength $order]} {incr i} {
    set node [lindex $order $i]
    foreach edge [dict get $edges $node] {
      lassign $edge next distance
      if {![dict exists $parent $next]} {
        dict set parent $next [list $node $distance]
        lappend order $next
      }
    }
  }
  set at_node [dict create]
  dict for {name node} $load_nodes {
    dict lappend at_node $node $name
  }

  # from the loads up: the capacitance beyond each node and the pins that it reaches; a node over max_cap
  # gets a buffer for what lies beyond it, which then counts as the buffer's input
  set input_cap [[lindex [get_lib_pins */[get_name $cell]/A] 0] capacitance $scene max]
  set beyond [dict create]
  set reached [dict create]
  set buffers {}
  foreach node [lreverse $order] {
    set cap 0.0
    set names {}
    if {[dict exists $at_node $node]} {
      foreach name [dict get $at_node $node] {
        set cap [expr {$cap + [dict get $loads $name]}]
        lappend names $name
      }
    }
    foreach edge [dict get $edges $node] {
      set child [lindex $edge 0]
      if {[lindex [dict get $parent $child] 0] ne $node || $child eq $root} continue
      set cap [expr {$cap + [dict get $beyond $child] + [lindex [dict get $parent $child] 1] * $per_dbu}]
      lappend names {*}[dict get $reached $child]
    }
    if {$cap > $max_cap && $node ne $root && [llength $names] > 0} {
      lappend buffers [list $node $names]
      set cap $input_cap
      set names [list buffer:[expr {[llength $buffers] - 1}]]
    }
    dict set beyond $node $cap
    dict set reached $node $names
  }
  puts [format "%s: %s, %.0f um routed, %.1f fF of wire and %.1f fF of pins, %d buffers on its tree" $label \
    [get_full_name $net] [expr {$length / $dbu}] [expr {$wire_total * 1e15}] [expr {$pin_total * 1e15}] [llength $buffers]]

  # buffers in that order, each driving its loads and the input pins of the buffers beyond it
  set made {}
  foreach entry $buffers {
    lassign $entry node names
    set load_pins {}
    foreach name $names {
      if {[string match buffer:* $name]} {
        set inst [lindex $made [string range $name 7 end]]
        lappend load_pins [get_pins [$inst getName]/A]
      } else {
        lappend load_pins [get_pins $name]
      }
    }
    lassign [dict get $nodes $node] x y
    set location [off_macros [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set name ${prefix}_$index
    set inst [insert_buffer -load_pins $load_pins -buffer_cell $cell -buffer_name $name -net_name ${name}_net \
      -location $location]
    incr index
    lappend made [sta::sta_to_db_inst $inst]
    puts [format "%s: %s at %.1f %.1f drives %d pins" $label $name {*}$location [llength $load_pins]]
  }
  return $made
}

# nets with a pin over threshold (ns) in a violators' report written to report, whose driver has no larger
# cell, each buffered on its routed tree (buffer_routed_tree); returns the new database instances
proc buffer_routed_slew_nets {label report threshold cell max_cap prefix} {
  slew_violators_in $report
  set nets [dict create]
  foreach name [slew_pins_over $report $threshold] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} continue
    set driver_cell [get_cells -of_objects $drivers]
    if {[next_size [get_property $driver_cell ref_name]] eq "" && ![[[sta::sta_to_db_inst $driver_cell] getMaster] isBlock]} {
      dict set nets [get_full_name $net] $net
    }
  }
  set made {}
  foreach net [dict values $nets] {
    lappend made {*}[buffer_routed_tree $label $net $cell $max_cap $prefix [llength $made]]
  }
  return $made
}
