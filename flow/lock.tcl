# every placed cell locked, so that a legalization inside repair_antennas or detailed_placement places new
# cells alone and moves no cell under kept wires; returns the locked cells, which the caller sets back to
# PLACED
proc lock_placed {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# diodes on the detailed wires of the nets over the antenna rule, with every placed cell locked, so that
# the diodes alone are placed and no cell under a kept wire moves. The new diodes are legalized with a site
# of padding on each side, taken off again before the check: the legalizer keeps a new cell out of a locked
# cell's padding only by its own, and a diode of the sizing stage's second round abutted a locked conb_1
# (its one site of padding, flow/grt_common.tcl) on route-10, which stopped that stage after its detailed
# route
proc place_diodes {margin} {
  set locked [lock_placed]
  set_placement_padding -masters $::env(DIODE_CELL) -left 1 -right 1
  repair_antennas -ratio_margin $margin
  set_placement_padding -masters $::env(DIODE_CELL) -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
