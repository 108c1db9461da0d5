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

# the corner whose cell library is tt_025C_1v80
proc typical_corner {} {
  foreach corner $::env(CORNERS) {
    if {[string match *tt_025C_1v80* $::env([string toupper $corner]_LIB_FILES)]} {
      return $corner
    }
  }
  error "no corner reads the tt_025C_1v80 library"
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
