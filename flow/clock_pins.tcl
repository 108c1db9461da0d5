# SRAM clock pins over CLOCK_SLEW_TARGET at tt_025C_1v80, each given a clock buffer of its own beside the
# leaf buffer that drove it, fed from that leaf buffer's input net. The SRAM's Liberty measures slew from
# 10% to 90% and the cell library's from 20% to 80%, so the same edge reads a third slower at an SRAM pin
# than at a register's: on route-9's final database the leaf nets that reach registers at 0.123 to 0.128 ns
# reach the SRAM pins at 0.164 and 0.170 ns, over sign-off's 0.15 ns, below leaf buffers that are already
# clkbuf_16. A buffer that drives one SRAM pin sharpens the edge without another tree level. Its cell, of
# CLOCK_SRAM_CELLS, is the one whose arrival at the pin at ss comes nearest the arrival before, not later
# than CLOCK_SRAM_LATER ns after it, with the slew at tt within the target. On route-9's final database a
# clock buffer alone brought the pins 0.12 to 0.22 ns earlier than their leaf buffers had, so delay
# buffers are among the cells.

# slew of a pin at one corner, the worse of rise and fall, in ns
proc corner_slew {pin corner} {
  set keys(-corner) $corner
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  foreach vertex [[sta::get_port_pin_error pin $pin] vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 6])}]
    }
  }
  return $worst
}

# the corner whose cell library is the given one
proc library_corner {library} {
  foreach corner $::env(CORNERS) {
    if {[string match *$library* $::env([string toupper $corner]_LIB_FILES)]} {
      return $corner
    }
  }
  error "no corner reads the $library library"
}

proc typical_corner {} {
  return [library_corner tt_025C_1v80]
}

# latest arrival of the rising edge, over the corners
proc pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# returns the new buffers and the nets whose wires no longer match their pins (the parent and the leaf
# nets, and the new ones)
proc split_sram_clocks {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set typical [typical_corner]
  set target $::env(CLOCK_SLEW_TARGET)
  set later $::env(CLOCK_SRAM_LATER)
  set buffers {}
  set nets {}
  foreach pin [get_pins */u_macro/clk*] {
    set slew [corner_slew $pin $typical]
    if {$slew <= $target} continue
    set arrival [pin_arrival $pin]
    set name [get_full_name $pin]
    set leaf_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set leaf [[sta::sta_to_db_pin $leaf_pin] getInst]
    if {![string match *clkbuf* [[$leaf getMaster] getName]]} {
      puts "clock pins: $name is driven by [$leaf getName], not a tree buffer; left as it is"
      continue
    }
    set leaf_net [[sta::sta_to_db_pin $leaf_pin] getNet]
    set parent_net [[$leaf findITerm A] getNet]
    set sram_iterm [sta::sta_to_db_pin $pin]

    # the new buffer and its net, in the top module, placed on the leaf buffer's origin for legalization
    set base "clkbuf_sram_[string map {/ _} [regsub {/u_sram/u_macro/} $name _]]"
    set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_4] $base]
    set net [odb::dbNet_create $block ${base}_net]
    $net setSigType CLOCK
    $inst setLocation {*}[$leaf getLocation]
    $inst setOrient [$leaf getOrient]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $parent_net
    $sram_iterm disconnect
    $sram_iterm connect $net
    [$inst findITerm X] connect $net

    set best ""
    foreach cell $::env(CLOCK_SRAM_CELLS) {
      replace_cell [get_cells $base] [lindex [get_lib_cells */$cell] 0]
      est::estimate_parasitic_net [get_nets ${base}_net]
      set new_arrival [pin_arrival $pin]
      set new_slew [corner_slew $pin $typical]
      puts [format "clock pins: %s with %s: arrival %.3f ns (was %.3f), slew at tt %.3f ns (was %.3f)" \
        $name $cell $new_arrival $arrival $new_slew $slew]
      if {$new_slew > $target || $new_arrival > $arrival + $later} continue
      set distance [expr {abs($new_arrival - $arrival)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $cell $new_arrival $new_slew]
      }
    }
    if {$best eq ""} {
      # no size meets both: the pin goes back to its leaf buffer
      $sram_iterm disconnect
      $sram_iterm connect $leaf_net
      odb::dbInst_destroy [$block findInst $base]
      odb::dbNet_destroy [$block findNet ${base}_net]
      puts "clock pins: no buffer size brings $name within the slew target and the arrival bound; left on [$leaf getName]"
      continue
    }
    lassign $best distance cell new_arrival new_slew
    replace_cell [get_cells $base] [lindex [get_lib_cells */$cell] 0]
    est::estimate_parasitic_net [get_nets ${base}_net]
    puts [format "clock pins: %s on %s (%s): arrival %.3f ns, was %.3f; slew at tt %.3f ns, was %.3f" \
      $name $base $cell $new_arrival $arrival $new_slew $slew]
    lappend buffers [$block findInst $base]
    lappend nets $parent_net $leaf_net [$block findNet ${base}_net]
  }
  puts "clock pins: [llength $buffers] SRAM clock pins given a buffer of their own"
  return [list $buffers $nets]
}

# trig_clk's arrivals at ss drawn toward the specification's budgets by sizing tree buffers. On route-10's
# final database the latest sinks hung below clkbuf_4 taps whose outputs had 0.61 to 0.72 ns of slew, and
# the earliest below the small leaf buffers after the configuration's clock gates. A tap whose latest sink
# arrives after CLOCK_INSERTION_TARGET takes the next larger clkbuf (its leaf does, where the tap is already
# the largest); then a leaf whose earliest sink arrives more than CLOCK_SKEW_TARGET before the latest takes
# the cell of CLOCK_SRAM_CELLS that brings it nearest that bound from above, without passing the latest
# arrival or the clock pin slew target at tt. A change is kept only if setup at ss stays within
# CLOCK_BALANCE_SETUP_LOSS of its floor and hold at every corner at its floor: the slack before the
# balance, or the repair margins where those are lower. Arrivals are read with the constraints' late
# derate on, so the targets are scaled by CLOCK_LATE_DERATE.

# the sinks of a clock: register clock pins and SRAM clock pins
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [concat [all_registers -clock_pins] [get_pins */u_macro/clk*]] {
    if {$clock in [lmap item [get_property $pin clocks] {get_name $item}]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# the instance that drives an instance pin's net, or NULL
proc driver_of {iterm} {
  if {$iterm eq "NULL"} {
    return NULL
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

proc clkbuf_size {inst} {
  if {[regexp {^sky130_fd_sc_hd__clkbuf_(\d+)$} [[$inst getMaster] getName] -> size]} {
    return $size
  }
  return ""
}

# worst slacks: setup at ss, hold at each corner
proc balance_slacks {} {
  set slacks [list [sta::worst_slack -corner [library_corner ss_100C_1v60] -max]]
  foreach corner $::env(CORNERS) {
    lappend slacks [sta::worst_slack -corner $corner -min]
  }
  return $slacks
}

proc balance_within {slacks floors} {
  foreach slack $slacks floor $floors {
    if {$slack < $floor - 1e-4} {
      return 0
    }
  }
  return 1
}

proc format_slacks {slacks} {
  return [join [lmap slack $slacks {format %.3f $slack}] /]
}

# sinks grouped by the leaf buffer that drives them
proc sinks_by_leaf {sinks} {
  set leaves [dict create]
  foreach pin $sinks {
    set leaf [driver_of [sta::sta_to_db_pin $pin]]
    if {$leaf ne "NULL"} {
      dict lappend leaves [$leaf getName] $pin
    }
  }
  return $leaves
}

proc arrival_span {pins} {
  set times [lmap pin $pins {pin_arrival $pin}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# returns the resized tree buffers
proc balance_clock_tree {clock} {
  set block [ord::get_db_block]
  set typical [typical_corner]
  set late_target [expr {$::env(CLOCK_INSERTION_TARGET) * $::env(CLOCK_LATE_DERATE)}]
  set skew_target [expr {$::env(CLOCK_SKEW_TARGET) * $::env(CLOCK_LATE_DERATE)}]
  set sinks [clock_sinks $clock]
  set before [balance_slacks]
  set floors [list [expr {min([lindex $before 0], $::env(RESIZE_SETUP_MARGIN)) - $::env(CLOCK_BALANCE_SETUP_LOSS)}]]
  foreach slack [lrange $before 1 end] {
    lappend floors [expr {min($slack, $::env(HOLD_MARGIN))}]
  }
  lassign [arrival_span $sinks] earliest latest
  puts [format "clock balance: %s, %d sinks from %.3f to %.3f ns (derated); setup at ss, hold at each corner %s ns" \
    $clock [llength $sinks] $earliest $latest [format_slacks $before]]
  set resized {}
  set refused {}

  # late sinks: the tap above them, else their leaf, one size up a round
  for {set round 1} {$round <= 4} {incr round} {
    set candidates [dict create]
    dict for {name pins} [sinks_by_leaf $sinks] {
      if {[lindex [arrival_span $pins] 1] <= $late_target} continue
      set leaf [$block findInst $name]
      foreach inst [list [driver_of [$leaf findITerm A]] $leaf] {
        if {$inst eq "NULL" || [$inst findITerm A] eq "NULL"} continue
        set size [clkbuf_size $inst]
        if {$size ne "" && $size < 16 && [lsearch -exact $refused [$inst getName]] < 0} {
          dict set candidates [$inst getName] $size
          break
        }
      }
    }
    set kept 0
    dict for {name size} $candidates {
      set inst [$block findInst $name]
      set old [[$inst getMaster] getName]
      replace_cell $name [lindex [get_lib_cells */sky130_fd_sc_hd__clkbuf_[expr {$size * 2}]] 0]
      set slacks [balance_slacks]
      if {[balance_within $slacks $floors]} {
        lappend resized $inst
        incr kept
      } else {
        replace_cell $name [lindex [get_lib_cells */$old] 0]
        lappend refused $name
        puts "clock balance: $name to clkbuf_[expr {$size * 2}] refused, slacks [format_slacks $slacks]"
      }
    }
    lassign [arrival_span $sinks] earliest latest
    puts [format "clock balance: late round %d, %d of %d taps or leaves upsized, sinks from %.3f to %.3f ns" \
      $round $kept [dict size $candidates] $earliest $latest]
    if {$kept == 0} break
  }

  # early sinks: their leaf takes the cell that brings its earliest sink nearest the bound from above
  set bound [expr {$latest - $skew_target}]
  dict for {name pins} [sinks_by_leaf $sinks] {
    if {[lindex [arrival_span $pins] 0] >= $bound} continue
    set inst [$block findInst $name]
    set old [[$inst getMaster] getName]
    if {[$inst findITerm A] eq "NULL" || ![string match sky130_fd_sc_hd__clk*buf* $old]} continue
    set best ""
    foreach cell $::env(CLOCK_SRAM_CELLS) {
      replace_cell $name [lindex [get_lib_cells */$cell] 0]
      lassign [arrival_span $pins] first last
      set slew [tcl::mathfunc::max {*}[lmap pin $pins {corner_slew $pin $typical}]]
      if {$first < $bound || $last > $latest || $slew > $::env(CLOCK_SLEW_TARGET)} continue
      if {$best eq "" || $first < [lindex $best 0]} {
        set best [list $first $cell]
      }
    }
    replace_cell $name [lindex [get_lib_cells */$old] 0]
    if {$best eq ""} {
      puts [format "clock balance: no cell brings %s (%s) within %.3f ns" $name $old $bound]
      continue
    }
    lassign $best first cell
    replace_cell $name [lindex [get_lib_cells */$cell] 0]
    set slacks [balance_slacks]
    if {[balance_within $slacks $floors]} {
      lappend resized $inst
      puts [format "clock balance: %s from %s to %s, earliest sink %.3f ns" $name $old $cell $first]
    } else {
      replace_cell $name [lindex [get_lib_cells */$old] 0]
      puts "clock balance: $name to $cell refused, slacks [format_slacks $slacks]"
    }
  }
  lassign [arrival_span $sinks] earliest latest
  set resized [lsort -unique $resized]
  puts [format "clock balance: %s, %d tree buffers resized, sinks from %.3f to %.3f ns (derated); slacks %s ns" \
    $clock [llength $resized] $earliest $latest [format_slacks [balance_slacks]]]
  return $resized
}
