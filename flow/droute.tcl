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

# every signal wire is removed and the die is routed in detail again along the global routes that the
# database keeps: those of the nets that global_route -end_incremental routed again, and for every other
# net the one that its removed wires followed. A full detailed route converges on this die where an
# incremental one among kept wires did not (repair-1, repair-2), and the kept guides hold the new wires,
# and so the parasitics that a repair was judged on, close to the old ones, where a new global route of
# the whole die moved them (repair-3: +0.050 ns repaired, -0.591 ns at sign-off).
proc droute_along_guides {label reports} {
  set block [ord::get_db_block]
  set guided 0
  set unguided {}
  set removed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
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
  puts "$label: $guided nets with guides, the wires of $removed routed nets removed"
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
