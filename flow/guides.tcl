# kept global routes for nets whose pins have not left them. An incremental global route routes again
# every net on a changed cell, and the antenna repair every net that takes a diode; on this die they gave
# those nets guides three to eight times as long as before (resize-3), and the detailed route followed
# them. A resized cell that stays in place keeps its pins where they were, and a diode or a cell that
# moved a little lands within a gcell of the old guides, where detailed routing patches a guide to the pin
# (DRT-1000); so the old guides of every such net are put back.

# the guides of each given net, as {layer via_layer xmin ymin xmax ymax term jumper}, by net name
proc snapshot_guides {nets} {
  set snapshot [dict create]
  foreach net $nets {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via [$guide getViaLayer]
      lappend guides [list [$guide getLayer] $via [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isConnectedToTerm] [$guide isJumper]]
    }
    if {[llength $guides] > 0} {
      dict set snapshot [$net getName] $guides
    }
  }
  return $snapshot
}

# true if every pin of the net, grown by reach (dbu), overlaps one of the guide boxes
proc guides_reach_pins {net guides {reach 0}} {
  set shapes {}
  foreach iterm [$net getITerms] {
    lappend shapes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend shapes [$bterm getBBox]
  }
  foreach box $shapes {
    set reached 0
    foreach guide $guides {
      lassign $guide layer via x0 y0 x1 y1
      if {[$box xMin] - $reach <= $x1 && [$box xMax] + $reach >= $x0 && [$box yMin] - $reach <= $y1 && [$box yMax] + $reach >= $y0} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      return 0
    }
  }
  return 1
}

# the snapshot's guides put back on each net whose pins they still reach; returns {restored kept}
proc restore_guides {snapshot {reach 0}} {
  set block [ord::get_db_block]
  set restored 0
  set kept 0
  dict for {name guides} $snapshot {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![guides_reach_pins $net $guides $reach]} {
      incr kept
      continue
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach guide $guides {
      lassign $guide layer via x0 y0 x1 y1 term jumper
      set new [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] 0]
      $new setIsConnectedToTerm $term
      $new setIsJumper $jumper
    }
    incr restored
  }
  return [list $restored $kept]
}

# diodes placed as place_diodes does (flow/lock.tcl), with the old guides of the nets that took one put
# back where they reach every pin within reach (dbu); returns {diodes restored kept}
proc place_diodes_keeping_guides {margin reach} {
  set block [ord::get_db_block]
  set snapshot [snapshot_guides [$block getNets]]
  array set old {}
  foreach inst [$block getInsts] {
    set old([$inst getName]) 1
  }
  place_diodes $margin
  set nets [dict create]
  set diodes 0
  foreach inst [$block getInsts] {
    if {[info exists old([$inst getName])]} continue
    incr diodes
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [dict exists $snapshot [$net getName]]} {
        dict set nets [$net getName] [dict get $snapshot [$net getName]]
      }
    }
  }
  return [concat $diodes [restore_guides $nets $reach]]
}

# each congested guide of the block made anew with the same shape and without the mark; the count
proc clear_congested_guides {block} {
  set cleared 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} continue
      set layer [$guide getLayer]
      set via [$guide getViaLayer]
      set box [$guide getBox]
      set term [$guide isConnectedToTerm]
      set jumper [$guide isJumper]
      odb::dbGuide_destroy $guide
      set new [odb::dbGuide_create $net $layer $via $box 0]
      $new setIsConnectedToTerm $term
      $new setIsJumper $jumper
      incr cleared
    }
  }
  return $cleared
}

# up to three rounds of diodes on the detailed wires of the nets over the antenna rule, each followed by a
# detailed route of the whole die that keeps every other wire; the diodes' nets keep their old guides where
# these reach every pin within reach (dbu), and congested guides lose the mark (DRT-0352). A command given
# as after_diodes runs after each round's diodes are placed. The antenna report of the result is written to
# reports/<label>_antennas.rpt.
proc antenna_rounds {label margin reach reports {after_diodes ""}} {
  set block [ord::get_db_block]
  set round 0
  while {[set violations [check_antennas]] && $round < 3} {
    incr round
    lassign [place_diodes_keeping_guides $margin $reach] diodes restored kept
    if {$after_diodes ne ""} {
      uplevel #0 $after_diodes
    }
    global_connect
    puts "$label: antenna round $round, $violations nets over the rule, $diodes diodes, old guides put back on $restored of [expr {$restored + $kept}] nets, [clear_congested_guides $block] congested guides left unmarked"
    detailed_route -output_drc $reports/${label}_drc.rpt -droute_end_iter $::env(DROUTE_END_ITERATION) \
      -drc_report_iter_step 1 -verbose 1
  }
  check_antennas -report_file $reports/${label}_antennas.rpt
  if {![design_is_routed]} {
    error "nets are left unrouted"
  }
}
