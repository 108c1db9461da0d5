# detailed routing of a database whose other nets are already routed in detail (repair, antenna and ECO
# stages). Such a route can stop with DRT-1231, a pin without an access point, on a net that was not
# touched: the kept wires of other nets over the pin's cell block every access. The wires of each net so
# named, and of every net whose wires pass over its cell, are then removed and the route runs again, up
# to four times. Removing the named net's wires alone left the blockers, and antenna-2's route stalled
# at 5,941 markers after four such rounds.
proc droute_incremental {drc_report} {
  set block [ord::get_db_block]
  set cleared {}
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $drc_report -droute_end_iter $::env(DROUTE_END_ITERATION) \
        -drc_report_iter_step 1 -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![string match *DRT-1231* $message] || $pins eq ""} {
      error "detailed routing failed: $message"
    }
    if {$attempt == 5} {
      error "detailed routing still finds pins without an access point after four rounds"
    }
    foreach {all name} $pins {
      regexp {^(.*)/([^/]+)$} $name -> inst_name term
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "DRT-1231 names $name, which is not found"
      }
      set net [[$inst findITerm $term] getNet]
      if {[lsearch -exact $cleared [$net getName]] >= 0} {
        error "DRT-1231 names $name again after its net's wires were removed"
      }
      set removed 0
      foreach other [concat [list $net] [nets_over_cells [list $inst]]] {
        if {[$other getWire] ne "NULL"} {
          odb::dbWire_destroy [$other getWire]
          incr removed
        }
      }
      lappend cleared [$net getName]
      puts "droute: $name has no access point, wires of [$net getName] and of the nets over its cell removed ($removed nets), routing again"
    }
  }
}

# nets whose li1 or met1 wires, or whose vias, lie within 0.2 um of any of the given cells. Cells that are
# placed on a routed database (diodes, new and moved cells) sit under wires of nets that were not changed;
# the router keeps those wires, and the markers where they meet the new cells' pins do not clear
# (repair-1: about 18,000 markers left after ten passes), so these nets are routed again as well.
proc nets_over_cells {insts} {
  set bin 5000
  set halo 200
  set boxes [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
        dict lappend boxes $i,$j [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set layer ""
    set previous ""
    set hit 0
    while {!$hit} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
        set layer [[$decoder getLayer] getName]
        set previous ""
        continue
      }
      if {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        set via 1
        set layer [[$decoder getLayer] getName]
      } else {
        set via 0
      }
      if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT && !$via} continue
      if {$via} {
        if {$previous eq ""} continue
        lassign $previous x y
        set segment [list $x $y $x $y]
      } else {
        lassign [$decoder getPoint] x y
        if {$previous eq "" || $layer ni {li1 met1}} {
          set previous [list $x $y]
          if {$layer ni {li1 met1}} continue
          set segment [list $x $y $x $y]
        } else {
          lassign $previous px py
          set segment [list [expr {min($x, $px)}] [expr {min($y, $py)}] [expr {max($x, $px)}] [expr {max($y, $py)}]]
          set previous [list $x $y]
        }
      }
      lassign $segment sx0 sy0 sx1 sy1
      for {set i [expr {$sx0 / $bin}]} {$i <= $sx1 / $bin && !$hit} {incr i} {
        for {set j [expr {$sy0 / $bin}]} {$j <= $sy1 / $bin && !$hit} {incr j} {
          if {![dict exists $boxes $i,$j]} continue
          foreach box [dict get $boxes $i,$j] {
            lassign $box bx0 by0 bx1 by1
            if {$sx1 >= $bx0 && $sx0 <= $bx1 && $sy1 >= $by0 && $sy0 <= $by1} {
              set hit 1
              break
            }
          }
        }
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

# every signal wire but those of the kept nets is removed and the die is routed in detail again along the
# global routes that the database keeps: those of the nets that global_route -end_incremental routed again,
# and for every other net the one that its removed wires followed. A full detailed route converges on this
# die where an incremental one among kept wires did not (repair-1, repair-2), and the kept guides hold the
# new wires, and so the parasitics that a repair was judged on, close to the old ones, where a new global
# route of the whole die moved them (repair-3: +0.050 ns repaired, -0.591 ns at sign-off). The kept nets
# (the clock tree's in the production ECO) must carry FIXED wires: the router reads those as fixed, never
# rips them up in search and repair, and does not write them back.
proc droute_along_guides {label reports {kept {}}} {
  set block [ord::get_db_block]
  set keep [dict create]
  foreach net $kept {
    if {[$net getWire] ne "NULL" && [wire_types $net] ne "FIXED"} {
      error "$label: kept net [$net getName] has no FIXED wire"
    }
    dict set keep [$net getName] 1
  }
  set guided 0
  set unguided {}
  set removed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $keep [$net getName]]} continue
    if {[llength [$net getGuides]] > 0} {
      incr guided
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unguided [$net getName]
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "$label: $guided nets with guides, the wires of $removed routed nets removed, [dict size $keep] nets kept with their wires"
  if {[llength $unguided] > 0} {
    error "[llength $unguided] nets with two or more pins have no global route: [lrange $unguided 0 9]"
  }
  global_connect
  detailed_route -output_drc $reports/${label}_drc.rpt -output_maze $reports/${label}_maze.log \
    -droute_end_iter $::env(DROUTE_END_ITERATION) -drc_report_iter_step 1 -verbose 1
  if {![design_is_routed]} {
    error "nets are left unrouted"
  }
}

# the clock tree's nets: those marked CLOCK, and every net below them through buffers, inverters and the
# clock input of a clock gate. The flow marks the nets that it makes, but a gate's own output net keeps the
# type that synthesis gave it.
proc clock_tree_nets {} {
  set nets [dict create]
  set queue {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "CLOCK"} {
      dict set nets [$net getName] $net
      lappend queue $net
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {![regexp {__(clkbuf|clkdlybuf4s\d+|buf|clkinv|inv)_\d+$} $cell]
          && !([regexp {__s?dlclkp_\d+$} $cell] && $pin eq "CLK")} continue
      foreach output [$inst getITerms] {
        set below [$output getNet]
        if {![$output isOutputSignal] || $below eq "NULL" || [dict exists $nets [$below getName]]} continue
        dict set nets [$below getName] $below
        lappend queue $below
      }
    }
  }
  return [dict values $nets]
}

# a net's pins, and its wire's raw opcodes and data; returns {pins wire}
proc wire_record {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  set raw {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    for {set i 0} {$i < [$wire length]} {incr i} {
      lappend raw [$wire getOpcode $i] [$wire getData $i]
    }
  }
  return [list [lsort $pins] $raw]
}

# a raw wire with the wire type taken out of the opcodes of paths, shorts, junctions and virtual wires
proc without_wire_type {raw} {
  set result {}
  foreach {opcode data} $raw {
    if {($opcode & 0x1f) in {0 1 2 13}} {
      set opcode [expr {$opcode & 0x1f}]
    }
    lappend result $opcode $data
  }
  return $result
}

# the steps of a net's wire, with database objects for layers, rules and vias, and the wire type of each
# path. A wire that the detailed router wrote holds paths (with the net's non-default rule, if any),
# points, vias and patches only; anything else stops the stage, since set_wire_type could not write it
# again exactly. The decoder gives no patch offsets in Tcl, so these come from the raw data, where a patch
# is its opcode (14) and three operands
proc wire_steps {net {types_name ""}} {
  if {$types_name ne ""} {
    upvar $types_name types
  }
  set types {}
  set steps {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $steps
  }
  set patches {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend patches [lmap j {0 1 2 3} {$wire getData [expr {$i + $j}]}]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH} {
      lappend steps [list path [$decoder getLayer]]
      lappend types [$decoder getWireType]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lappend steps [list point {*}[$decoder getPoint]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lappend steps [list point {*}[$decoder getPoint_ext]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend steps [list via [$decoder getVia]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend steps [list tech_via [$decoder getTechVia]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      set patches [lassign $patches patch]
      lappend steps [list rect {*}$patch]
    } elseif {$op == $odb::dbWireDecoder_RULE && [llength [lindex $steps end]] == 2 && [lindex $steps end 0] eq "path"} {
      lset steps end [list {*}[lindex $steps end] [$decoder getRule]]
    } else {
      error "wire of [$net getName] holds step $op, which is not a path, point, via or patch"
    }
  }
  return $steps
}

# the wire types of a net's paths, once each
proc wire_types {net} {
  wire_steps $net types
  return [lsort -unique $types]
}

# a net's wire written anew from steps of wire_steps, with every path of the given type (FIXED or ROUTED)
proc write_wire {net steps type} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach step $steps {
    set values [lassign $step kind]
    switch $kind {
      path {$encoder newPath [lindex $values 0] $type {*}[lrange $values 1 end]}
      point {$encoder addPoint {*}$values}
      via {$encoder addVia [lindex $values 0]}
      tech_via {$encoder addTechVia [lindex $values 0]}
      rect {$encoder addRect {*}$values}
    }
  }
  $encoder end
}

# each net's wire written again, step for step, with every path of the given type
proc set_wire_type {nets type} {
  foreach net $nets {
    set steps [wire_steps $net]
    if {[llength $steps] > 0} {
      write_wire $net $steps $type
    }
  }
}

# the nets of records (name to wire_record) compared with their records; any change of pins or wire, a
# removed wire or a new one stops the stage. The wire type is left out of the comparison unless exact
proc check_wire_records {label step records {exact 0}} {
  set block [ord::get_db_block]
  set changed {}
  dict for {name record} $records {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      lappend changed "$name (net removed)"
      continue
    }
    lassign $record pins raw
    lassign [wire_record $net] now_pins now_raw
    if {!$exact} {
      set raw [without_wire_type $raw]
      set now_raw [without_wire_type $now_raw]
    }
    if {$now_pins ne $pins} {
      lappend changed "$name (pins [llength $pins] before, [llength $now_pins] now)"
    } elseif {[llength $raw] > 0 && [llength $now_raw] == 0} {
      lappend changed "$name (wire removed)"
    } elseif {[llength $raw] == 0 && [llength $now_raw] > 0} {
      lappend changed "$name (new wire)"
    } elseif {$now_raw ne $raw} {
      lappend changed "$name (wire changed)"
    }
  }
  if {[llength $changed] > 0} {
    error "$label: after $step, [llength $changed] of [dict size $records] clock nets differ from the base: [lrange $changed 0 9]"
  }
  puts "$label: [dict size $records] clock nets, wires unchanged after $step"
}
